# Mean clock arrival at the port budgets' reference and at the port registers, one database at one corner

set check check-arrival
source scripts/timing_setup.tcl
set corner $::env(CHECK_CORNER)
read_corners $corner
read_constraints
if {!$::clock_tree_built} { fail "$database has no clock tree yet" }
set parasitics [read_parasitics $corner]

# Registers end a path, and SRAMs and clock gates are no combinational logic
proc register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc combinational {inst} {
    expr {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}
}

# Port registers, from the ports through combinational logic only
set clocks {clk pclk}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clocks || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getNet] }
    if {[$bterm getIoType] eq "OUTPUT"} { lappend outputs [$bterm getNet] }
}

# Forward to the D pins, so that scan inputs, scan enables and resets make no port register
set port_registers {}
set seen {}
set queue $inputs
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set port_registers [$inst getName] $inst }
            continue
        }
        if {![combinational $inst] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# Backward to the register outputs
# The last register of each scan chain counts, because scan_out has a budget in function mode too.
set seen {}
set queue $outputs
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[register $inst]} {
            dict set port_registers [$inst getName] $inst
            continue
        }
        if {![combinational $inst] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
if {![dict size $port_registers]} { fail "no register reaches a port" }

# Rising-edge arrival, midway between early and late, as the port budgets' reference takes it
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2}
}

# Figures of each clock
# The budgets' reference is the sign-off helper's own mean, which the constraints have loaded. The port registers
# of a clock are those among its rising-edge registers.
set figures {}
set counted 0
puts "$check $corner: $database with [file tail $::env(SDC_FILE)], parasitics $parasitics"
foreach clock $clocks {
    set reference [mean_clock_arrival $clock]
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} { lappend times [arrival $pin] }
    }
    if {![llength $times]} { fail "$clock has no port register" }
    incr counted [llength $times]
    set port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set figures $clock [dict create reference $reference port $port registers [llength $times]]
    puts [format "%-4s budget reference %.1f ps, %d port registers %.1f ps" $clock $reference [llength $times] $port]
}
if {$counted != [dict size $port_registers]} {
    fail "[expr {[dict size $port_registers] - $counted}] of [dict size $port_registers] port registers are on neither clock's rising edge"
}

set out [open $::env(ARRIVAL_FIGURES) w]
puts $out [dict create database $database parasitics $parasitics figures $figures]
close $out

# Against the reference database's figures at this corner, where given
if {$::env(ARRIVAL_REF_FIGURES) eq ""} {
    puts "$check $corner: measured"
    exit 0
}
if {![file exists $::env(ARRIVAL_REF_FIGURES)]} { fail "no reference figures $::env(ARRIVAL_REF_FIGURES)" }
set channel [open $::env(ARRIVAL_REF_FIGURES)]
set release [read $channel]
close $channel

set limit $::env(ARRIVAL_LIMIT_PS)
set misses 0
set rule [format "%-5s %-17s %-11s %9s %9s %10s  %s" ===== ================= =========== ========= ========= ========== ======]
puts "$check $corner: mean clock arrival in ps, [dict get $release database] as reference"
puts "     reference parasitics [dict get $release parasitics]"
puts $rule
puts [format "%-5s %-17s %-11s %9s %9s %10s  %s" clock "mean over" registers reference layout difference result]
puts $rule
foreach clock $clocks {
    foreach {figure label} {reference "budget reference" port "port registers"} {
        set before [dict get $release figures $clock $figure]
        set after [dict get $figures $clock $figure]
        set difference [expr {$after - $before}]
        set registers -
        if {$figure eq "port"} {
            set registers "[dict get $release figures $clock registers]/[dict get $figures $clock registers]"
        }
        set ok [expr {abs($difference) <= $limit}]
        if {!$ok} { incr misses }
        puts [format "%-5s %-17s %-11s %9.1f %9.1f %+10.1f  %s" $clock $label $registers $before $after $difference \
            [expr {$ok ? "pass" : "FAIL"}]]
    }
}
puts $rule

if {$misses} {
    puts "$check $corner: $misses differences beyond $limit ps"
    exit 1
}
puts "$check $corner: pass, every difference within $limit ps"
