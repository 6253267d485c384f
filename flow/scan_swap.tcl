# Scan flops in place of the plain ones
# Each DFFHQNx1-3 becomes the SDFHx of its drive under its own name, with SE on scan_en. SI stays open until the
# chains are stitched by location.

# The port drives one buffer, which the enable's tree hangs from, since the port buffering of the placement skips
# an input that the function mode holds constant
set port_net [[[block] findBTerm scan_en] getNet]
set scan_enable [odb::dbNet_create [block] scan_enable]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $scan_enable
}
set port_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_enable_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $scan_enable

set swapped 0
foreach inst [instances_of DFFHQNx*_ASAP7_75t_L] {
    regexp {DFFHQNx([0-9]+)_} [[$inst getMaster] getName] -> drive
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"
