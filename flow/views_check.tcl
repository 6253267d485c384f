# Hand-off views read back in a fresh session and held to the final layout

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    puts "views: FAIL $message"
    incr ::failures
}

# Timing models first, into an empty session
foreach corner {ss ff} {
    read_liberty $views/tmu_$corner.lib
    set model($corner) [get_lib_cells tmu_$corner/tmu]
}

# Routed layout to compare with
source flow/setup.tcl
read_lefs
read_lef $views/tmu.lef
read_def $build/final.def
set die [[block] getDieArea]
set master [[ord::get_db] findMaster tmu]
set x0 [$die xMin]
set y0 [$die yMin]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc encloses {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Outline, and R0 as the only orientation
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "LEF size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
}
if {[$master getSymmetryX] || [$master getSymmetryY] || [$master getSymmetryR90]} { fail "LEF allows orientations other than R0" }

# Pins: names, directions, uses, layers and shapes as the layout has them
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend pins [[$box getTechLayer] getName] [box_of $box]
            lappend shapes([$mterm getName]) [list [[$box getTechLayer] getName] {*}[box_of $box]]
        }
    }
}
set signal_pins 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "LEF has no pin $name"
        continue
    }
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND}} {
        incr signal_pins
        set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    }
    if {[$mterm getSigType] ne $use} { fail "pin $name: LEF use [$mterm getSigType], layout $use" }
    if {[$mterm getIoType] ne [$bterm getIoType]} { fail "pin $name: LEF [$mterm getIoType], layout [$bterm getIoType]" }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x1 y1 x2 y2
            lappend layout_shapes [list [[$box getTechLayer] getName] [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
        }
    }
    if {[lsort $layout_shapes] ne [lsort $shapes($name)]} { fail "pin $name: LEF shapes differ from the layout's" }
}
set lef_pins [llength [$master getMTerms]]
set layout_pins [llength [[block] getBTerms]]
if {$lef_pins != $layout_pins} { fail "LEF has $lef_pins pins, the layout $layout_pins" }

# Ports of the netlist view, bit by bit
set file [open $views/tmu.v]
set netlist [read $file]
close $file
set netlist_ports 0
foreach {- width} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*\S+;} $netlist] {
    if {[regexp {\[(\d+):(\d+)\]} $width -> high low]} {
        incr netlist_ports [expr {abs($high - $low) + 1}]
    } else {
        incr netlist_ports
    }
}
if {$netlist_ports != $signal_pins} { fail "netlist has $netlist_ports ports, the LEF $signal_pins signal pins" }

# Obstructions: signal layers closed but for the pins, supply straps above
set obstructions {}
foreach box [$master getObstructions] { dict lappend obstructions [[$box getTechLayer] getName] [box_of $box] }
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set die_area [expr {double([$die dx]) * [$die dy]}]
set outline_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set area 0.0
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    if {$area < 0.99 * $die_area || $area > $die_area} {
        fail [format "%s obstruction covers %.2f%% of the die" $name [expr {100 * $area / $die_area}]]
    }
    if {[dict exists $pins $name]} {
        foreach pin [dict get $pins $name] {
            foreach rect $rects {
                if {[overlaps $pin $rect]} { fail "$name obstruction overlaps a pin at $pin" }
            }
        }
    }
}
set straps 0
foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            if {[$layer getRoutingLevel] <= $top_level} continue
            set name [$layer getName]
            lassign [box_of $sbox] x1 y1 x2 y2
            set shape [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
            set covered 0
            foreach kind {obstructions pins} {
                if {![dict exists [set $kind] $name]} continue
                foreach rect [dict get [set $kind] $name] {
                    if {[encloses $rect $shape]} { set covered 1 }
                }
            }
            if {$covered} {
                incr straps
            } else {
                fail "[$net getName] strap on $name at $shape is neither pin nor obstruction"
            }
        }
    }
}
puts "views: tmu.lef [microns [$master getWidth]] x [microns [$master getHeight]] um, $lef_pins pins ($signal_pins signal),\
    [llength [$master getObstructions]] obstructions, $straps supply straps above $::env(MAX_ROUTING_LAYER) covered"

# A port may go without an arc only where the netlist leaves it unread or ties it, through buffers, to a constant
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tied {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match TIE* $cell]} { return 1 }
        if {![string match BUF* $cell]} { return 0 }
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return 0
}

proc unread {net} { expr {[llength [$net getITerms]] == 0} }

# First entry of each clock-to-output and clock latency table, by pin, from the model's text
proc tables {file} {
    set channel [open $file]
    set pin ""
    set kind ""
    set table ""
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set kind ""
        } elseif {[regexp {timing_type : (rising_edge|max_clock_tree_path);} $line -> kind]} {
        } elseif {[regexp {sdf_cond} $line]} {
            set kind ""
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
            set table $kind
        } elseif {$table ne "" && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
            dict lappend found $pin $value
            set table ""
        }
    }
    close $channel
    return $found
}

foreach corner {ss ff} {
    set cell $model($corner)
    set arcs {}
    foreach arcset [$cell timing_arc_sets] { dict incr arcs [[$arcset to] name] }
    set bare {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL"} {
            fail "tmu_$corner.lib has no pin $name"
            continue
        }
        set direction [string toupper [get_property $port direction]]
        if {$direction ne [$bterm getIoType]} { fail "tmu_$corner.lib: $name is $direction, the layout's [$bterm getIoType]" }
        if {[dict exists $arcs $name]} continue
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && [unread $net] || [$bterm getIoType] eq "OUTPUT" && [tied $net]} {
            lappend bare $name
        } else {
            fail "tmu_$corner.lib: $name has no arc"
        }
    }
    set area [get_property $cell area]
    if {abs($area - $outline_area) > 0.01} { fail "tmu_$corner.lib: area $area um2, the outline's $outline_area" }
    set latest($corner) [tables $views/tmu_$corner.lib]
    puts "views: tmu_$corner.lib read, [llength [$cell timing_arc_sets]] arcs, none on [llength $bare] unread or tied pins"
}

# The fast corner's clock-to-output and clock latency, table by table, must be shorter than the slow corner's
set compared 0
if {[lsort [dict keys $latest(ss)]] ne [lsort [dict keys $latest(ff)]]} { fail "tmu_ss.lib and tmu_ff.lib time different pins" }
dict for {pin slow} $latest(ss) {
    if {![dict exists $latest(ff) $pin] || [llength [dict get $latest(ff) $pin]] != [llength $slow]} {
        fail "tmu_ff.lib and tmu_ss.lib differ in the tables of $pin"
        continue
    }
    foreach fast [dict get $latest(ff) $pin] slow_value $slow {
        if {$fast >= $slow_value} { fail "$pin: fast $fast ps, slow $slow_value ps" }
        incr compared
    }
}
if {!$compared} { fail "no clock-to-output tables found" }
foreach corner {ss ff} {
    set values [concat {*}[lmap pin [dict keys $latest($corner)] {
        if {$pin in {clk pclk}} continue
        dict get $latest($corner) $pin
    }]]
    set clock [lindex [dict get $latest($corner) clk] 0]
    puts [format "views: %s clock-to-output %.1f to %.1f ps, clk latency %.1f ps" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $clock]
}

if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: LEF and timing models pass"
