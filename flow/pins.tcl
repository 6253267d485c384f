# Pins by edge, from the data flow

proc ports_named {args} {
    set found {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
        }
    }
    return $found
}

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set middle [expr {$die_height / 2}]

# West: results in the upper half, requests in the lower
set_io_pin_constraint -region left:[expr {$middle + 2}]-[expr {$die_height - 4}] -pin_names [ports_named res_*]
set_io_pin_constraint -region left:4-[expr {$middle - 2}] -pin_names [ports_named req_*]

# North: grant and fill over the SRAM row, taps at the east end beyond it
set_io_pin_constraint -region top:[expr {$row_west}]-[expr {$row_east}] -pin_names [ports_named gnt_* fill_*]
set_io_pin_constraint -region top:[expr {$row_east + 1}]-[expr {$die_width - 4}] -pin_names [ports_named tap_*]

# South: APB, its reset and interrupt at the west end, scan and the core reset in the middle, clk at the east corner
set south_third [expr {$die_width / 3}]
set_io_pin_constraint -region bottom:4-$south_third \
    -pin_names [concat [ports_named apb_* irq_* pclk presetn] [list {scan_in[16]} {scan_out[16]}]]
set core_scan {}
for {set chain 0} {$chain < 16} {incr chain} { lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set_io_pin_constraint -region bottom:$south_third-[expr {$die_width - 12}] \
    -pin_names [concat [ports_named rst_n scan_en] $core_scan]
set_io_pin_constraint -region bottom:[expr {$die_width - 6}]-[expr {$die_width - 2}] -pin_names clk

if {$::env(PIN_LIST) eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
} else {
    # Pins of an earlier layout, shape for shape
    # A drop-in replacement keeps every pin where the released layout has it.
    set channel [open $::env(PIN_LIST)]
    set placed 0
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer left bottom right top
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { error "$::env(PIN_LIST): no port $name" }
        if {$left != [$die xMin] && $bottom != [$die yMin] && $right != [$die xMax] && $top != [$die yMax]} {
            error "$::env(PIN_LIST): $name lies on no edge of the die"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
        $pin setPlacementStatus PLACED
        incr placed
    }
    close $channel
    foreach bterm [[block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] != 1} { error "port [$bterm getName] has [llength [$bterm getBPins]] pins" }
    }
    puts "pins: $placed placed from $::env(PIN_LIST)"
}
