# Clock tree of tmu

source flow/setup.tcl
read_db $build/place.odb
read_libraries
read_constraints
set_wire_values
set_layers
source flow/report.tcl

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well before the registers around them and
# costs hold buffers on every SRAM input. We take the SRAMs off the clock while the tree is built and hang each
# one on the register tree afterwards. Where each SRAM has a clock gate of its own, the gate comes off the clock
# instead and stays in front of the SRAM.
set sram_clocks {}
foreach inst [instances_of $::env(SRAM_MACRO)] {
    set pin [$inst findITerm clk]
    $inst setDoNotTouch 0
    if {$::env(SRAM_CLOCK_GATES)} {
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "[$inst getName]/clk is not driven by a clock gate"
        }
        lappend sram_clocks $inst $gate
        [$gate findITerm CLK] disconnect
    } else {
        lappend sram_clocks $inst ""
        $pin disconnect
    }
}

# Tree
# The kit's clock wire estimate is taken from M2 to M7 alike. The tree's upper levels go on M5 to M7, so the
# builder prices them as M5, and it builds from the strong buffers alone.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(LAYOUT_DONT_USE)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)

# Delay at the root
# The port budgets count from the mean clock arrival, so a layout that must arrive when an earlier one did gets a
# buffer between the clock pin and the tree's root. It delays every sink alike.
if {$::env(CLOCK_ROOT_DELAY) ne ""} {
    set port_net [[[block] findBTerm clk] getNet]
    set root_net [odb::dbNet_create [block] clk_root_delay]
    $root_net setSigType CLOCK
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $::env(CLOCK_ROOT_DELAY)] clk_root_delay_buffer]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set root [$iterm getInst]
        $iterm disconnect
        $iterm connect $root_net
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $root_net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    puts "clock root: [$delay getName] ($::env(CLOCK_ROOT_DELAY)) ahead of [$root getName]"
}

# Leaf buffers of the ungated register tree
proc register_leaf_buffers {port} {
    set leaves {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^SDF} $master]} {
                incr flops
            }
        }
        if {!$flops} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
        }
    }
    return $leaves
}

# SRAM clock buffers
# Each SRAM's clock pin lies at the top of its pin channel, where no row reaches, so a buffer at the channel's
# mouth drives it over some 45 um of wire. The buffer hangs on the register tree, on the feed of the nearest leaf
# buffer, or a level higher while the SRAM would be clocked later than the registers' mean less a margin. An SRAM
# clocked a little early needs fewer hold buffers on its inputs, and its read paths have time to spare. A gated
# SRAM's gate stands beside the buffer and feeds it, and the gate hangs on the tree, so that the aim counts the
# gate's delay too.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffers of the ungated register tree
proc tree_drivers {port} {
    set found {}
    set queue [list [[[block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} continue
            lappend found $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

# With SRAM_CLOCK_AIM = banks, each SRAM is aimed at the earliest fast-corner clock of the registers that drive its
# inputs, which sit behind gates of their own and set the hold of its inputs, rather than at the ungated
# registers' slow-corner mean.
proc early {pin} { get_property [get_pins $pin] arrival_min_rise }

# Registers behind a net, through buffers and inverters
proc input_registers_of_net {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [[$source findITerm A] getNet]
            } elseif {[regexp {^SDF} $master]} {
                lappend found $source
            }
        }
    }
    return $found
}

proc input_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
        set queue [list [$iterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [[$source getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend queue [[$source findITerm A] getNet]
                } elseif {[regexp {^SDF} $master]} {
                    lappend found [$source getName]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set leaves [register_leaf_buffers clk]
set arrivals {}
foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend arrivals [arrival [[$iterm getInst] getName]/CLK]
        }
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "registers of the ungated tree: mean arrival %.1f ps, SRAMs aimed at %.1f ps" $mean $target]

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach {inst gate} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [centre [$pin getBBox]] x -
    set y [expr {[[$inst getBBox] yMin] - [dbu [expr {$::env(SRAM_HALO) + 0.54}]]}]
    set nearest ""
    set distance 1e12
    foreach leaf $leaves {
        lassign [centre [$leaf getBBox]] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} { set distance $d; set nearest $leaf }
    }
    set buffer [odb::dbInst_create [block] $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create [block] sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$gate eq ""} {
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
        $pin connect $net
        set entry [$buffer findITerm A]
    } else {
        # The gate was placed at the mouth, and the buffer goes on its east side
        set box [$gate getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        set gated [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$buffer findITerm A] connect $gated
        set entry [$gate findITerm CLK]
    }
    $buffer setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set entry_pin "[[$entry getInst] getName]/[[$entry getMTerm] getName]"

    set feed [[$nearest findITerm A] getNet]
    $entry connect $feed
    estimate_parasitics -placement
    set measure arrival
    set aim $target
    if {$::env(SRAM_CLOCK_AIM) eq "banks"} {
        set measure early
        set registers [input_registers $inst]
        if {![llength $registers]} { error "[$inst getName]: no register drives its inputs" }
        set aim [expr {[tcl::mathfunc::min {*}[lmap register $registers { early $register/CLK }]] - $::env(SRAM_CLOCK_LEAD)}]
        puts [format "%s: %d input registers, earliest at the fast corner %.1f ps, aimed at %.1f ps" [$inst getName] \
            [llength $registers] [expr {$aim + $::env(SRAM_CLOCK_LEAD)}] $aim]
    } elseif {$::env(SRAM_CLOCK_AIM) ne ""} {
        error "SRAM_CLOCK_AIM: unknown aim $::env(SRAM_CLOCK_AIM)"
    }
    set delta [expr {[$measure [$inst getName]/clk] - [$measure $entry_pin]}]

    # Of the tree's nets driven within reach of the mouth, the one that brings the SRAM nearest its aim
    set best $feed
    set error 1e9
    foreach candidate [tree_drivers clk] {
        lassign [centre [$candidate getBBox]] cx cy
        if {abs($cx - $x) + abs($cy - $y) > [dbu $::env(SRAM_CLOCK_REACH)]} continue
        set late [expr {[$measure [$candidate getName]/Y] + $delta}]
        if {abs($late - $aim) < $error} {
            set error [expr {abs($late - $aim)}]
            set best [[$candidate findITerm Y] getNet]
        }
    }
    set feed $best
    $entry disconnect
    $entry connect $feed
    estimate_parasitics -placement
    set late [$measure [$inst getName]/clk]
    set through [$buffer getName]
    if {$gate ne ""} { set through "[$gate getName] and $through" }
    puts [format "%s: clock %.1f ps through %s on %s" [$inst getName] $late $through [$feed getName]]
    incr index
}

# Write-data registers' clock
# An SRAM holds its write data for 50 ps after its clock at every corner, and the registers that drive its write
# data are clocked with it, so every bit would take hold buffers. Delay buffers behind those registers' clock gates
# clock them later by about the SRAM's hold instead. Their paths into the SRAMs have most of a period to spare, and
# they stay within the span of the registers' arrivals, so the skew does not grow.
if {$::env(SRAM_DATA_CLOCK_DELAY) ne ""} {
    set data_registers {}
    foreach {inst gate} $sram_clocks {
        foreach iterm [$inst getITerms] {
            if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach register [input_registers_of_net [$iterm getNet]] { dict set data_registers [$register getName] $register }
        }
    }

    # Each leaf net of these registers' gated clocks must clock them alone, so that a delay there moves nothing else.
    set leaf_nets {}
    dict for {name register} $data_registers {
        set net [[$register findITerm CLK] getNet]
        dict set leaf_nets [$net getName] $net
    }
    dict for {name net} $leaf_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $data_registers [[$iterm getInst] getName]]} {
                error "clock net $name also clocks [[$iterm getInst] getName], which drives no SRAM write data"
            }
        }
    }

    set delay_master [[ord::get_db] findMaster $::env(SRAM_DATA_CLOCK_DELAY)]
    set index 0
    dict for {name net} $leaf_nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        for {set stage 0} {$stage < $::env(SRAM_DATA_CLOCK_STAGES)} {incr stage} {
            set delay [odb::dbInst_create [block] $delay_master sram_data_clock_delay_${index}_$stage]
            set delayed [odb::dbNet_create [block] sram_data_clock_${index}_$stage]
            $delayed setSigType CLOCK
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $delayed
            }
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delayed
            $delay setLocation {*}[$driver getLocation]
            $delay setPlacementStatus PLACED
            set net $delayed
        }
        incr index
    }
    estimate_parasitics -placement
    puts [format "write-data registers: %d on %d leaf nets, each behind %d %s" [dict size $data_registers] \
        [dict size $leaf_nets] $::env(SRAM_DATA_CLOCK_STAGES) $::env(SRAM_DATA_CLOCK_DELAY)]
}
global_connect
detailed_placement

# Timing with the tree
# Port budgets count from the mean clock arrival, so the constraints are read again now that the tree is whole.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Scan chains again, in clock order
source flow/scan_order.tcl
estimate_parasitics -placement
report_stage cts_built

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement

# Scan enable against the built tree
# The enable's budget counts from the core clock's mean arrival, which placement took as zero, so its paths into
# the pclk registers lose the tree's insertion delay here. Function is repaired after it.
if {$::env(CTS_SHIFT_REPAIR)} {
    in_shift_mode {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::shift_repair_options
    }
    estimate_parasitics -placement
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
write_db $build/cts.odb
