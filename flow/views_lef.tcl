# Abstract of the routed block: pins, obstructions and supply straps

source flow/setup.tcl
read_db $build/final.odb

set die [[block] getDieArea]
set design [[block] getName]

proc lef_number {dbu} {
    string trimright [string trimright [format %.4f [microns $dbu]] 0] .
}

proc lef_rect {box} {
    lassign $box x1 y1 x2 y2
    set x0 [$::die xMin]
    set y0 [$::die yMin]
    join [lmap value [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]] { lef_number $value }]
}

# Spans of y left in one vertical slab once the box from low to high is taken out
proc cut {spans low high} {
    set left {}
    foreach span $spans {
        lassign $span bottom top
        if {$high <= $bottom || $low >= $top} {
            lappend left $span
            continue
        }
        if {$low > $bottom} { lappend left [list $bottom $low] }
        if {$high < $top} { lappend left [list $high $top] }
    }
    return $left
}

# Rectangles covering the area less the given boxes, built slab by slab from left to right and widened while the
# next slab has the same span
proc slabs {area boxes} {
    lassign $area left_edge bottom_edge right_edge top_edge
    set edges [list $left_edge $right_edge]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set growing {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [list [list $bottom_edge $top_edge]]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 < $right && $x2 > $left} { set spans [cut $spans $y1 $y2] }
        }
        set next {}
        foreach span $spans {
            dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $left}]
        }
        dict for {span start} $growing {
            if {![dict exists $next $span]} { lappend rects [list $start [lindex $span 0] $left [lindex $span 1]] }
        }
        set growing $next
    }
    dict for {span start} $growing { lappend rects [list $start [lindex $span 0] $right_edge [lindex $span 1]] }
    return $rects
}

proc transpose {boxes} { lmap box $boxes { lassign $box x1 y1 x2 y2; list $y1 $x1 $y2 $x2 } }

# Vertical slabs suit notches on the east and west edges, horizontal ones those on the north and south
proc cover {boxes} {
    set area [list [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]]
    set upright [slabs $area $boxes]
    set flat [transpose [slabs [lindex [transpose [list $area]] 0] [transpose $boxes]]]
    expr {[llength $flat] < [llength $upright] ? $flat : $upright}
}

# Pin shapes by layer
set pins {}
foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc inside_pin {layer box} {
    lassign $box x1 y1 x2 y2
    if {![dict exists $::pins $layer]} { return 0 }
    foreach pin [dict get $::pins $layer] {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { return 1 }
    }
    return 0
}

# Wires and vias of the signal and supply nets, by layer
set metal {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict lappend metal [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                dict lappend metal [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            dict lappend metal [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}

proc overlapping {box boxes} {
    lassign $box x1 y1 x2 y2
    lmap other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 >= $x2 || $ox2 <= $x1 || $oy1 >= $y2 || $oy2 <= $y1} continue
        set other
    }
}

# Parts of the layer's metal that lie open in the notches, pins left out
proc exposed {name notches closed} {
    if {![dict exists $::metal $name] || ![llength $notches]} { return {} }
    set reach 0
    foreach notch $notches {
        lassign $notch x1 y1 x2 y2
        set depth [expr {min($x2 - [$::die xMin], [$::die xMax] - $x1, $y2 - [$::die yMin], [$::die yMax] - $y1)}]
        set reach [expr {max($reach, $depth)}]
    }
    set pins [expr {[dict exists $::pins $name] ? [dict get $::pins $name] : {}}]
    set parts {}
    foreach box [dict get $::metal $name] {
        lassign $box x1 y1 x2 y2
        if {$x1 >= [$::die xMin] + $reach && $x2 <= [$::die xMax] - $reach && $y1 >= [$::die yMin] + $reach && \
            $y2 <= [$::die yMax] - $reach} continue
        if {![llength [overlapping $box $notches]]} continue
        set hidden [lmap other [concat [overlapping $box $closed] [overlapping $box $pins]] {
            lassign $other ox1 oy1 ox2 oy2
            list [expr {max($ox1, $x1)}] [expr {max($oy1, $y1)}] [expr {min($ox2, $x2)}] [expr {min($oy2, $y2)}]
        }]
        foreach part [slabs $box $hidden] {
            lassign $part px1 py1 px2 py2
            if {$px2 > $px1 && $py2 > $py1} { lappend parts $part }
        }
    }
    lsort -unique $parts
}

# Obstructions
# Every routing layer up to the block's top signal layer is closed over the whole die, less a notch around each
# pin. The router takes an obstruction for one wide shape, so the notch is as wide as the layer's spacing to wide
# metal. With the plain spacing, the wires of a trial top broke the rule at several pins. Above that layer only the
# supply straps that are not pins are obstructed.
# Metal that reaches into a notch is obstructed there, the pin's own wire beyond its pin shape too: a via of a
# neighbouring net stood in the notches of the west pins, where the top would not have seen it.
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set obstructions {}
set opened {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_level} {
        set spacing [$layer getSpacing]
        if {[$layer hasV55SpacingRules]} { set spacing [expr {max($spacing, [$layer findV55Spacing [$die dx] 0])}] }
        set notches {}
        if {[dict exists $pins $name]} {
            foreach pin [dict get $pins $name] {
                lassign $pin x1 y1 x2 y2
                lappend notches [list [expr {max($x1 - $spacing, [$die xMin])}] [expr {max($y1 - $spacing, [$die yMin])}] \
                    [expr {min($x2 + $spacing, [$die xMax])}] [expr {min($y2 + $spacing, [$die yMax])}]]
            }
        }
        set closed [cover $notches]
        set parts [exposed $name $notches $closed]
        dict set obstructions $name [concat $closed $parts]
        dict set opened $name [llength $parts]
        continue
    }
    foreach net [[block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $name} continue
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {![inside_pin $name $box]} { dict lappend obstructions $name $box }
            }
        }
    }
}

set lef [open $::env(VIEWS_DIR)/$design.lef w]
puts $lef "# Abstract of $design, written by flow/views_lef.tcl from the final layout"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"

# No SYMMETRY, so the block is placed in R0 only. The integration notes give the pin sides, the clock corner and the
# supply straps for R0, and a mirrored copy would move the straps and put the pins off the top's tracks.

foreach name [lsort [lmap bterm [[block] getBTerms] { $bterm getName }]] {
    set bterm [[block] findBTerm $name]
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} { set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}] }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        RECT [lef_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ;"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

puts $lef "  OBS"
dict for {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects { puts $lef "      RECT [lef_rect $rect] ;" }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

dict for {layer rects} $obstructions {
    set parts [expr {[dict exists $opened $layer] ? ", [dict get $opened $layer] of them over metal in the notches" : ""}]
    puts "views: $layer obstructed by [llength $rects] rectangles$parts"
}
puts "views: $design.lef, [llength [[block] getBTerms]] pins, [lef_number [$die dx]] x [lef_number [$die dy]] um"
