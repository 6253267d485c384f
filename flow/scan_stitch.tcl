# Scan chains by location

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

set scan_flops [instances_of SDFHx*_ASAP7_75t_L]
set domain {}
foreach inst $scan_flops {
    dict lappend domain [clock_root [$inst findITerm CLK]] $inst
}
foreach inst [instances_of DFFASRHQN*] { set register_clock($inst) [clock_root [$inst findITerm CLK]] }
foreach inst $scan_flops { set register_clock($inst) [clock_root [$inst findITerm CLK]] }

# Synchronizer first stages, by the foreign clock of their source, with the one flop that takes their output
set second_stage {}
foreach inst $scan_flops {
    set source [source_register [$inst findITerm D]]
    if {$source eq "" || $register_clock($source) eq $register_clock($inst)} continue
    set followers {}
    foreach other $scan_flops {
        if {[source_register [$other findITerm D]] eq $inst} { lappend followers $other }
    }
    if {[llength $followers] != 1} { error "synchronizer stage [$inst getName] feeds [llength $followers] flops" }
    dict set second_stage $inst [lindex $followers 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Columns of equal count
# Each chain runs north up the west half of its column of flops and back south down the east half, so that both
# ends lie near the scan pins on the south edge.
proc order_chains {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set chains {}
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column [lrange $by_x $first $last]
        set half [expr {[llength $column] / 2}]
        set west [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        lappend chains [lmap entry [concat $west $east] { lindex $entry 0 }]
    }
    return $chains
}

# A second stage follows its first stage at once, so that no chain ends on a first stage and its output feeds
# the second stage alone
proc join_synchronizers {chains} {
    global second_stage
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

set core_chains [join_synchronizers [order_chains [dict get $domain clk] $::env(SCAN_CHAINS_CLK)]]
set apb_chains [join_synchronizers [order_chains [dict get $domain pclk] $::env(SCAN_CHAINS_PCLK)]]
set chains [concat $core_chains $apb_chains]
set unchained [expr {[llength $scan_flops] - [llength [concat {*}$chains]]}]
if {$unchained} { error "$unchained scan flops are on neither clock" }

# Stitch
set record [open $build/scan_chains.txt w]
puts $record "# scan chains after placement: chain, position, flop, SI source (QN of the previous flop, or D of\
    a second stage, which holds the previous flop's value)"
set index 0
foreach chain $chains {
    set previous ""
    set position 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {$previous eq ""} {
            set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "scan_in\[$index\]"]
                [[block] findBTerm "scan_in\[$index\]"] connect $net
            }
            set source scan_in
        } elseif {[dict exists $second_stage $previous] && [dict get $second_stage $previous] eq $inst} {
            set net [[$inst findITerm D] getNet]
            set source D
        } else {
            set net [[$previous findITerm QN] getNet]
            set source QN
        }
        $si connect $net
        puts $record "$index $position [$inst getName] $source"
        set previous $inst
        incr position
    }
    set port [[block] findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect [[$previous findITerm QN] getNet]
    if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
        foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tie
    }
    incr index
}
close $record
puts "scan chains: [lmap chain $chains { llength $chain }]"
