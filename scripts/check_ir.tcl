# Static IR drop of a placed layout on both rails, from the layout tool's own grid analysis

set check check-ir
source scripts/timing_setup.tcl
set work $::env(CHECK_WORK)
file mkdir $work
read_corners typical
set units [$block getDbUnitsPerMicron]

# Instance powers
# Placement has no activity from the workload, so the cells share what the power ceiling leaves beside the SRAMs
# in proportion to their area. Taps and fill draw nothing.
set sram_watts [expr {$::env(IR_SRAM_MW) / 1000.0}]
set srams 0
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts -corner typical
        incr srams
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
}
set cell_watts [expr {$::env(IR_POWER_MW) / 1000.0 - $srams * $sram_watts}]
if {$srams == 0 || $cell_watts <= 0} { fail "$srams SRAMs leave [format %.1f [expr {1000 * $cell_watts}]] mW for the cells" }
foreach {name area} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$cell_watts * $area / $cell_area}] -corner typical
}
puts [format "powers: %d SRAMs at %.2f mW, %d cells sharing %.2f mW by area" $srams $::env(IR_SRAM_MW) \
    [expr {[llength $cells] / 2}] [expr {1000 * $cell_watts}]]

# Both rails, fed over the whole M9 straps
set volts $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $volts -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical
set failed 0
set summary [open $work/ir.rpt w]
foreach {net supply} [list VDD $volts VSS 0.0] {
    analyze_power_grid -net $net -corner typical -source_type FULL -voltage_file $work/$net.csv
    set worst ""
    set worst_drop -1.0
    set channel [open $work/$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name - - x y voltage
        set drop [expr {abs($supply - $voltage)}]
        if {$drop > $worst_drop && ![string match PHY_* $name]} {
            set worst_drop $drop
            set worst [list $name $x $y]
        }
    }
    close $channel
    if {$worst eq ""} { fail "$net: no instance in $work/$net.csv" }
    set percent [expr {100.0 * $worst_drop / $volts}]
    set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { set failed 1 }
    set line [format "%s: drop %.2f%% (%.1f mV) at %s (%s, %s), limit %.2f%%: %s" $net $percent \
        [expr {1000 * $worst_drop}] {*}$worst $::env(IR_LIMIT_PCT) $verdict]
    puts $summary $line
    lappend lines $line
}
close $summary

puts "$check: $database"
foreach line $lines { puts "$check: $line" }
exit $failed
