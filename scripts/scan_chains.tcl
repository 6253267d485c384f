# Traces the scan chains of a stitched database and writes its netlist and a chain table for the shift simulation

set database $::env(SCAN_DB)
set out $::env(SCAN_DIR)
set chain_file $::env(SCAN_CHAIN_FILE)
set chain_count 17
file mkdir $out

if {![file exists $database]} {
    puts "scan chains: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

proc fail {message} {
    puts "scan chains: $message"
    exit 1
}

proc is_scan_flop {master} { string match SDFH* [$master getName] }

# Loads reached from a net through buffers and inverters: SI pins and scan outputs, each with its inversions
proc shift_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
                continue
            }
            set invert [regexp {^INV} [$master getName]]
            if {!$invert && ![regexp {^(BUF|HB)} [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $invert}]]
                }
            }
        }
    }
    return $found
}

# Chains from scan_in to scan_out
set chains {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] has no net" }
    set loads [shift_loads [$port getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
        fail "scan_in\[$chain\] reaches [llength $loads] shift loads, not one SI pin"
    }
    lassign [lindex $loads 0] kind inst inversions
    set flops {}
    while 1 {
        if {[dict exists $on_chain [$inst getName]]} { fail "[$inst getName] is reached twice" }
        dict set on_chain [$inst getName] $chain
        lappend flops [$inst getName]

        # The flop stores its SI and drives QN, so each one inverts once
        incr inversions
        set loads [shift_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1} {
            fail "chain $chain: QN of [$inst getName] reaches [llength $loads] shift loads: [lmap load $loads { lindex $load 0 }]"
        }
        lassign [lindex $loads 0] kind next more
        incr inversions $more
        if {$kind eq "port"} {
            if {$next ne "scan_out\[$chain\]"} { fail "chain $chain ends on $next" }
            break
        }
        set inst $next
    }
    lappend chains [list [llength $flops] [expr {$inversions % 2}] $flops]
}

# Spare flops stand off the chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {[dict size $on_chain] != $scan_flops} {
    fail "[dict size $on_chain] of $scan_flops scan flops lie on the chains"
}

# The flow's record of the chains must agree flop for flop
if {[file exists $chain_file]} {
    set recorded {}
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        # Fields are split on blanks, as flop names carry backslashes that a Tcl list would take away
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 4 || ![string is integer [lindex $fields 0]]} { fail "unread line in $chain_file: $line" }
        dict lappend recorded [lindex $fields 0] [lindex $fields 2]
    }
    close $file
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set traced [lindex $chains $chain 2]
        if {![dict exists $recorded $chain]} { fail "chain $chain is missing from $chain_file" }
        set listed [dict get $recorded $chain]
        if {$listed ne $traced} {
            set position 0
            while {[lindex $listed $position] eq [lindex $traced $position]} { incr position }
            fail "chain $chain as traced differs from $chain_file at position $position:\
                [lindex $traced $position] against [lindex $listed $position]"
        }
    }
    puts "scan chains: $chain_file agrees with the traced chains"
} else {
    puts "scan chains: no chain file $chain_file to compare with"
}

# Chain table: length in the upper 28 bits, 1 in the low digit where the chain inverts
set table [open $out/chains.hex w]
puts $table "// Generated by scripts/scan_chains.tcl from $database: length, inversion"
foreach entry $chains {
    puts $table [format "%07x%01x" [lindex $entry 0] [lindex $entry 1]]
}
close $table

write_verilog $out/tmu.v
puts "scan chains: $scan_flops flops, lengths [lmap entry $chains { lindex $entry 0 }],\
    inverting [lmap entry $chains { lindex $entry 1 }]"
