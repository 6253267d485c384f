# Reports of each stage

proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [instances_of fakeram7_256x32] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Cells by unit and sub-unit, from the hierarchical names that synthesis keeps
proc unit_counts {} {
    set counts {}
    foreach inst [[block] getInsts] {
        if {[string match TAP* [[$inst getMaster] getName]]} continue
        set parts [split [$inst getName] .]
        if {[llength $parts] == 1} {
            dict incr counts (top)
            continue
        }
        set unit [lindex $parts 0]
        dict incr counts $unit
        if {[llength $parts] > 2} {
            dict incr counts $unit.[regsub {\\?\[.*} [lindex $parts 1] ""]
        }
    }
    return $counts
}

proc report_stage {stage} {
    set reports $::build/reports
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set setup [sta::worst_slack -max -corner slow]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set cells [llength [lmap inst [[block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue else { set inst }
    }]]
    set area [cell_area]
    set slvt 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $name] && ![string match FILLER* $name]} { incr slvt }
    }

    set summary [open $reports/${stage}_summary.rpt w]
    set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
    puts $summary [format "stage %s: setup WNS %.1f ps, TNS %.1f ps (slow, %s); hold WNS %.1f ps (fast)" \
        $stage $setup $tns $clocks $hold]
    puts $summary [format "cells %d (SLVT %.1f%%), cell area %.1f um2, utilization %.1f%% (cells, taps and SRAMs)" \
        $cells [expr {100.0 * $slvt / $cells}] $area [expr {100.0 * ($area + [macro_area]) / $core_area}]]
    close $summary

    with_output_to_variable paths { report_checks -path_delay max -corner slow -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 }
    set file [open $reports/${stage}_setup.rpt w]; puts $file $paths; close $file
    with_output_to_variable ends { report_checks -path_delay max -corner slow -group_path_count 300 \
        -format end -digits 1 }
    set file [open $reports/${stage}_setup_ends.rpt w]; puts $file $ends; close $file
    report_unit_slack $reports/${stage}_unit_slack.rpt
    with_output_to_variable paths { report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 }
    set file [open $reports/${stage}_hold.rpt w]; puts $file $paths; close $file
    with_output_to_variable checks { check_setup -verbose }
    set file [open $reports/${stage}_check_setup.rpt w]; puts $file $checks; close $file

    set file [open $reports/${stage}_units.rpt w]
    dict for {unit count} [lsort -stride 2 -index 0 [unit_counts]] { puts $file [format "%-32s %6d" $unit $count] }
    close $file
}

proc unit_of {name} {
    switch -glob -- $name {
        u_filter.* { return filter }
        u_address.* { return address }
        u_apb.* - u_desc.* - u_*_reset.* { return apb }
        default { return top }
    }
}

proc region_boxes {} {
    set boxes {}
    foreach region [[block] getRegions] {
        dict set boxes [$region getName] [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }
    return $boxes
}

# Share of each unit's cells that stand in its region of the floorplan
proc report_regions {file boxes} {
    set inside {}
    set count {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAP* [$master getName]]} continue
        set unit [unit_of [$inst getName]]
        if {![dict exists $boxes $unit]} continue
        lassign [$inst getLocation] x y
        dict incr count $unit
        foreach box [dict get $boxes $unit] {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { dict incr inside $unit; break }
        }
    }
    set out [open $file w]
    dict for {unit total} $count {
        set in [expr {[dict exists $inside $unit] ? [dict get $inside $unit] : 0}]
        puts $out [format "%-8s %6d cells, %5.1f%% in its region" $unit $total [expr {100.0 * $in / $total}]]
    }
    close $out
}

# Worst setup slack and failing endpoints of each unit and sub-unit, from the 5000 worst endpoints
proc report_unit_slack {file} {
    with_output_to_variable ends { report_checks -path_delay max -corner slow -group_path_count 5000 \
        -format end -digits 1 }
    set worst {}
    set failing {}
    foreach line [split $ends \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
        set parts [split [regsub {/[^/]+$} $pin ""] .]
        set unit [expr {[llength $parts] > 2 ? "[lindex $parts 0].[regsub {\\?\[.*} [lindex $parts 1] ""]" : \
            [llength $parts] == 2 ? [lindex $parts 0] : "(ports)"}]
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
        if {$slack < 0} { dict incr failing $unit }
    }
    set out [open $file w]
    puts $out [format "%-32s %10s %8s" unit "worst ps" failing]
    foreach unit [lsort [dict keys $worst]] {
        puts $out [format "%-32s %10.1f %8d" $unit [dict get $worst $unit] \
            [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]]
    }
    close $out
}
