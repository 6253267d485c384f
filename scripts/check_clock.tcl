# Clock insertion delay, skew and the trunk's share at one corner, over every register and SRAM clock pin

set check check-clock
source scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
read_corners $corner
read_constraints
if {!$::clock_tree_built} { fail "$database has no clock tree yet" }
set parasitics [read_parasitics $corner]

# Clock network from a port, through buffers, inverters and clock gates
# The trunk runs from the port while each net feeds a single buffer or inverter, and ends on the first net that
# branches or reaches a gate or a register.
proc clock_network {port} {
    set sinks {}
    set buffers 0
    set gates 0
    set gated_srams 0
    set queue [list [[$::block findBTerm $port] getNet] 0]
    set trunk ""
    while {[llength $queue]} {
        set queue [lassign $queue net gated]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {$trunk eq ""} {
            set single [expr {[llength $loads] == 1}]
            if {!$single || ![regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set trunk $net
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && $pin eq "clk"} {
                lappend sinks $iterm
                incr gated_srams $gated
            } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
                lappend sinks $iterm
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                incr gates
                lappend queue [[$inst findITerm GCLK] getNet] 1
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $gated }
                }
            } else {
                fail "$port reaches [$inst getName]/$pin ($master), which is neither a tree cell nor a clock pin"
            }
        }
    }
    list $sinks $buffers $gates $trunk $gated_srams
}

proc sta_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc arrival {iterm kind} {
    set value [get_property [sta_pin $iterm] arrival_${kind}_rise]
    if {![string is double -strict $value]} {
        fail "no $kind arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Every register and SRAM must hang on one of the two clocks
set registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr registers }
}
set reached 0
set misses 0
puts "$check $corner: $database, parasitics $parasitics"
foreach {clock limits} {clk 1 pclk 0} {
    lassign [clock_network $clock] sinks buffers gates trunk gated_srams
    incr reached [llength $sinks]
    if {[llength $sinks] == 0} { fail "$clock reaches no register" }
    set srams [llength [lmap iterm $sinks { if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue }]]

    # Rising-edge arrivals, late and early, with the constraints' derates
    set late {}
    set early {}
    set insertion -1e9
    set first 1e9
    foreach iterm $sinks {
        set value [arrival $iterm max]
        lappend late $value
        if {$value > $insertion} { set insertion $value; set latest [$iterm getInst] }
        set value [arrival $iterm min]
        lappend early $value
        if {$value < $first} { set first $value; set earliest [$iterm getInst] }
    }
    set skew [expr {max([spread $late], [spread $early])}]
    set with_variation [expr {$insertion - $first}]
    set trunk_share [tcl::mathfunc::max {*}[lmap iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} { arrival $iterm max } else continue
    }]]

    puts [format "%-4s %5d registers and %d SRAMs (%d behind clock gates), %d buffers and inverters, %d gates" \
        $clock [expr {[llength $sinks] - $srams}] $srams $gated_srams $buffers $gates]
    puts [format "     insertion %.1f ps at %s, earliest %.1f ps at %s" \
        $insertion [$latest getName] $first [$earliest getName]]
    puts [format "     skew %.1f ps (late arrivals %.1f, early %.1f, latest late to earliest early %.1f)" \
        $skew [spread $late] [spread $early] $with_variation]
    puts [format "     trunk %.1f ps to the first branch on net %s" $trunk_share [$trunk getName]]
    if {$limits} {
        puts [format "note   trunk %.1f ps, the plan's share about %s ps" $trunk_share $::env(CLOCK_TRUNK_PLAN_PS)]
        set ok [expr {$insertion <= $::env(CLOCK_LATENCY_LIMIT_PS)}]
        if {!$ok} { incr misses }
        puts [format "%-6s insertion %.1f ps, limit %s ps" [expr {$ok ? "pass" : "FAIL"}] $insertion \
            $::env(CLOCK_LATENCY_LIMIT_PS)]
        set ok [expr {$skew <= $::env(CLOCK_SKEW_LIMIT_PS)}]
        if {!$ok} { incr misses }
        puts [format "%-6s skew %.1f ps, limit %s ps" [expr {$ok ? "pass" : "FAIL"}] $skew $::env(CLOCK_SKEW_LIMIT_PS)]
    }
}
if {$reached != $registers} { fail "the clock trees reach $reached of $registers registers and SRAMs" }

if {$misses} {
    puts "$check $corner: $misses misses"
    exit 1
}
puts "$check $corner: pass"
