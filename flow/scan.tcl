# Scan chain procedures shared by the stitch after placement and the order after the clock tree

# Scan flops of the design; spare cells stay out of every chain
proc chain_flops {} {
    lmap inst [instances_of SDFHx*_ASAP7_75t_L] { if {[string match spare_* [$inst getName]]} continue; set inst }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Register behind a data pin, through buffers and inverters
proc source_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { return $inst }
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Scan flops by clock port
proc clock_domains {flops} {
    set domain {}
    foreach inst $flops {
        dict lappend domain [clock_root [$inst findITerm CLK]] $inst
    }
    return $domain
}

# Synchronizer first stages, by the foreign clock of their source, with the one flop that takes their output
proc synchronizer_stages {flops} {
    foreach inst [concat [instances_of DFFASRHQN*] $flops] {
        set register_clock($inst) [clock_root [$inst findITerm CLK]]
    }
    set second_stage {}
    foreach inst $flops {
        set source [source_register [$inst findITerm D]]
        if {$source eq "" || $register_clock($source) eq $register_clock($inst)} continue
        set followers {}
        foreach other $flops {
            if {[source_register [$other findITerm D]] eq $inst} { lappend followers $other }
        }
        if {[llength $followers] != 1} { error "synchronizer stage [$inst getName] feeds [llength $followers] flops" }
        dict set second_stage $inst [lindex $followers 0]
    }
    return $second_stage
}

# A second stage follows its first stage at once, so that no chain ends on a first stage and its output feeds
# the second stage alone
proc join_synchronizers {chains second_stage} {
    set seconds [dict values $second_stage]
    set chains [lmap chain $chains { lmap inst $chain { if {$inst in $seconds} continue; set inst } }]
    lmap chain $chains {
        set joined {}
        foreach inst $chain {
            lappend joined $inst
            if {[dict exists $second_stage $inst]} { lappend joined [dict get $second_stage $inst] }
        }
        set joined
    }
}

# Net behind a port buffer, where the port has one
proc port_side_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    set terms [$net getITerms]
    if {[llength $terms] != 1} { return $net }
    set inst [[lindex $terms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
    set other [expr {[$bterm getIoType] eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
    if {[$other getNet] eq "NULL"} { return $net }
    return [$other getNet]
}

# Driver of a net's signal, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} { return "NULL" }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return "NULL"
}

# Of the given buffers and inverters, those left without a load go, and so do the ones behind them that are then
# left without a load
proc remove_unloaded_buffers {candidates} {
    set removed 0
    set names [lsort -unique [lmap inst $candidates { $inst getName }]]
    while {[llength $names]} {
        set names [lassign $names name]
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        if {$input eq "NULL"} continue
        if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
            odb::dbNet_destroy $input
        } elseif {[set driver [net_driver $input]] ne "NULL"} {
            lappend names [$driver getName]
        }
    }
    return $removed
}

# Stitch the chains, each from its scan_in to its scan_out port, and record them. Returns the buffers and
# inverters that drove a scan input before, for remove_unloaded_buffers.
proc stitch_chains {chains second_stage record_file header} {
    set former {}
    set record [open $record_file w]
    puts $record "# $header: chain, position, flop, SI source (QN of the previous flop, or D of a second stage,\
        which holds the previous flop's value)"
    set index 0
    foreach chain $chains {
        set previous ""
        set position 0
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {$previous eq ""} {
                set port [[block] findBTerm "scan_in\[$index\]"]
                set net [port_side_net $port]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create [block] "scan_in\[$index\]"]
                    $port connect $net
                }
                set source scan_in
            } elseif {[dict exists $second_stage $previous] && [dict get $second_stage $previous] eq $inst} {
                set net [[$inst findITerm D] getNet]
                set source D
            } else {
                set net [[$previous findITerm QN] getNet]
                set source QN
            }
            set driver [net_driver [$si getNet]]
            if {$driver ne "NULL"} { lappend former $driver }
            $si disconnect
            $si connect $net
            puts $record "$index $position [$inst getName] $source"
            set previous $inst
            incr position
        }

        # The last flop drives the port, or the port's buffer, where it has one
        set port [[block] findBTerm "scan_out\[$index\]"]
        set tail [[$previous findITerm QN] getNet]
        set old [$port getNet]
        if {$old ne "NULL" && [port_side_net $port] ne $old} {
            set buffer_input [[[lindex [$old getITerms] 0] getInst] findITerm A]
            $buffer_input disconnect
            $buffer_input connect $tail
        } else {
            $port disconnect
            $port connect $tail

            # The tie cell that held the port low before the chains
            if {$old ne "NULL" && ![llength [$old getBTerms]]} {
                set terms [$old getITerms]
                if {![llength $terms]} {
                    odb::dbNet_destroy $old
                } elseif {[llength $terms] == 1 && [regexp {^TIE} [[[[lindex $terms 0] getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [[lindex $terms 0] getInst]
                    odb::dbNet_destroy $old
                }
            }
        }
        incr index
    }
    close $record
    return $former
}
