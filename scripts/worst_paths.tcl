# Three worst setup paths at the slow corner, or hold paths at the fast one, each cut to a short excerpt

set check worst-paths
source scripts/timing_setup.tcl
set kind $::env(PATHS_CHECK)
if {![dict exists {setup slow hold fast} $kind]} { fail "unknown check $kind" }
set corner [dict get {setup slow hold fast} $kind]
set delay [dict get {setup max hold min} $kind]
set wanted 3

# One corner a session, since with several loaded the clock latencies mix corners
read_corners $corner

# The parasitics come before the constraints, because the port budgets take their reference register from the
# clock arrivals that the constraints see when they are read.
set spef $::env(PATHS_SPEF)
if {![file exists $spef]} { fail "no parasitics $spef" }
set spef_time [file mtime $spef]
set database_time [file mtime $database]
if {$::env(PATHS_SPEF_SOURCE) eq "sign-off" && $spef_time < $database_time} {
    fail "parasitics $spef are older than $database, so they come from an earlier layout"
}
read_spef $spef
read_constraints
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} { fail "no annotation count" }

# Several paths a group, since the groups are merged, and the asynchronous group left out: its recovery and
# removal checks are neither setup nor hold.
set raw $::env(PATHS_DIR)/${kind}_$corner.rpt
report_checks -path_delay $delay -group_path_count [expr {4 * $wanted}] -endpoint_path_count 1 \
    -fields {input_pin fanout cap slew} -digits 1 > $raw
set channel [open $raw]
set text [read $channel]
close $channel

proc number {text} {
    if {![string is double -strict $text]} { fail "not a number: $text" }
    return $text
}

proc clock_of {description} {
    if {[regexp {clocked by (\S+?)\)} $description - clock]} { return $clock }
    return none
}

# Units as in the unit picture: the first two levels inside the pipelines, the first level elsewhere
proc unit_of {instance} {
    set levels [split $instance .]
    if {[llength $levels] == 1} { return top }
    if {[lindex $levels 0] in {u_address u_filter} && [string match u_* [lindex $levels 1]]} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

set paths {}

# Each path: its header, the launch side down to the data arrival, and the capture side down to the slack
set starts {}
foreach match [regexp -all -inline -indices {Startpoint: } $text] {
    lappend starts [lindex $match 0]
}
if {![llength $starts]} { fail "no paths in $raw" }
lappend starts [string length $text]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set body [string range $text [lindex $starts $index] [expr {[lindex $starts $index+1] - 1}]]
    set lines [split $body \n]
    set path [dict create rows {} capture_latency "" launch_latency "" launch_clock "" capture_clock "" \
        input_delay "" arrival "" required "" slack "" group "" start "" end ""]
    set section header
    set previous ""
    foreach line $lines {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string match ---* $trimmed]} continue
        switch -- $section {
            header {
                if {[regexp {^Startpoint: (\S+)\s*(.*)$} $trimmed - name rest]} {
                    dict set path start $name
                    set previous start
                    dict set path start_description $rest
                } elseif {[regexp {^Endpoint: (\S+)\s*(.*)$} $trimmed - name rest]} {
                    dict set path end $name
                    set previous end
                    dict set path end_description $rest
                } elseif {[string match (* $trimmed]} {
                    if {$previous eq ""} { fail "unparsed line in $raw: $line" }
                    dict append path ${previous}_description $trimmed
                } elseif {[regexp {^Path Group: (.+)$} $trimmed - group]} {
                    dict set path group $group
                } elseif {[regexp {^Path Type: (\S+)$} $trimmed - type]} {
                    if {$type ne $delay} { fail "a $type path among the $delay paths in $raw" }
                } elseif {[string match Fanout* $trimmed]} {
                    set section launch
                } else {
                    fail "unparsed line in $raw: $line"
                }
            }
            launch {
                if {[regexp {^([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $trimmed - - - clock]} {
                    dict set path launch_clock $clock
                } elseif {[regexp {^([-\d.]+)\s+([-\d.]+)\s+clock network delay} $trimmed - latency]} {
                    dict set path launch_latency [number $latency]
                } elseif {[regexp {^([-\d.]+)\s+([-\d.]+)\s+[\^v] input external delay$} $trimmed - external]} {
                    dict set path input_delay [number $external]
                } elseif {[regexp {^([-\d.]+)\s+([-\d.]+)\s+(max_delay|min_delay)$} $trimmed]} {
                    continue
                } elseif {[regexp {^((?:[-\d.]+\s+)+)([\^v]) (\S+) \((\S+)\)$} $trimmed - numbers edge pin master]} {
                    set numbers [regexp -all -inline {\S+} $numbers]
                    switch [llength $numbers] {
                        3 { set role wire }
                        5 { set role cell }
                        default { fail "unparsed row in $raw: $line" }
                    }
                    if {$master in {in out}} { set role port }
                    dict lappend path rows [list $role [number [lindex $numbers end-1]] $pin $master]
                } elseif {[regexp {^([-\d.]+)\s+data arrival time$} $trimmed - arrival]} {
                    dict set path arrival [number $arrival]
                    set section capture
                } else {
                    fail "unparsed line in $raw: $line"
                }
            }
            capture {
                if {[regexp {^([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $trimmed - - - clock]} {
                    dict set path capture_clock $clock
                } elseif {[regexp {^([-\d.]+)\s+([-\d.]+)\s+clock network delay} $trimmed - latency]} {
                    dict set path capture_latency [number $latency]
                } elseif {[regexp {^([-\d.]+)\s+data required time$} $trimmed - required]} {
                    dict set path required [number $required]
                } elseif {[regexp {^([-\d.]+)\s+slack \((MET|VIOLATED)\)$} $trimmed - slack]} {
                    dict set path slack [number $slack]
                    set section done
                } elseif {![regexp {^(?:[-\d.]+\s+)+\S} $trimmed] && ![regexp {^[-\d.]+\s+data arrival time$} $trimmed]} {
                    fail "unparsed line in $raw: $line"
                }
            }
            done {
                fail "unparsed line after the slack in $raw: $line"
            }
        }
    }
    foreach field {start end group arrival required slack} {
        if {[dict get $path $field] eq ""} { fail "path [expr {$index + 1}] of $raw has no $field" }
    }
    if {![llength [dict get $path rows]]} { fail "path [expr {$index + 1}] of $raw has no data path" }
    if {[dict get $path group] eq "asynchronous"} continue
    lappend paths $path
}

# Worst first, one path an endpoint
set ranked {}
set seen {}
foreach pair [lsort -real -index 0 [lmap path $paths { list [dict get $path slack] $path }]] {
    set path [lindex $pair 1]
    if {[dict exists $seen [dict get $path end]]} continue
    dict set seen [dict get $path end] 1
    lappend ranked $path
}
if {[llength $ranked] < $wanted} { fail "only [llength $ranked] $kind paths to distinct endpoints in $raw" }

# Excerpts
set lines [list "$kind, $corner corner, mode func: the $wanted worst paths to distinct endpoints, times in ps" ""]
set number 0
foreach path [lrange $ranked 0 [expr {$wanted - 1}]] {
    incr number
    set launch [dict get $path launch_clock]
    if {$launch eq ""} { set launch [clock_of [dict get $path start_description]] }
    set capture [dict get $path capture_clock]
    if {$capture eq ""} { set capture [clock_of [dict get $path end_description]] }
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    foreach row [dict get $path rows] {
        lassign $row role time pin master
        switch $role {
            cell {
                incr cells
                set cell_delay [expr {$cell_delay + $time}]
            }
            wire { set wire_delay [expr {$wire_delay + $time}] }
        }
    }
    lappend lines [format "path %d   slack %.1f   arrival %.1f   required %.1f" $number \
        [dict get $path slack] [dict get $path arrival] [dict get $path required]]
    lappend lines "  from      [dict get $path start] [dict get $path start_description]"
    lappend lines "  to        [dict get $path end] [dict get $path end_description]"
    set latencies "launch clock $launch"
    if {[dict get $path launch_latency] ne ""} { append latencies " at [dict get $path launch_latency]" }
    append latencies ", capture clock $capture"
    if {[dict get $path capture_latency] ne ""} { append latencies " at [dict get $path capture_latency]" }
    lappend lines "  clocks    $latencies (group [dict get $path group])"
    set depth [format "%d cells, %.1f in cells, %.1f in wires" $cells $cell_delay $wire_delay]
    if {[dict get $path input_delay] ne ""} { append depth ", input delay [dict get $path input_delay]" }
    lappend lines "  depth     $depth"
    set largest [lrange [lsort -real -decreasing -index 1 [dict get $path rows]] 0 3]
    set heading "  largest"
    foreach row $largest {
        lassign $row role time pin master
        if {[regexp {^(.+)/[^/]+$} $pin - instance]} {
            set unit [unit_of $instance]
        } else {
            set instance $pin
            set unit port
        }
        if {$role eq "wire"} { set instance "wire to $pin" }
        lappend lines [format "%-11s %-4s %6.1f  %-52s %-22s %s" $heading $role $time $instance $master $unit]
        set heading ""
    }
    lappend lines ""
}

set out [open $::env(PATHS_DIR)/${kind}_$corner.txt w]
puts $out [join $lines \n]
close $out
puts "$check: parasitics $spef ($::env(PATHS_SPEF_SOURCE)), $unannotated unannotated drivers"
puts "$check: [join $lines \n]"
