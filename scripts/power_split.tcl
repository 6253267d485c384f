# Power of a signed-off layout by part, from sign-off's power figures, its instance list and its workload activity

# The layout tool's Tcl does not search the system's packages, where tcllib lies.
lappend auto_path /usr/share/tcltk
package require json

set check power-split
set database $::env(POWER_DB)
set run $::env(POWER_RUN)
set reference [expr {[info exists ::env(POWER_REF_RUN)] ? $::env(POWER_REF_RUN) : ""}]
set sram_mw $::env(POWER_SRAM_MW)

proc fail {message} {
    puts "$::check: $message"
    exit 1
}

foreach file [list $database $run/report.json $run/power/instances.tsv $run/activity/activity.tcl] {
    if {![file exists $file]} { fail "no $file" }
}
if {$reference ne "" && ![file exists $reference/report.json]} { fail "no $reference/report.json" }

proc figures {folder} {
    set handle [open $folder/report.json]
    set report [json::json2dict [read $handle]]
    close $handle
    dict get $report figures
}

# Sign-off's figures side by side
set names {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw leakage_power_mw
    internal_power_mw switching_power_mw workload_ns}
set figures [figures $run]
puts "$check: $run"
if {$reference ne ""} {
    set before [figures $reference]
    puts [format "%-24s %10s %10s %10s" figure reference layout change]
} else {
    puts [format "%-24s %10s" figure layout]
}
foreach name $names {
    if {![dict exists $figures $name]} { fail "$run/report.json has no figure $name" }
    set value [dict get $figures $name]
    if {$reference ne ""} {
        if {![dict exists $before $name]} { fail "$reference/report.json has no figure $name" }
        set old [dict get $before $name]
        puts [format "%-24s %10.2f %10.2f %+10.2f" $name $old $value [expr {$value - $old}]]
    } else {
        puts [format "%-24s %10.2f" $name $value]
    }
}

# Instance power in mW, names as the database has them
set power {}
set handle [open $run/power/instances.tsv]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { fail "unexpected header in instances.tsv: $header" }
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { fail "unparsed line in instances.tsv: $line" }
    dict set power [lindex $fields 0] [expr {[lindex $fields 5] * 1e3}]
}
close $handle

# Activity: toggle rate per second and share of time high, for each pin
# The file sets one array entry a line and then hands them to the timer, which is left out here.
set handle [open $run/activity/activity.tcl]
while {[gets $handle line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line - pin rate duty]} {
        fail "unparsed line in activity.tcl: $line"
    }
    set activity([string map {\\ {}} $pin]) [list $rate $duty]
}
close $handle
proc activity {pin} {
    if {![info exists ::activity($pin)]} { fail "no activity for $pin" }
    return $::activity($pin)
}
set clock_rate [lindex [activity clk] 0]
if {!($clock_rate > 0)} { fail "clk does not toggle in the workload" }

read_db $database
set block [ord::get_db_block]
proc plain {name} { string map {\\ {}} $name }
proc inst_power {inst} {
    set name [plain [$inst getName]]
    if {![dict exists $::power $name]} { fail "no power for $name" }
    dict get $::power $name
}

# Clock network of one port: tree cells, gates and the registers behind them
proc clock_network {port} {
    set gate ""
    set queue [list [[$::block findBTerm $port] getNet] ""]
    while {[llength $queue]} {
        set queue [lassign $queue net gate]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                dict set ::class $inst [list sram $gate $port]
            } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
                dict set ::class $inst [list register $gate $port]
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                dict set ::class $inst [list gate $gate $port]
                lappend queue [[$inst findITerm GCLK] getNet] $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                dict set ::class $inst [list tree $gate $port]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $gate }
                }
            }
        }
    }
}
set class {}
clock_network clk
clock_network pclk

# Parts
set parts {}
set counts {}
proc add {part inst} {
    dict incr ::counts $part
    if {![dict exists $::parts $part]} { dict set ::parts $part 0.0 }
    dict set ::parts $part [expr {[dict get $::parts $part] + [inst_power $inst]}]
}
set sram_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[dict exists $class $inst]} {
        lassign [dict get $class $inst] kind gate port
        set behind [expr {$gate eq "" ? "ungated" : "gated"}]
        switch $kind {
            sram { add "SRAMs (instance list)" $inst }
            gate {
                set sram_gate 0
                foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                    if {[$iterm isInputSignal] && [string match sram_clock_buffer_* [[$iterm getInst] getName]]} { set sram_gate 1 }
                }
                if {$sram_gate} { add "SRAM clock gates" $inst; dict set sram_gates $inst 1 } else { add "register clock gates" $inst }
            }
            tree {
                if {[string match sram_clock_buffer_* [$inst getName]]} {
                    add "SRAM channel buffers" $inst
                } else {
                    add "clock tree buffers" $inst
                }
            }
            register {
                if {[string match {*$_DFFE_*} [$inst getName]]} {
                    add "registers with enable, $behind" $inst
                } else {
                    add "registers, $behind" $inst
                }
            }
        }
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
        add "hold buffers" $inst
    } else {
        add "other logic" $inst
    }
}

puts ""
puts [format "%-36s %6s %9s" part cells mW]
set total 0.0
foreach part [lsort [dict keys $parts]] {
    puts [format "%-36s %6d %9.3f" $part [dict get $counts $part] [dict get $parts $part]]
    set total [expr {$total + [dict get $parts $part]}]
}
set srams [expr {[dict exists $counts "SRAMs (instance list)"] ? [dict get $counts "SRAMs (instance list)"] : 0}]
if {$srams == 0} { fail "no SRAM on the clock trees of $database" }
puts [format "%-36s %6s %9.3f" "sign-off's SRAM figure" $srams [expr {$srams * $sram_mw}]]
puts [format "%-36s %6s %9.3f (power_mw %.3f)" total "" [expr {$total + $srams * $sram_mw}] [dict get $figures power_mw]]

# SRAMs: power with sign-off's figure, share of cycles enabled, share of cycles clocked
puts ""
puts [format "%-36s %9s %8s %8s" SRAM mW enabled clocked]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $class]] {
    if {[lindex [dict get $class $inst] 0] ne "sram"} continue
    set name [plain [$inst getName]]
    set enabled [lindex [activity $name.ce_in] 1]
    set clocked [expr {[lindex [activity $name.clk] 0] / $clock_rate}]
    puts [format "%-36s %9.3f %7.1f%% %7.1f%%" $name [expr {[inst_power $inst] + $sram_mw}] \
        [expr {100 * $enabled}] [expr {100 * $clocked}]]
}

# The registers' clock gates: how often each gate is open, weighted by the registers behind it
set behind {}
dict for {inst entry} $class {
    lassign $entry kind gate port
    if {$kind eq "register" && $gate ne "" && $port eq "clk"} { dict incr behind $gate }
}
set weighted 0.0
set registers 0
dict for {gate count} $behind {
    set open [expr {[lindex [activity [plain [$gate getName]].GCLK] 0] / $clock_rate}]
    set weighted [expr {$weighted + $open * $count}]
    incr registers $count
}
if {$registers} {
    puts ""
    puts [format "clk's register clock gates: %d gates, %d registers behind them, clocked in %.1f%% of cycles (weighted by registers)" \
        [dict size $behind] $registers [expr {100 * $weighted / $registers}]]
}
puts "$check: done"
