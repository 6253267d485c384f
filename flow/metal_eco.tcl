# Release 1.1 on the release 1.0 final layout: the descriptor rule on spare gates, by new wires alone

source flow/setup.tcl
source flow/report.tcl
source flow/spares.tcl
foreach file {final.odb final.def final.v final.spef metal_eco_spares.csv} { file delete $build/$file }

set start $::env(ECO_START_DIR)
read_db $start/final.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_wire_values
set_layers
foreach corner {slow fast} { read_spef -corner $corner $start/final.spef }

# Worst setup and hold at both corners, over the block and from the APB inputs into the slave
proc timing_figures {} {
    set figures {}
    foreach {check delay} {setup max hold min} {
        foreach corner {slow fast} {
            dict set figures "$check $corner block" [sta::worst_slack -$delay -corner $corner]
            foreach ports {apb_pwdata* apb_paddr*} {
                set worst ""
                foreach end [find_timing_paths -from [get_ports $ports] -path_delay $delay -corner $corner \
                    -group_path_count 1] {
                    set endpoint [get_full_name [$end pin]]
                    if {![string match u_apb.* $endpoint]} { error "$ports reach $endpoint, outside the APB slave" }
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                dict set figures "$check $corner $ports" $worst
            }
        }
    }
    return $figures
}

# Leakage at the slow corner, in W, of the block and of the given cells
proc leakage {names} {
    with_output_to_variable text { report_power -corner slow -digits 9 }
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
    with_output_to_variable text { report_power -corner slow -digits 9 -instances [get_cells $names] }
    set cells 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+\S+$} $line -> value]} {
            set cells [expr {$cells + $value}]
        }
    }
    list $total $cells
}

# Every cell's master and place, fill included
proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $places
}

# Shape of each net's wires, to tell which of them the router changed
proc wire_shapes {} {
    set shapes {}
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]]
    }
    return $shapes
}

set timing_before [timing_figures]
set places_before [cell_places]
set shapes_before [wire_shapes]
set area_before [cell_area]

# Gate list
set gates {}
set connections {}
set channel [open $::env(ECO_GATES)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match gate,* $line]} continue
    lassign [split $line ,] gate cell pin net role
    dict set gates $gate $cell
    lappend connections [list $gate $pin $net $role]
}
close $channel

# Centroid of the APB slave's cells, from which each spare's distance is measured
set sum_x 0
set sum_y 0
set count 0
foreach inst [[block] getInsts] {
    if {![string match u_apb.* [$inst getName]]} continue
    lassign [centre [$inst getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set slave_x [expr {$sum_x / $count}]
set slave_y [expr {$sum_y / $count}]

proc distance_to_slave {inst} {
    lassign [centre [$inst getBBox]] x y
    microns [expr {abs($x - $::slave_x) + abs($y - $::slave_y)}]
}

# Each gate takes the nearest spare of its cell, by Manhattan distance and then by name. A wanted spare that is
# already in use stops the stage rather than pushing the gate further out.
set spares_by_distance [lsort -real -index 2 [lsort -index 0 [lmap inst [spare_cells] {
    list [$inst getName] $inst [distance_to_slave $inst]
}]]]
set assigned {}
set taken {}
foreach gate [lsort -dictionary [dict keys $gates]] {
    set cell [dict get $gates $gate]
    set spare ""
    foreach entry $spares_by_distance {
        set inst [lindex $entry 1]
        if {[[$inst getMaster] getName] eq $cell && ![dict exists $taken [$inst getName]]} {
            set spare $inst
            break
        }
    }
    if {$spare eq ""} { error "no spare $cell left for gate $gate" }
    if {![spare_is_free $spare]} { error "spare [$spare getName], wanted for gate $gate, is already in use" }
    dict set taken [$spare getName] $gate
    dict set assigned $gate $spare
}
set used_names [dict keys $taken]
set leakage_before [leakage $used_names]

# The block's net for a port of the patch: the one that the port's input buffer drives
proc block_net {port} {
    set net [[[block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    set inputs [lmap iterm [$buffer getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set outputs [lmap iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return $net }
    [lindex $outputs 0] getNet
}

# The patch's output takes every load of the net that it splices, apb_paddr[7] behind its buffer
set spliced_port {apb_paddr[7]}
set spliced [block_net $spliced_port]
set spliced_loads [lmap iterm [$spliced getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]

# Unlock the chosen spares and their clusters' tie nets
set unlocked_cells [lmap gate [dict keys $assigned] { dict get $assigned $gate }]
set unlocked_nets [lsort -unique [lmap inst $unlocked_cells { spare_tie_net $inst }]]
foreach inst $unlocked_cells { $inst setDoNotTouch 0 }
foreach net $unlocked_nets { $net setDoNotTouch 0 }
puts "metal_eco: dont_touch cleared on [llength $unlocked_cells] spare gates and the tie nets\
    [lmap net $unlocked_nets { $net getName }]"

global_route -start_incremental

set touched {}
set nets {}
foreach connection $connections {
    lassign $connection gate pin name role
    set inst [dict get $assigned $gate]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$name eq "tie_low"} {
        if {$old ne [spare_tie_net $inst]} { error "[$inst getName]/$pin is not on its tie net" }
        continue
    }
    if {![dict exists $nets $name]} {
        if {$role eq "port input"} {
            dict set nets $name [block_net $name]
        } else {
            dict set nets $name [odb::dbNet_create [block] u_apb.u_desc_rule.$name]
        }
    }
    set net [dict get $nets $name]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    if {$role eq "port output"} {
        foreach load $spliced_loads {
            $load disconnect
            $load connect $net
        }
        dict set touched [$spliced getName] $spliced
    }
}

foreach inst $unlocked_cells { $inst setDoNotTouch 1 }
foreach net $unlocked_nets { $net setDoNotTouch 1 }
puts "metal_eco: dont_touch set again on the same [llength $unlocked_cells] spare gates and\
    [llength $unlocked_nets] tie nets"

# New wires on the touched nets only
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/metal_eco_drc.rpt -verbose 1 -bridge_antennas \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT)

# No cell added, removed, moved, turned or resized, fill included
set places_after [cell_places]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $places_after $name] ne $place} {
        lappend moved "$name from {$place} to {[dict get $places_after $name]}"
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} { lappend moved "$name added" }
}
if {[llength $moved]} { error "metal_eco: [llength $moved] cells changed: [lrange $moved 0 9]" }

# Every signal net with more than one pin has wires, and the router left no violation
set unrouted {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set channel [open $build/reports/metal_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {[llength $unrouted] || $violations} {
    error "metal_eco: [llength $unrouted] nets unrouted [lrange $unrouted 0 9], $violations routing violations"
}
lassign [check_spares] recorded in_place faults
if {[llength $faults]} { error "metal_eco: spare cells changed: [lrange $faults 0 9]" }

# Nets whose wires differ from the release 1.0 layout's: those touched, and neighbours that the router moved
set shapes_after [wire_shapes]
set rerouted {}
dict for {name shape} $shapes_after {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shape} { lappend rerouted $name }
}
set moved_by_router [lmap name $rerouted { if {[dict exists $touched $name]} continue else { set name } }]
set file [open $build/reports/metal_eco_nets.txt w]
puts $file [join [lsort -dictionary [dict keys $touched]] \n]
close $file

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing of the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build/final.spef }
set timing_after [timing_figures]
set leakage_after [leakage $used_names]
report_stage eco
with_output_to_variable paths {
    report_checks -through [get_nets u_apb.u_desc_rule.unmapped_or_refused] -path_delay max -corner slow \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -through [get_nets u_apb.u_desc_rule.unmapped_or_refused] -path_delay min -corner fast -digits 1
}
set file [open $build/reports/metal_eco_paths.rpt w]
puts $file $paths
close $file

# Summary
set out [open $build/reports/metal_eco.rpt w]
puts $out "Release 1.1 on $start/final.odb: [dict size $assigned] gates on spare cells, distance in um (Manhattan)\
    from each spare's centre to the centroid of the APB slave's $count cells at\
    ([format %.3f [microns $slave_x]], [format %.3f [microns $slave_y]])"
puts $out ""
puts $out [format "%-6s %-20s %-20s %-12s %8s" gate cell spare cluster distance]
foreach gate [lsort -dictionary [dict keys $assigned]] {
    set inst [dict get $assigned $gate]
    puts $out [format "%-6s %-20s %-20s %-12s %8.2f" $gate [dict get $gates $gate] [$inst getName] \
        [spare_cluster $inst] [distance_to_slave $inst]]
}
puts $out ""
puts $out "dont_touch cleared and set again on the spares above and the tie nets\
    [lmap net $unlocked_nets { $net getName }]"
puts $out "spliced: [$spliced getName] (apb_paddr\[7\] behind its buffer), whose loads\
    [lmap iterm $spliced_loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] now take\
    u_apb.u_desc_rule.unmapped_or_refused"
puts $out "nets rerouted: [dict size $touched] touched by the change, and [llength $moved_by_router] neighbours whose\
    wires the router moved ([lsort -dictionary $moved_by_router])"
foreach name [lsort -dictionary [dict keys $touched]] { puts $out "  $name" }
puts $out "cells changed: 0 of [dict size $places_before], fill included; routing violations: 0, unrouted nets: 0"
puts $out [format "cell area: %.3f um2 before, %.3f um2 after" $area_before [cell_area]]
lassign $leakage_before block_before spares_before
lassign $leakage_after block_after spares_after
puts $out [format "leakage at the slow corner: block %.4f uW before, %.4f uW after (%+.4f uW); the %d spares used\
    %.4f uW before, %.4f uW after" [expr {1e6 * $block_before}] [expr {1e6 * $block_after}] \
    [expr {1e6 * ($block_after - $block_before)}] [llength $used_names] [expr {1e6 * $spares_before}] \
    [expr {1e6 * $spares_after}]]
puts $out ""
puts $out [format "%-28s %12s %12s" "worst slack (ps)" "release 1.0" "release 1.1"]
dict for {figure before} $timing_before {
    puts $out [format "%-28s %12.1f %12.1f" $figure $before [dict get $timing_after $figure]]
}
close $out
puts [exec cat $build/reports/metal_eco.rpt]

# The spares in use, for the spare list's check
set out [open $build/metal_eco_spares.csv w]
puts $out "gate,cell,spare,cluster,distance_um"
foreach gate [lsort -dictionary [dict keys $assigned]] {
    set inst [dict get $assigned $gate]
    puts $out [format "%s,%s,%s,%s,%.2f" $gate [dict get $gates $gate] [$inst getName] [spare_cluster $inst] \
        [distance_to_slave $inst]]
}
close $out
