# Database, corners, constraints and parasitics for the timing measurements

set platform $::env(PLATFORM_DIR)
set database $::env(CHECK_DB)
set_thread_count $::env(CHECK_THREADS)

proc fail {message} {
    puts "$::check: $message"
    exit 1
}

if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]

# Kit corners by name, with the SRAM's single view at each
proc read_corners {corners} {
    set nldm $::platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "unknown corner $corner" }
        set kit [dict get {slow SS typical TT fast FF} $corner]
        foreach vt {LVT SLVT RVT} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
            read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $nldm/$::env(SRAM_MACRO).lib
    }
}

# A tree is built once no register or SRAM clock pin hangs on the clock port's own net
proc clock_tree_built {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} { return 0 }
    }
    expr {$loads > 0}
}

proc read_constraints {} {
    set ::clock_tree_built [clock_tree_built clk]
    read_sdc $::env(SDC_FILE)
}

# Parasitics: the sign-off extraction where given, else the router's wires, else estimates from placement
proc read_parasitics {corners} {
    if {$::env(CHECK_SPEF) ne ""} {
        foreach corner $corners {
            set file [string map [list CORNER $corner] $::env(CHECK_SPEF)]
            if {![file exists $file]} { fail "no parasitics $file" }
            read_spef -corner $corner $file
        }
        return "read from $::env(CHECK_SPEF)"
    }
    # The extraction reaches the timer only through a SPEF file
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} {
            extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
            file mkdir $::env(CHECK_WORK)
            set file $::env(CHECK_WORK)/extracted.spef
            write_spef $file
            foreach corner $corners { read_spef -corner $corner $file }
            return "extracted from the routed wires"
        }
    }
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
}
