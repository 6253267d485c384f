# A small top that places the abstract and routes to its pins

source flow/setup.tcl
set views $::env(VIEWS_DIR)
set trial $views/trial
file mkdir $trial
read_lefs
read_lef $views/tmu.lef
set master [[ord::get_db] findMaster tmu]
set width [$master getWidth]
set height [$master getHeight]

# Pins by edge and layer
set rows {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } else {
        set edge north
    }
    set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend rows "$edge [[$box getTechLayer] getName]" [list $along [$mterm getName] [$mterm getIoType]]
}

# Bit ranges of the buses
set buses {}
foreach mterm [$master getMTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} { dict lappend buses $bus $bit }
}

# Both ends and three neighbouring pins from the middle of each row, each behind a buffer of the top
set ports {}
set declarations {}
set cells {}
set connections {}
set nets {}
set places {}
set margin 20000
set reach 4000
foreach {row members} $rows {
    set edge [lindex $row 0]
    set members [lsort -integer -index 0 $members]
    set middle [expr {[llength $members] / 2}]
    foreach place [lsort -integer -unique [list 0 [expr {$middle - 1}] $middle [expr {$middle + 1}] [expr {[llength $members] - 1}]]] {
        if {$place < 0} continue
        set member [lindex $members $place]
        lassign $member along pin direction
        set index [llength $nets]
        set port port_$index
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
            set net ${bus}_bits\[$bit\]
            if {![dict exists $connections $bus]} {
                set bits [dict get $buses $bus]
                lappend declarations "wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] ${bus}_bits;"
                dict set connections $bus ${bus}_bits
            }
        } else {
            set net net_$index
            lappend declarations "wire $net;"
            dict set connections $pin $net
        }
        lappend ports $port
        lappend nets $net
        if {$direction eq "INPUT"} {
            lappend declarations "input $port;"
            lappend cells "BUFx2_ASAP7_75t_L buffer_$index (.A($port), .Y($net));"
        } else {
            lappend declarations "output $port;"
            lappend cells "BUFx2_ASAP7_75t_L buffer_$index (.A($net), .Y($port));"
        }
        set along [expr {$along + $margin}]
        switch $edge {
            west { lappend places buffer_$index [expr {$margin - $reach}] $along }
            east { lappend places buffer_$index [expr {$margin + $width + $reach}] $along }
            south { lappend places buffer_$index $along [expr {$margin - $reach}] }
            north { lappend places buffer_$index $along [expr {$margin + $height + $reach}] }
        }
    }
}
set file [open $trial/trial.v w]
puts $file "module trial ([join $ports {, }]);"
foreach line [concat $declarations $cells] { puts $file "  $line" }
puts $file "  tmu block ([join [lmap {pin net} $connections { string cat . $pin ( $net ) }] {, }]);"
puts $file "endmodule"
close $file

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $views/tmu_ss.lib
read_verilog $trial/trial.v
link_design trial

# Floorplan with the block in the middle
set die_width [microns [expr {$width + 2 * $margin}]]
set die_height [microns [expr {$height + 2 * $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name block -location [list [microns $margin] [microns $margin]] -orientation R0
foreach {cell x y} $places {
    place_inst -name $cell -location [list [microns $x] [microns $y]] -status PLACED
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $trial/drc.rpt

set file [open $trial/drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set unrouted [lmap net $nets { if {[[[block] findNet $net] getWire] ne "NULL"} continue; set net }]
if {$markers || [llength $unrouted]} {
    puts "views: FAIL trial top has $markers routing faults, unrouted nets: $unrouted"
    exit 1
}
puts "views: trial top routes to [llength $nets] pins on [dict size $rows] rows of pins with no routing fault"
