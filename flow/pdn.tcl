# Power grid
# Rails on M1 and M2 reach the mesh on M8 and M9 through M5 straps, and the M9 straps are the block's supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# Each M5 to M8 stack leaves an M6 pad as tall as the M8 strap, so the straps stay under M6's widest shape of
# 0.64 um.
set m8_pitch 10.8
set m8_offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing 0.5 -pitch $m8_pitch -offset $m8_offset

# M8 over the SRAM row
# The SRAMs draw most of the block's current, which reaches their M5 straps sideways along M8 from the M9 straps.
# So the row gets more M8 pairs between the grid's, and a pair at each of its ends where the M5 straps would
# otherwise hang from a single stack. They run across the core like the others.
set row_pitch $::env(SRAM_ROW_M8_PITCH)
if {$row_pitch < $m8_pitch} {
    set core_lly [microns [[[block] getCoreArea] yMin]]
    set row_lly Inf
    set row_ury -Inf
    foreach inst [instances_of fakeram7_256x32] {
        set row_lly [expr {min($row_lly, [microns [[$inst getBBox] yMin]])}]
        set row_ury [expr {max($row_ury, [microns [[$inst getBBox] yMax]])}]
    }

    # A pair's offset places its lower (VSS) strap; both straps stay clear of the ends of the SRAMs' M5 straps.
    set width $::env(M8_STRAP_WIDTH)
    set pair_height [expr {2 * $width + 0.5}]
    set lowest [expr {$row_lly + 0.5 - $core_lly + $width / 2}]
    set highest [expr {$row_ury - 0.5 - $core_lly - $pair_height + $width / 2}]
    set offsets {}
    set pairs {}
    for {set shift 0} {$shift < $m8_pitch - 0.001} {set shift [expr {$shift + $row_pitch}]} {
        for {set offset [expr {$m8_offset + $shift}]} {$offset <= $highest} {set offset [expr {$offset + $m8_pitch}]} {
            if {$offset < $lowest} { continue }
            lappend pairs $offset
            if {$shift > 0} { lappend offsets $offset }
        }
    }
    set pairs [lsort -real $pairs]
    if {[lindex $pairs 0] - $lowest > $row_pitch / 2} { lappend offsets $lowest }
    if {$highest - [lindex $pairs end] > $row_pitch / 2} { lappend offsets $highest }

    foreach offset $offsets {
        add_pdn_stripe -grid core -layer M8 -width $width -spacing 0.5 -pitch $m8_pitch -offset $offset \
            -number_of_straps 1
    }
}

# M5 beside the SRAM row's east end
# The halo cuts short the grid's M5 pair nearest the row's east end, so the rows of the strip beside it would be fed
# from their far ends alone.
if {$::env(SRAM_ROW_EAST_M5)} {
    set core_llx [microns [[[block] getCoreArea] xMin]]
    set row_urx -Inf
    foreach inst [instances_of fakeram7_256x32] {
        set row_urx [expr {max($row_urx, [microns [[$inst getBBox] xMax]])}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
        -offset [expr {$row_urx + $::env(SRAM_HALO) + 0.5 - $core_llx}] -number_of_straps 1
}

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays break the cut spacing above M6, so the stacks get their own cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# Their M4 straps are reached from the M5 straps that cross the SRAMs, which are closer over them.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
