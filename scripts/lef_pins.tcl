# LEF pins of a block against those of the block it replaces

proc number {word} { string trimright [string trimright [format %.4f $word] 0] . }

# Pin name to a sorted list of its direction, use and shapes, each shape with its layer
proc read_pins {path} {
    set channel [open $path]
    set pins [dict create]
    set size ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$pin eq ""} {
            if {$keyword eq "PIN"} {
                set pin [lindex $words 1]
                set layer ""
                set items {}
            } elseif {$keyword eq "SIZE"} {
                set size "[number [lindex $words 1]] x [number [lindex $words 3]]"
            }
            continue
        }
        switch -- $keyword {
            DIRECTION - USE { lappend items "[string tolower $keyword] [lindex $words 1]" }
            LAYER { set layer [lindex $words 1] }
            RECT - POLYGON - VIA {
                set coordinates [lmap word [lrange $words 1 end] {
                    expr {[string is double -strict $word] ? [number $word] : $word}
                }]
                lappend items "$layer [string tolower $keyword] $coordinates"
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    dict set pins $pin [lsort $items]
                    set pin ""
                }
            }
        }
    }
    close $channel
    return [list $size $pins]
}

lassign $argv reference candidate
lassign [read_pins $reference] reference_size reference_pins
lassign [read_pins $candidate] candidate_size candidate_pins

set differences {}
if {![dict size $reference_pins]} { lappend differences "$reference has no pins" }
if {$reference_size ne $candidate_size} { lappend differences "size $candidate_size, was $reference_size" }
dict for {pin items} $reference_pins {
    if {![dict exists $candidate_pins $pin]} {
        lappend differences "$pin missing"
    } elseif {[dict get $candidate_pins $pin] ne $items} {
        set was [lmap item $items { expr {$item in [dict get $candidate_pins $pin] ? [continue] : $item} }]
        set is [lmap item [dict get $candidate_pins $pin] { expr {$item in $items ? [continue] : $item} }]
        lappend differences "$pin ([join $is {, }], was [join $was {, }])"
    }
}
dict for {pin items} $candidate_pins {
    if {![dict exists $reference_pins $pin]} { lappend differences "$pin added" }
}

if {[llength $differences]} {
    puts "lef-pins: FAIL $candidate differs from $reference:"
    foreach difference [lrange $differences 0 19] { puts "  $difference" }
    if {[llength $differences] > 20} { puts "  and [expr {[llength $differences] - 20}] more" }
    exit 1
}
puts "lef-pins: $candidate has the [dict size $reference_pins] pins of $reference (names, direction, use, layers and\
    shapes) and its size, $reference_size um"
