# Regions by unit, sized from their cell areas

# The filter path takes the north band west of the SRAM row and the strip under it, the address path the south
# band and the strip under the tap pins east of the row, and the APB slave and descriptor table a box at the
# south edge's west end, by the request pins. Each unit gets the share of the free core that its cells have, and
# the few cells of the top level go with the APB box.

set tap_region [expr {[info exists ::env(TAP_REGION)] ? $::env(TAP_REGION) : ""}]
set band_region [expr {[info exists ::env(SRAM_BAND_REGION)] ? $::env(SRAM_BAND_REGION) : ""}]
set unit_area {filter 0.0 address 0.0 apb 0.0}
if {$tap_region ne ""} { dict set unit_area taps 0.0 }
if {$band_region ne ""} { dict set unit_area band 0.0 }
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set unit [string map {top apb} [region_unit $name]]
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]
set keep_out_area [expr {($row_width + 2 * $halo) * ($sram_height + $halo)}]
set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $keep_out_area}]

# North band: the block west of the row down to the split, and the strip under the row, which holds the cells
# under the row as well where they have a band of their own
set filter_share [expr {$free_area * [dict get $unit_area filter] / $total_area}]
set under_row_share 0.0
if {$band_region ne ""} {
    set under_row_share [expr {$free_area * [dict get $unit_area band] / $total_area}]
    if {$under_row_share == 0.0} { error "SRAM_BAND_REGION ($band_region) matches no cell" }
}
set row_bottom [expr {$sram_y - $halo}]
set west_block [expr {($row_west - $halo - $core_llx) * ($core_ury - $row_bottom)}]
set band_width [expr {$row_east + $halo - $core_llx}]
set split [expr {$row_bottom - ($filter_share + $under_row_share - $west_block) / $band_width}]
set split [expr {$core_lly + 0.27 * round(($split - $core_lly) / 0.27)}]

# APB box, square-ish, at the south-west corner
set apb_share [expr {$free_area * [dict get $unit_area apb] / $total_area}]
set apb_side [expr {0.27 * ceil(sqrt($apb_share) / 0.27)}]

set boxes [dict create \
    filter [list [list $core_llx $row_bottom [expr {$row_west - $halo}] $core_ury] \
                 [list $core_llx $split [expr {$row_east + $halo}] $row_bottom]] \
    address [list [list [expr {$core_llx + $apb_side}] $core_lly $core_urx $split] \
                  [list $core_llx [expr {$core_lly + $apb_side}] [expr {$core_llx + $apb_side}] $split] \
                  [list [expr {$row_east + $halo}] $split $core_urx $core_ury]] \
    apb [list [list $core_llx $core_lly [expr {$core_llx + $apb_side}] [expr {$core_lly + $apb_side}]]]]

# Tap generator under the tap pins
# Its region fills the strip east of the SRAM row from the core's top edge down, so that the taps leave the
# block next to their pins and its skid sees tap_ready from close by. The address path keeps the rest of the
# strip.
if {$tap_region ne ""} {
    set strip_west [expr {$row_east + $halo}]
    set tap_share [expr {$free_area * [dict get $unit_area taps] / $total_area}]
    set tap_bottom [expr {$core_ury - $tap_share / ($core_urx - $strip_west)}]
    set tap_bottom [expr {$core_lly + 0.27 * floor(($tap_bottom - $core_lly) / 0.27)}]
    if {$tap_bottom <= $split} { error "the tap generator's region reaches below the split at y $split um" }
    dict set boxes taps [list [list $strip_west $tap_bottom $core_urx $core_ury]]
    dict set boxes address [lreplace [dict get $boxes address] 2 2 [list $strip_west $split $core_urx $tap_bottom]]
}

# Cells under the SRAM row
# The units that SRAM_BAND_REGION names take a band right under the row, as wide as the row with its halo, cut
# from the top of the filter path's strip.
if {$band_region ne ""} {
    set under_west [expr {$row_west - $halo}]
    set under_east [expr {$row_east + $halo}]
    set under_bottom [expr {$row_bottom - $under_row_share / ($under_east - $under_west)}]
    set under_bottom [expr {$core_lly + 0.27 * floor(($under_bottom - $core_lly) / 0.27)}]
    if {$under_bottom <= $split} { error "the band under the SRAM row reaches below the split at y $split um" }
    dict set boxes band [list [list $under_west $under_bottom $under_east $row_bottom]]
    dict set boxes filter [list [lindex [dict get $boxes filter] 0] [list $core_llx $split $under_west $row_bottom] \
        [list $under_west $split $under_east $under_bottom]]
}

set report [open $build/reports/regions.rpt w]
dict for {unit list} $boxes {
    set region [odb::dbRegion_create [block] $unit]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $list {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string map {top apb} [region_unit $name]] eq $unit} { $group addInst $inst }
    }
    puts $report [format "%-8s cells %8.1f um2  region %8.1f um2  fill %.2f" $unit [dict get $unit_area $unit] $area \
        [expr {[dict get $unit_area $unit] / $area}]]
}
puts $report [format "split at y %.2f um" $split]
close $report
