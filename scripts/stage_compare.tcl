# Two stage tables of make check-stages side by side, with the layout's slack less the reference's

set check check-stages-compare

proc fail {message} {
    puts "$::check: $message"
    exit 1
}

# Rows of a report, {pipeline stage} to {endpoints setup_slow hold_slow hold_fast}
# The stage names may overrun their column, so a row is split on blanks from its end. A stage without endpoints
# has its count alone.
proc read_table {file} {
    if {![file exists $file]} { fail "no report $file" }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set title [lindex $lines 0]
    if {![string match "Worst slack per stage*" $title]} { fail "$file is no stage table" }

    set rules 0
    set rows {}
    foreach line $lines {
        if {[string match ========* $line]} {
            incr rules
            continue
        }
        if {$rules != 2 || [string trim $line] eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 6 && [string is integer -strict [lindex $words end-3]]} {
            set key [list [lindex $words 0] [join [lrange $words 1 end-4]]]
            set values [lrange $words end-3 end]
        } elseif {[llength $words] >= 3 && [string is integer -strict [lindex $words end]]} {
            set key [list [lindex $words 0] [join [lrange $words 1 end-1]]]
            set values [list [lindex $words end] - - -]
        } else {
            fail "$file: unreadable row '$line'"
        }
        if {[dict exists $rows $key]} { fail "$file: stage $key twice" }
        dict set rows $key $values
    }
    if {$rules != 3 || ![dict size $rows]} { fail "$file has no complete table" }
    list $title $rows
}

lassign [read_table $::env(STAGE_REF_REPORT)] reference_title reference
lassign [read_table $::env(STAGE_COMPARE_REPORT)] layout_title layout

# Stages in the reference's order, then any that only the layout has
set keys [dict keys $reference]
foreach key [dict keys $layout] { if {$key ni $keys} { lappend keys $key } }

proc difference {before after} {
    if {![string is double -strict $before] || ![string is double -strict $after]} { return - }
    format %+.1f [expr {$after - $before}]
}

set columns "%-8s %-30s %11s  %9s %9s %10s  %9s %9s %10s  %9s %9s %10s"
set rule [format $columns ======== [string repeat = 30] =========== {*}[lrepeat 3 ========= ========= ==========]]
set lines [list "Worst slack per stage in ps, the layout's beside the reference's" \
    "Reference: $::env(STAGE_REF_DB) with [file tail $::env(STAGE_REF_SDC)], [regsub {^.*, (parasitics )} $reference_title {\1}]" \
    "Layout:    $::env(STAGE_COMPARE_DB) with [file tail $::env(STAGE_COMPARE_SDC)], [regsub {^.*, (parasitics )} $layout_title {\1}]" \
    "" $rule \
    [format $columns "" "" "" "" "setup SS" "" "" "hold SS" "" "" "hold FF" ""] \
    [format $columns pipeline stage endpoints {*}[lrepeat 3 reference layout difference]] $rule]
set misses {}
foreach key $keys {
    lassign $key pipeline stage
    set before [expr {[dict exists $reference $key] ? [dict get $reference $key] : ""}]
    set after [expr {[dict exists $layout $key] ? [dict get $layout $key] : ""}]
    if {$before eq "" || $after eq ""} {
        lappend misses "FAIL   $pipeline $stage: only in the [expr {$before eq "" ? "layout" : "reference"}]'s table"
        set counts [expr {$before eq "" ? "-/[lindex $after 0]" : "[lindex $before 0]/-"}]
        lappend lines [format $columns $pipeline $stage $counts {*}[lrepeat 9 -]]
        continue
    }
    if {([lindex $before 0] == 0) != ([lindex $after 0] == 0)} {
        lappend misses "FAIL   $pipeline $stage: endpoints in one table only"
    }
    set row [list $pipeline $stage "[lindex $before 0]/[lindex $after 0]"]
    foreach old [lrange $before 1 end] new [lrange $after 1 end] { lappend row $old $new [difference $old $new] }
    lappend lines [format $columns {*}$row]
}
lappend lines $rule

set out [open $::env(STAGE_COMPARE_OUT) w]
puts $out [join $lines \n]
close $out
puts "$check: [join $lines \n]"

if {[llength $misses]} {
    puts [join $misses \n]
    puts "$check: [llength $misses] stages missing"
    exit 1
}
puts "$check: every stage in both tables"
