# Hold buffers of a database by the kind of path they delay, with its cell count and area

# Hold repair names each buffer it adds hold<N>, of whatever size (the setup repair's are rebuffer<N>, the port
# buffers' input<N> and output<N>). The name is therefore the mark, and a cell so named that is not a buffer stops
# the count.
set database $::env(HOLD_DB)
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
set sram_master $::env(SRAM_MACRO)

proc fail {message} {
    puts "hold-buffers: $message"
    exit 1
}

if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc area {master} { expr {[$master getWidth] / $::scale * [$master getHeight] / $::scale} }

# Cells and area as sign-off counts them: no macros, fill, decaps or taps
set cells 0
set cell_area 0.0
set holds {}
set scan_inputs 0
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $sram_master} { incr srams }
    if {[string match SDFH* $name] && [$inst findITerm SI] ne "NULL"} { incr scan_inputs }
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp $hold_pattern [$inst getName]]} {
        if {![regexp {^BUF} $name]} { fail "[$inst getName] matches $hold_pattern but is a $name" }
        dict set holds [$inst getName] $inst
    }
}
if {$srams == 0} { fail "no $sram_master in $database" }
if {$scan_inputs == 0} { fail "no scan flop with an SI pin in $database" }
if {[dict size $holds] == 0} { fail "no cell named by $hold_pattern in $database" }

# Path class of a hold buffer, from the loads at the end of its run of hold buffers: a scan input, an SRAM pin, or
# any other pin or port. A buffer whose run ends on loads of more than one kind is counted as functional, and
# shown apart as shared.
proc path_class {inst} {
    set ends {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        set net [[$cell findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { dict set ends functional 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict exists $::holds [$load getName]]} {
                lappend queue $load
            } elseif {[[$load getMaster] getName] eq $::sram_master} {
                dict set ends sram 1
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
                dict set ends scan 1
            } else {
                dict set ends functional 1
            }
        }
    }
    if {[dict size $ends] == 0} { fail "[$inst getName] ends on no load" }
    if {[dict size $ends] > 1} { return shared }
    return [dict keys $ends]
}

set count {scan 0 sram 0 functional 0}
set class_area {scan 0.0 sram 0.0 functional 0.0}
set shared 0
dict for {name inst} $holds {
    set class [path_class $inst]
    if {$class eq "shared"} {
        incr shared
        set class functional
    }
    dict incr count $class
    dict set class_area $class [expr {[dict get $class_area $class] + [area [$inst getMaster]]}]
}

puts "hold-buffers: $database"
puts [format "%-38s %7s %10s" "path class" cells "area um2"]
foreach {class label} [list scan "scan input (ends on SI)" sram "SRAM input (ends on $sram_master)" \
        functional functional] {
    puts [format "%-38s %7d %10.1f" $label [dict get $count $class] [dict get $class_area $class]]
}
puts [format "%-38s %7d" "  of which shared with the others" $shared]
puts [format "%-38s %7d %10.1f" "hold buffers, all" [dict size $holds] \
    [tcl::mathop::+ {*}[dict values $class_area]]]
puts [format "%-38s %7d %10.1f" "standard cells, all" $cells $cell_area]
