# The scan enable's one-period bound in shift mode, read as the flow's shift repair reads it

set check shift-enable
source scripts/timing_setup.tcl
read_corners slow
set ::clock_tree_built [clock_tree_built clk]
read_sdc $::env(SHIFT_SDC_FILE)

# The flow lifts scan_en's case analysis so that its own paths are timed
unset_case_analysis [get_ports scan_en]
set parasitics [read_parasitics slow]

set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $paths] == 0} { fail "no timed path from scan_en in $database" }

# An endpoint can stand in several path groups, so each is counted once, by its worst path
set worst [lindex $paths 0]
set endpoints [dict create]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} { dict set endpoints $name $slack }
}
set missing 0
dict for {name slack} $endpoints {
    if {$slack < 0} { incr missing }
}
puts [format "%s: %s, shift mode at SS, parasitics %s" $check $database $parasitics]
puts [format "%s: worst %.1f ps at %s, %d of %d endpoints below zero" $check \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $missing [dict size $endpoints]]
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1
