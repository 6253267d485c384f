# Worst slack of each stage of both pipelines, by the endpoints in each unit's instances

set check check-stages
source scripts/timing_setup.tcl
set corners {slow fast}
read_corners $corners
read_constraints
set parasitics [read_parasitics $corners]

# Stages in pipeline order
# Each unit's instance name is read from the pipeline's own RTL, so the table follows a renamed instance. An
# endpoint belongs to the first pattern that matches its instance or port, and what is left of a pipeline after
# its units is the pipeline module's own registers, which may be none.
set pipelines {
    address u_address rtl/tmu_address_path.v {^(tap_|req_ready$)}
        {tmu_addr_ctrl tmu_face_select tmu_recip tmu_project tmu_quad_lod tmu_tap_gen}
    filter u_filter rtl/tmu_filter_path.v {^(res_|gnt_ready$|fill_ready$)}
        {tmu_store_arb tmu_texel_store tmu_filter tmu_result_fifo}
}

proc instances_in {file} {
    if {![file exists $file]} { fail "no RTL $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match module instance} [regexp -all -inline \
            {(tmu_[a-z_]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_[a-z0-9_]+)\s*\(} $text] {
        dict set found $module $instance
    }
    return $found
}

set stages {}
foreach {pipeline top file outputs units} $pipelines {
    set instances [instances_in $file]
    lappend stages $pipeline outputs $outputs 1
    foreach unit $units {
        if {![dict exists $instances $unit]} { fail "$file has no instance of $unit" }
        set instance [dict get $instances $unit]
        lappend stages $pipeline "$unit $instance" "^$top\[./\]$instance\[./\]" 1
    }
    lappend stages $pipeline "own registers" "^$top\[./\]" 0
}

proc stage_of {endpoint} {
    foreach {pipeline stage pattern required} $::stages {
        if {[regexp $pattern $endpoint]} { return "$pipeline $stage" }
    }
    return ""
}

# Worst slack of every endpoint, one path each
set worst {}
set count {}
set setup_ends {}
foreach {corner delay column} {slow max setup_slow slow min hold_slow fast min hold_fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} { fail "no $delay paths at the $corner corner" }
    foreach end $ends {
        set name [get_full_name [$end pin]]
        regsub {/[^/]+$} $name {} owner
        set key [stage_of $owner]
        if {$key eq ""} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$column eq "setup_slow"} {
            dict incr count $key
            dict lappend setup_ends $key [list $slack $name]
        }
        if {![dict exists $worst $key $column] || $slack < [dict get $worst $key $column]} {
            dict set worst $key $column $slack
        }
    }
}

# Table
set limit $::env(STAGE_SLACK_MIN_PS)
set misses {}
set rule [format "%-8s %-26s %9s %9s %9s %9s" ======== ========================== ========= ========= ========= =========]
set lines [list "Worst slack per stage in ps, from $database, parasitics $parasitics" "" $rule \
    [format "%-8s %-26s %9s %9s %9s %9s" pipeline stage endpoints "setup SS" "hold SS" "hold FF"] $rule]
foreach {pipeline stage pattern required} $stages {
    set key "$pipeline $stage"
    if {![dict exists $count $key]} {
        lappend lines [format "%-8s %-26s %9s" $pipeline $stage 0]
        if {$required} { lappend misses "FAIL   $pipeline $stage: no endpoint matches $pattern" }
        continue
    }
    set row [format "%-8s %-26s %9d" $pipeline $stage [dict get $count $key]]
    foreach column {setup_slow hold_slow hold_fast} {
        if {![dict exists $worst $key $column]} {
            append row [format " %9s" -]
            continue
        }
        set slack [dict get $worst $key $column]
        append row [format " %9.1f" $slack]
        if {$slack < $limit} {
            lappend misses [format "FAIL   %s %s: %s slack %.1f ps, below %s ps" $pipeline $stage $column $slack $limit]
        }
    }
    lappend lines $row
}
lappend lines $rule
set out [open $::env(STAGE_REPORT) w]
puts $out [join $lines \n]
close $out
puts "$check: [join $lines \n]"

# Worst setup paths of each stage below the limit, where asked for
set path_count [expr {[info exists ::env(STAGE_PATHS)] ? $::env(STAGE_PATHS) : 0}]
if {$path_count > 0} {
    set out [open $::env(STAGE_PATHS_REPORT) w]
    foreach {pipeline stage pattern required} $stages {
        set key "$pipeline $stage"
        if {![dict exists $worst $key setup_slow] || [dict get $worst $key setup_slow] >= $limit} continue
        set ends [lrange [lsort -real -index 0 [dict get $setup_ends $key]] 0 [expr {$path_count - 1}]]
        foreach end $ends {
            puts $out [format "==== %s %s: %.1f ps at %s" $pipeline $stage {*}$end]
            with_output_to_variable report {
                report_checks -to [lindex $end 1] -path_delay max -corner slow -format full -fields {fanout cap slew}
            }
            puts $out $report
        }
    }
    close $out
    puts "$check: worst setup paths of the stages below $limit ps in $::env(STAGE_PATHS_REPORT)"
}

if {[llength $misses]} {
    puts [join $misses \n]
    puts "$check: [llength $misses] misses"
    exit 1
}
puts "$check: pass"
