# LEF pins of a new part against those of the part whose pin order it keeps
# Names, direction, use, layers and shape sizes must match, and each edge must hold the same signal pins in the
# same order; positions along the edge, the block's size and the supply straps may differ.

proc number {word} { string trimright [string trimright [format %.4f $word] 0] . }

# Pin name to {direction use {layer width height ...}} and {edge position}
proc read_pins {path} {
    set channel [open $path]
    set pins [dict create]
    set width ""
    set height ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$pin eq ""} {
            if {$keyword eq "PIN"} {
                set pin [lindex $words 1]
                set layer ""
                set direction ""
                set use ""
                set shapes {}
                set boxes {}
            } elseif {$keyword eq "SIZE"} {
                set width [lindex $words 1]
                set height [lindex $words 3]
            }
            continue
        }
        switch -- $keyword {
            DIRECTION { set direction [lindex $words 1] }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                lassign [lrange $words 1 4] x1 y1 x2 y2
                lappend shapes "$layer [number [expr {$x2 - $x1}]] x [number [expr {$y2 - $y1}]]"
                lappend boxes [list $x1 $y1 $x2 $y2]
            }
            POLYGON - VIA { error "$path: pin $pin has a $keyword, which this check does not read" }
            END {
                if {[lindex $words 1] eq $pin} {
                    dict set pins $pin [list $direction $use [lsort $shapes] $boxes]
                    set pin ""
                }
            }
        }
    }
    close $channel
    if {$width eq "" || ![dict size $pins]} { error "$path: no SIZE or no pins" }
    return [list $width $height $pins]
}

# Edge of a pin from its first shape, and its place along the edge
proc edge_of {box width height} {
    lassign $box x1 y1 x2 y2
    set edges {}
    if {$x1 == 0} { lappend edges [list west $y1] }
    if {$x2 == $width} { lappend edges [list east $y1] }
    if {$y1 == 0} { lappend edges [list south $x1] }
    if {$y2 == $height} { lappend edges [list north $x1] }
    if {[llength $edges] != 1} { return "" }
    return [lindex $edges 0]
}

proc edge_orders {pins width height} {
    set orders [dict create west {} east {} south {} north {}]
    set supplies {}
    dict for {pin fields} $pins {
        lassign $fields direction use shapes boxes
        if {$use in {POWER GROUND}} { lappend supplies $pin; continue }
        set edge [edge_of [lindex $boxes 0] $width $height]
        if {$edge eq ""} { error "pin $pin lies on no single edge of the block" }
        dict lappend orders [lindex $edge 0] [list $pin [lindex $edge 1]]
    }
    dict for {edge list} $orders {
        dict set orders $edge [lmap item [lsort -real -index 1 $list] { lindex $item 0 }]
    }
    return $orders
}

# A new part may add pins, each named with its edge (e.g. "irq_parity south"), which the orders leave out
lassign $argv reference candidate added
if {[llength $added] % 2} {
    puts "lef-pin-order: FAIL added pins must come as pairs of a name and an edge: $added"
    exit 1
}
if {[catch {
    lassign [read_pins $reference] reference_width reference_height reference_pins
    lassign [read_pins $candidate] candidate_width candidate_height candidate_pins
    set reference_orders [edge_orders $reference_pins $reference_width $reference_height]
    set candidate_orders [edge_orders $candidate_pins $candidate_width $candidate_height]
} message]} {
    puts "lef-pin-order: FAIL $message"
    exit 1
}

set differences {}
dict for {pin fields} $reference_pins {
    if {![dict exists $candidate_pins $pin]} { lappend differences "$pin missing"; continue }
    lassign $fields direction use shapes
    lassign [dict get $candidate_pins $pin] other_direction other_use other_shapes
    # Supply straps are the part's own: only their layers count
    if {$use in {POWER GROUND}} {
        set shapes [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
        set other_shapes [lsort -unique [lmap shape $other_shapes { lindex $shape 0 }]]
    }
    if {$direction ne $other_direction || $use ne $other_use || $shapes ne $other_shapes} {
        lappend differences "$pin ($other_direction $other_use [join $other_shapes {, }], was $direction $use [join $shapes {, }])"
    }
}
dict for {pin fields} $candidate_pins {
    if {[dict exists $reference_pins $pin]} continue
    if {![dict exists $added $pin]} { lappend differences "$pin added"; continue }
    set edge [lindex [edge_of [lindex [lindex $fields 3] 0] $candidate_width $candidate_height] 0]
    if {$edge ne [dict get $added $pin]} { lappend differences "$pin added on the $edge edge, not the [dict get $added $pin]" }
    dict set candidate_orders $edge [lsearch -all -inline -exact -not [dict get $candidate_orders $edge] $pin]
}
dict for {pin edge} $added {
    if {![dict exists $candidate_pins $pin] || [dict exists $reference_pins $pin]} {
        lappend differences "$pin is not a pin that the candidate adds"
    }
}
set counts {}
dict for {edge order} $reference_orders {
    set other [dict get $candidate_orders $edge]
    if {$order ne $other} {
        set place 0
        while {[lindex $order $place] eq [lindex $other $place]} { incr place }
        lappend differences "the $edge edge's order differs from place [expr {$place + 1}]:\
            [lindex $other $place], was [lindex $order $place]"
    }
    lappend counts "$edge [llength $order]"
}

if {[llength $differences]} {
    puts "lef-pin-order: FAIL $candidate differs from $reference:"
    foreach difference [lrange $differences 0 19] { puts "  $difference" }
    if {[llength $differences] > 20} { puts "  and [expr {[llength $differences] - 20}] more" }
    exit 1
}
set additions [expr {[dict size $added] ? ", and adds [join [dict keys $added] {, }]" : ""}]
puts "lef-pin-order: $candidate has the [dict size $reference_pins] pins of $reference (names, direction, use, layers\
    and shape sizes) in the same order along each edge ([join $counts {, }])$additions; block\
    [number $candidate_width] x [number $candidate_height] um, was [number $reference_width] x [number $reference_height] um"
