# Floorplan of tmu

source flow/setup.tcl
source flow/report.tcl
read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
set_wire_values

# Cells by unit as synthesized
set file [open $build/reports/units_synth.rpt w]
dict for {unit count} [lsort -stride 2 -index 0 [unit_counts]] { puts $file [format "%-32s %6d" $unit $count] }
close $file

# Outline
# The core is sized from the netlist as it will stand after the scan swap, with the hold buffers on the SRAM
# inputs, the scan-enable tree, the clock tree and the taps that later steps add.
set std_area 0.0
set macro_area 0.0
set flops 0
set sram_inputs 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr sram_inputs }
        }
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} $name -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr flops
    }
    set std_area [expr {$std_area + $area}]
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set hold_buffers [expr {$sram_inputs * $::env(HOLD_BUFFERS_PER_SRAM_INPUT)}]
set enable_buffers [expr {$flops / $::env(FLOPS_PER_SCAN_ENABLE_BUFFER)}]
set clock_buffers [expr {$flops / $::env(FLOPS_PER_CLOCK_BUFFER)}]
set added_area [expr {$hold_buffers * [master_area BUFx2_ASAP7_75t_L] \
    + ($enable_buffers + $clock_buffers) * [master_area BUFx4_ASAP7_75t_L]}]
set row_height 0.27
set site_width 0.054
set cell_area [expr {$std_area + $added_area}]

# Taps stand at both row ends and about every second tap distance along a row
set tap [master_area TAPCELL_ASAP7_75t_L]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
    set tap_share [expr {$tap / $row_height * (1.0 / (2 * $::env(TAP_DISTANCE)) + 2.0 / $width)}]
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0 - $tap_share)}]
}

# Width on a grid of four sites, height on an even number of rows. Once the outline is frozen, its size is given.
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_width [expr {4 * $site_width * round(sqrt($core_area * $::env(CORE_ASPECT)) / (4 * $site_width))}]
    set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set summary [open $build/reports/outline.rpt w]
puts $summary [format "cells %.1f um2 after the scan swap (%d flops), macros %.1f um2" $std_area $flops $macro_area]
puts $summary [format "added %.1f um2: %d hold buffers, %d scan-enable buffers, %d clock buffers" \
    $added_area $hold_buffers $enable_buffers $clock_buffers]
puts $summary [format "core %.3f x %.3f um, aspect %.3f, die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
close $summary

# SRAM row
# The eight SRAMs stand along the east part of the north edge, flush with it, as four pairs that face each other
# over a pin channel. The left one of each pair is mirrored so that its pins face east.
set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set srams [lsort -dictionary -index 0 [lmap inst [instances_of $::env(SRAM_MACRO)] {list [$inst getName] $inst}]]
set sram_width [microns [[[lindex $srams 0 1] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0 1] getMaster] getHeight]]
set channel $::env(SRAM_CHANNEL)
set gap $::env(SRAM_GAP)
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $gap}]
set row_east [expr {$core_urx - $::env(TAP_STRIP)}]
set row_west [expr {$row_east - $row_width}]
set sram_y [expr {$core_ury - $sram_height}]
set index 0
foreach entry $srams {
    set inst [lindex $entry 1]
    set pair [expr {$index / 2}]
    set x [expr {$row_west + $pair * ($pair_width + $gap)}]
    if {$index % 2} {
        set x [expr {$x + $sram_width + $channel}]
        set orient R0
    } else {
        set orient MY
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $sram_y]
    $inst setPlacementStatus FIRM
    incr index
}

# M4 tracks through the SRAM pins
# The SRAM pins are squares of 24 nm on M4, on a pitch of eleven M4 tracks, and the row stands flush with the
# core's north edge, which lies off the kit's M4 grid. The router reaches such a pin only on a track through it,
# so the M4 tracks keep their pitch and take their offset from the pins.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_grid [[block] findTrackGrid $m4]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set pin_box [[[lindex $srams 0 1] findITerm clk] getBBox]
set m4_offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) % $m4_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [microns $m4_offset] -y_pitch [microns $m4_pitch]

# Keep-outs
# Rows stop a halo short of every SRAM. The pin channels and the gaps between pairs get no rows at all, so that
# no cell stands where the SRAM pins are reached, and a row piece that short would get no tap.
set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)
odb::dbBlockage_create [block] [dbu [expr {$row_west - $halo}]] [dbu [expr {$sram_y - $halo}]] \
    [dbu [expr {$row_east + $halo}]] [dbu $core_ury]

# Scan flops
source flow/scan_swap.tcl

# Regions
source flow/regions.tcl

# Taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance $::env(TAP_DISTANCE) \
    -halo_width_x $halo -halo_width_y $halo

set taps [instances_of TAPCELL_ASAP7_75t_L]
set summary [open $build/reports/outline.rpt a]
puts $summary [format "starting utilization %.1f%% with %d taps and what the flow adds, %.1f%% without the additions" \
    [expr {100.0 * ($cell_area + $macro_area + [llength $taps] * [master_area TAPCELL_ASAP7_75t_L]) / ($core_width * $core_height)}] \
    [llength $taps] [expr {100.0 * ($std_area + $macro_area + [llength $taps] * [master_area TAPCELL_ASAP7_75t_L]) / ($core_width * $core_height)}]]
close $summary

# Pins
source flow/pins.tcl

# Power grid
source flow/pdn.tcl

set_dont_touch [instances_of $::env(SRAM_MACRO)]
write_db $build/floorplan.odb
