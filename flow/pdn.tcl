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

# Pairs at the SRAM row's ends
# The rows beside each end of the SRAM row get an M5 pair just outside the halo, unless a pair of the core grid
# already stands within a pair's width of that spot. Without them, the top rows west of the row are fed only along
# their M2 rails from the nearest pair, which can be most of a pitch away, and the drop peaks there.
if {$::env(SRAM_END_STRAPS)} {
    set pair_pitch [expr {0.12 + 0.072}]
    set core_west [microns [[[block] getCoreArea] xMin]]
    set row_ends {}
    foreach inst [instances_of $::env(SRAM_MACRO)] {
        set box [$inst getBBox]
        lappend row_ends [microns [$box xMin]] [microns [$box xMax]]
    }
    set row_ends [lsort -real $row_ends]
    set halo $::env(SRAM_HALO)
    set clearance [expr {0.228 + 0.06}]
    set west_pair [expr {[lindex $row_ends 0] - $halo - $clearance - $pair_pitch}]
    set east_pair [expr {[lindex $row_ends end] + $halo + $clearance}]
    # A core pair just inside the spot would be cut short by the halo, so the new pair goes out past it.
    foreach {pair outward} [list $west_pair -1 $east_pair 1] {
        set offset [expr {$pair - $core_west}]
        set nearest [expr {0.3 + 10.8 * round(($offset - 0.3) / 10.8)}]
        set beyond [expr {($nearest - $offset) * $outward}]
        if {$beyond >= 0 && $beyond < 2 * $pair_pitch} {
            puts [format "row end pair: the core grid's pair at x %.3f um serves" [expr {$core_west + $nearest}]]
            continue
        }
        if {$beyond < 0 && $beyond > -2 * $pair_pitch} {
            set offset [expr {$nearest + 2 * $pair_pitch * $outward}]
        }
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps 1
        puts [format "row end pair at x %.3f um" [expr {$core_west + $offset}]]
    }
}

# Each M5 to M8 stack leaves an M6 pad as tall as the M8 strap, so the straps stay under M6's widest shape of
# 0.64 um.
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing 0.5 -pitch 10.8 -offset 2.0

# M8 pairs under the SRAM row and along the top edge
# The core grid's M5 straps stop at the SRAM row's halo, and the top rows lie up to a pitch above the last M8 pair,
# so these rows can sit most of a pitch from their nearest M5 to M8 stack. One pair goes just under the halo and
# one along the core's top edge, unless a pair of the grid already stands there. The grid generator dropped an
# upper strap that came within 0.14 um of the halo, so each pair starts 2.2 um from the edge. Each new pair adds
# cuts from M8 to M9, so only a part with M9 straps of its own may take them.
if {$::env(SRAM_ROW_M8_PAIRS)} {
    set core [[block] getCoreArea]
    set core_south [microns [$core yMin]]
    set sram_south [lindex [lsort -real [lmap inst [instances_of $::env(SRAM_MACRO)] { microns [[$inst getBBox] yMin] }]] 0]
    set pair_height [expr {$::env(M8_STRAP_WIDTH) + 0.5 + $::env(M8_STRAP_WIDTH)}]
    foreach {place offset} [list "under the SRAM row" [expr {$sram_south - $::env(SRAM_HALO) - $core_south - 2.2}] \
                                "along the top edge" [expr {[microns [$core yMax]] - $core_south - 2.2}]] {
        set nearest [expr {2.0 + 10.8 * round(($offset - 2.0) / 10.8)}]
        if {abs($offset - $nearest) < $pair_height + 0.5} {
            puts [format "M8 pair %s: the core grid's pair at y %.3f um serves" $place [expr {$core_south + $nearest}]]
            continue
        }
        add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing 0.5 -pitch 10.8 -offset $offset \
            -number_of_straps 1
        puts [format "M8 pair %s at y %.3f um" $place [expr {$core_south + $offset}]]
    }
}

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays break the cut spacing above M6, so the stacks get their own cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# Their M4 straps are reached from the M5 straps that cross the SRAMs, which are closer over them. The M9 straps,
# and with them every cut from M8 to M9, are frozen with the block's place in the chip, so a grid that must drop
# less gets more M5 straps and stacks here rather than more M8.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_M5_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
