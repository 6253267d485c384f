# Scan enable branch of the pclk registers
# Their enable paths start from a budget against the core clock and end at the crossings' bound of one core
# period, so the depth of the enable's tree counts fully against them. They hang from a buffer of their own,
# which the port's buffer drives directly, and repair builds their part of the tree apart from the core's.

set pclk_flops [dict get [clock_domains [chain_flops]] pclk]
set trunk [[[[block] findInst scan_enable_port_buffer] findITerm Y] getNet]
set branch [odb::dbNet_create [block] scan_enable_pclk]
set branch_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_enable_pclk_buffer]
[$branch_buffer findITerm A] connect $trunk
[$branch_buffer findITerm Y] connect $branch

set x_sum 0
set y_sum 0
foreach inst $pclk_flops {
    set enable [$inst findITerm SE]
    if {[[$enable getNet] getName] ne [$trunk getName]} { error "[$inst getName]/SE is on [[$enable getNet] getName], not on the scan enable's trunk [$trunk getName]" }
    $enable disconnect
    $enable connect $branch
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
}

# The buffer starts at the middle of its registers, and legalization finds it a site.
set count [llength $pclk_flops]
$branch_buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
$branch_buffer setPlacementStatus PLACED
puts "scan enable: $count pclk registers on their own branch"
