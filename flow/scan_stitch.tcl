# Scan chains by location

source flow/scan.tcl

set scan_flops [chain_flops]
set domain [clock_domains $scan_flops]
set second_stage [synchronizer_stages $scan_flops]

# Columns of equal count
# Each chain runs north up the west half of its column of flops and back south down the east half, so that both
# ends lie near the scan pins on the south edge.
proc order_chains {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre [$inst getBBox]] }]]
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

set core_chains [join_synchronizers [order_chains [dict get $domain clk] $::env(SCAN_CHAINS_CLK)] $second_stage]
set apb_chains [join_synchronizers [order_chains [dict get $domain pclk] $::env(SCAN_CHAINS_PCLK)] $second_stage]
set chains [concat $core_chains $apb_chains]
set unchained [expr {[llength $scan_flops] - [llength [concat {*}$chains]]}]
if {$unchained} { error "$unchained scan flops are on neither clock" }

stitch_chains $chains $second_stage $build/scan_chains.txt "scan chains after placement"
puts "scan chains: [lmap chain $chains { llength $chain }]"
