# Floorplan and scan check of a placed database and the flow's settings

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc um {dbu} { expr {$dbu / $::scale} }

proc verdict {item ok text} {
    if {!$ok} { incr ::misses }
    puts [format "%-6s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
}

proc sources_through_buffers {iterm} { source_of_net [$iterm getNet] }

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate; break } }
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc source_of_net {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { return [list flop $inst] }
        set inputs {}
        foreach term [$inst getITerms] { if {[$term isInputSignal]} { lappend inputs $term } }
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {$aspect >= 1.3 && $aspect <= 1.6}] \
    [format "core %.2f x %.2f um, aspect %.3f (1.3 to 1.6, wider than tall)" $core_width $core_height $aspect]

# Utilization
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $::env(SRAM_MACRO)} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target $::env(CORE_UTILIZATION)
verdict utilization [expr {$utilization >= $target - 2 && $utilization <= $target + 6}] \
    [format "%.1f%% of the core after placement (start %s%%, at most 6 points added by the flow)" $utilization $target]

# SRAM row
set core_top [$core yMax]
set srams [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] $inst }]]
set orientations [lmap entry $srams { [lindex $entry 1] getOrient }]
set flush 1
foreach entry $srams { if {[[[lindex $entry 1] getBBox] yMax] != $core_top} { set flush 0 } }
set facing 1
set channel_ok 1
for {set pair 0} {$pair < [llength $srams] / 2} {incr pair} {
    set west [lindex $srams [expr {2 * $pair}] 1]
    set east [lindex $srams [expr {2 * $pair + 1}] 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { set facing 0 }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $::env(SRAM_CHANNEL)) > 0.001} { set channel_ok 0 }
}
verdict sram-count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
verdict sram-orientation $facing "pairs face each other (west MY, east R0): $orientations"
verdict sram-channel $channel_ok "pin channel of $::env(SRAM_CHANNEL) um in each pair"
verdict sram-flush $flush "every SRAM ends at the core's north edge"
set row_west [[[lindex $srams 0 1] getBBox] xMin]
set row_east [[[lindex $srams end 1] getBBox] xMax]
set row_south [tcl::mathfunc::min {*}[lmap entry $srams { [[lindex $entry 1] getBBox] yMin }]]
verdict sram-east [expr {$row_east < [$core xMax] && $row_west > [$core xMin]}] \
    [format "row from x %.2f to %.2f um, east part of the north edge" [um $row_west] [um $row_east]]

# Keep-outs
set halo [expr {round($::env(SRAM_HALO) * $scale)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $row_west - $halo && [$box xMin] < $row_east + $halo && [$box yMax] > $row_south - $halo} {
        lappend intruders [$inst getName]
    }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within the SRAM row and its halo of $::env(SRAM_HALO) um [lrange $intruders 0 4]"
set placed [expr {[llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} { set inst } else continue }]] \
    == [llength [$block getInsts]]}]
verdict placed $placed "every instance placed"

# Pins by edge
set die_width [$die xMax]
set die_height [$die yMax]
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 7} { lappend high $name }
            set edge [expr {$x <= [$core xMin] ? "west" : $x >= [$core xMax] ? "east" : $y <= [$core yMin] ? "south" : "north"}]
            set ok 1
            switch -glob -- $name {
                req_* { set ok [expr {$edge eq "west" && $y < $die_height / 2}] }
                res_* { set ok [expr {$edge eq "west" && $y > $die_height / 2}] }
                gnt_* - fill_* { set ok [expr {$edge eq "north" && $x >= $row_west && $x <= $row_east}] }
                tap_* { set ok [expr {$edge eq "north" && $x > $row_east}] }
                apb_* - pclk - presetn - irq_* { set ok [expr {$edge eq "south" && $x < $die_width / 3}] }
                clk { set ok [expr {$edge eq "south" && $x > $die_width - 6 * $scale}] }
                rst_n - scan_* { set ok [expr {$edge eq "south"}] }
                default { set ok 0 }
            }
            if {!$ok} { lappend wrong "$name ($edge)" }
        }
    }
}
verdict pin-sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 5]"

# Routing layers
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict incr supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
    }
}
set max_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict signal-layers [expr {$max_layer <= 7 && [llength $high] == 0}] \
    "signals up to $::env(MAX_ROUTING_LAYER), [llength $high] pins above M7"
verdict supply-layers [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] \
    && [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] \
    "straps on [lsort [dict keys $supply_layers]], supply pins on [lsort -unique $supply_pins]"

# Scan
# Spare flops stay off the chains, with their scan pins held low by a tie cell.
set flops {}
set spares {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        if {[string match spare_* [$inst getName]]} { lappend spares $inst } else { lappend flops $inst }
    }
    if {[regexp {^DFFH} $name]} { lappend plain [$inst getName] }
}
verdict scan-flops [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain flops"
proc held_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return [string match TIELO* [[[$candidate getInst] getMaster] getName]] }
    }
    return 0
}
set loose {}
foreach inst $spares {
    if {![held_low [$inst findITerm SI]] || ![held_low [$inst findITerm SE]]} { lappend loose [$inst getName] }
}
verdict scan-spares [expr {[llength $loose] == 0}] \
    "[llength $spares] spare flops off the chains, [llength $loose] without SI and SE tied low [lrange $loose 0 4]"
set next {}
set first {}
set enable_ok 1
foreach inst $flops {
    lassign [sources_through_buffers [$inst findITerm SI]] kind source
    if {$kind eq "port"} { dict set first $source $inst }
    if {$kind eq "flop"} { dict set next $source $inst }
    lassign [sources_through_buffers [$inst findITerm SE]] kind source
    if {$kind ne "port" || $source ne "scan_en"} { set enable_ok 0 }
}
verdict scan-enable $enable_ok "every SE pin on scan_en through buffers"
set lengths {}
set first_stage_ends {}
set wrong_clock {}
set chained 0
set ends_ok 1
for {set chain 0} {$chain < 17} {incr chain} {
    set port "scan_in\[$chain\]"
    if {![dict exists $first $port]} { lappend lengths 0; continue }
    set inst [dict get $first $port]
    set length 0
    while 1 {
        incr length
        if {![dict exists $next $inst]} break
        set inst [dict get $next $inst]
    }
    lassign [source_of_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last
    if {$last ne $inst} { set ends_ok 0 }
    set clock [expr {$chain < 16 ? "clk" : "pclk"}]
    lassign [sources_through_buffers [$inst findITerm D]] kind source
    if {$kind eq "flop" && [clock_root [$source findITerm CLK]] ne $clock} { lappend first_stage_ends $chain }
    set walk [dict get $first $port]
    while 1 {
        if {[clock_root [$walk findITerm CLK]] ne $clock} { lappend wrong_clock $chain; break }
        if {![dict exists $next $walk]} break
        set walk [dict get $next $walk]
    }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 15]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan-chains [expr {$chained == [llength $flops] && $ends_ok}] \
    "$chained of [llength $flops] flops on 17 chains from scan_in to scan_out: $lengths"
verdict scan-clocks [expr {[llength $wrong_clock] == 0}] "chains 0-15 on clk, 16 on pclk; off: $wrong_clock"
verdict scan-ends [expr {[llength $first_stage_ends] == 0}] "chains ending on a synchronizer's first stage: $first_stage_ends"
verdict scan-balance [expr {$spread <= 2}] "clk chains differ by $spread flops at most"

# Supply pins of every cell on a net; the grid check sees only the straps
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply-pins [expr {[llength $unconnected] == 0}] \
    "[llength $unconnected] cell supply pins on no net [lrange $unconnected 0 4]"

if {$misses} {
    puts "check-floorplan: $misses misses"
    exit 1
}
puts "check-floorplan: all pass"
