# Worst slack of each stage of both pipelines, by the endpoints in each unit's instances

set check check-stages
source scripts/timing_setup.tcl
set corners {slow fast}
read_corners $corners
read_constraints
set parasitics [read_parasitics $corners]

# Stages in pipeline order
# An endpoint belongs to the first pattern that matches its instance or port. The request stage and the filter
# path's own registers are what is left of each pipeline after its units.
set stages {
    address "tap outputs"   {^(tap_|req_ready$)}
    address u_addr_ctrl     {^u_address[./]u_addr_ctrl[./]}
    address u_face_select   {^u_address[./]u_face_select[./]}
    address u_recip         {^u_address[./]u_recip[./]}
    address u_project       {^u_address[./]u_project[./]}
    address u_quad_lod      {^u_address[./]u_quad_lod[./]}
    address u_tap_gen       {^u_address[./]u_tap_gen[./]}
    address "request stage" {^u_address[./]}
    filter  "result outputs" {^(res_|gnt_ready$|fill_ready$)}
    filter  u_store_arb     {^u_filter[./]u_store_arb[./]}
    filter  u_texel_store   {^u_filter[./]u_texel_store[./]}
    filter  u_filter        {^u_filter[./]u_filter[./]}
    filter  u_result_fifo   {^u_filter[./]u_result_fifo[./]}
    filter  "filter path"   {^u_filter[./]}
}

proc stage_of {endpoint} {
    foreach {pipeline stage pattern} $::stages {
        if {[regexp $pattern $endpoint]} { return "$pipeline $stage" }
    }
    return ""
}

# Worst slack of every endpoint, one path each
set worst {}
set count {}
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
        if {$column eq "setup_slow"} { dict incr count $key }
        if {![dict exists $worst $key $column] || $slack < [dict get $worst $key $column]} {
            dict set worst $key $column $slack
        }
    }
}

# Table
set limit $::env(STAGE_SLACK_MIN_PS)
set misses {}
set rule [format "%-8s %-15s %9s %9s %9s %9s" ======== =============== ========= ========= ========= =========]
set lines [list "Worst slack per stage in ps, from $database, parasitics $parasitics" "" $rule \
    [format "%-8s %-15s %9s %9s %9s %9s" pipeline stage endpoints "setup SS" "hold SS" "hold FF"] $rule]
foreach {pipeline stage pattern} $stages {
    set key "$pipeline $stage"
    if {![dict exists $count $key]} {
        lappend lines [format "%-8s %-15s %9s" $pipeline $stage 0]
        lappend misses "FAIL   $pipeline $stage: no endpoint matches $pattern"
        continue
    }
    set row [format "%-8s %-15s %9d" $pipeline $stage [dict get $count $key]]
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

if {[llength $misses]} {
    puts [join $misses \n]
    puts "$check: [llength $misses] misses"
    exit 1
}
puts "$check: pass"
