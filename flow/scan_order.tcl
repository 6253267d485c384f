# Scan chains in clock order, stitched again once the tree is built
# The stitch after placement follows location alone, and a chain's next flop is then often on another branch of
# the clock tree than the one before it. The timer derates the clock path that two flops do not share, early for
# the launch and late for the capture, so such a shift costs hold buffers on the scan input even where both
# flops are clocked alike. Here each chain keeps the flops of one clock net together, and goes from net to net in
# the order of the tree, so that most shifts share the clock path down to the leaf and the others part as low in
# the tree as the place allows.

source flow/scan.tcl

set scan_flops [chain_flops]
set domain [clock_domains $scan_flops]
set second_stage [synchronizer_stages $scan_flops]

# Flops by the net on their clock pin, each as flop, x, y
proc clock_groups {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[centre [$inst getBBox]]]
    }
    return $groups
}

proc member_mean {members index} {
    expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member $index }]] / double([llength $members])}
}

# Clock tree cells from the root down to the driver of a net, each with the y of its centre
proc tree_path {net} {
    set path {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set path [linsert $path 0 [list [$driver getName] [lindex [centre [$driver getBBox]] 1]]]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

# Two groups by their clock paths: at the first cell where the paths part, the one lower on the die comes first
proc tree_order {first second} {
    foreach one [lindex $first 3] other [lindex $second 3] {
        if {$one eq "" || $other eq ""} break
        if {[lindex $one 0] ne [lindex $other 0]} {
            return [expr {[lindex $one 1] < [lindex $other 1] ? -1 : [lindex $one 1] > [lindex $other 1]}]
        }
    }
    expr {[lindex $first 2] < [lindex $second 2] ? -1 : [lindex $first 2] > [lindex $second 2]}
}

# Columns of equal count, cut from the groups in order of their centres, so that a group is split only where
# a column ends. Each chain runs north through the groups in the west half of its column and back south through
# those in the east half, so that both ends lie near the scan pins on the south edge. The groups of a half go in
# the order of the tree, and the flops of a group by place, since they share the clock net and differ in arrival
# only by its wire.
proc order_chains_by_clock {flops count} {
    set groups [lsort -real -index 1 [lmap {net members} [clock_groups $flops] {
        list $net [member_mean $members 1] $members
    }]]
    set sequence {}
    foreach group $groups {
        lassign $group net - members
        foreach member [lsort -integer -index 1 $members] { lappend sequence [list $net {*}$member] }
    }
    set chains {}
    set total [llength $sequence]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column {}
        foreach entry [lrange $sequence $first $last] {
            dict lappend column [lindex $entry 0] [lrange $entry 1 end]
        }
        set parts [lsort -real -index 1 [lmap {net members} $column {
            list $members [member_mean $members 1] [member_mean $members 2] [tree_path [[block] findNet $net]]
        }]]

        set half [expr {($last - $first + 1) / 2}]
        set west {}
        set east {}
        set counted 0
        foreach part $parts {
            if {$counted < $half} { lappend west $part } else { lappend east $part }
            incr counted [llength [lindex $part 0]]
        }

        set order {}
        foreach part [lsort -command tree_order -increasing $west] {
            foreach member [lsort -integer -increasing -index 2 [lindex $part 0]] { lappend order [lindex $member 0] }
        }
        foreach part [lsort -command tree_order -decreasing $east] {
            foreach member [lsort -integer -decreasing -index 2 [lindex $part 0]] { lappend order [lindex $member 0] }
        }
        lappend chains $order
    }
    return $chains
}

set core_chains [join_synchronizers [order_chains_by_clock [dict get $domain clk] $::env(SCAN_CHAINS_CLK)] \
    $second_stage]
set apb_chains [join_synchronizers [order_chains_by_clock [dict get $domain pclk] $::env(SCAN_CHAINS_PCLK)] \
    $second_stage]
set chains [concat $core_chains $apb_chains]
set unchained [expr {[llength $scan_flops] - [llength [concat {*}$chains]]}]
if {$unchained} { error "$unchained scan flops are on neither clock" }

set former [stitch_chains $chains $second_stage $build/scan_chains.txt "scan chains after the clock tree"]
puts "scan chains: [lmap chain $chains { llength $chain }], [remove_unloaded_buffers $former] buffers removed"
