# Libraries and settings that every stage reads

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# Slow corner for setup, fast for hold
proc read_libraries {} {
    set nldm $::platform/lib/NLDM
    define_corners slow fast
    foreach {corner kit} {slow SS fast FF} {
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

proc read_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/$::env(SRAM_MACRO).lef
}

# Wire values of the kit, with M8 and M9 added for the power grid's drop
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    check_constraint_objects $::env(SDC_FILE)
    set_dont_use $::env(LAYOUT_DONT_USE)
}

# Every object that a constraint names must exist, in the file and in those it sources
proc check_constraint_objects {file} {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {- sourced} [regexp -all -inline {\nsource (constraints/\S+)} $text] {
        check_constraint_objects $sourced
    }
    foreach {- kind patterns} [regexp -all -inline {get_(ports|pins|cells|lib_cells|clocks) (\{[^\}]*\}|[^\s\]]+)} $text] {
        foreach pattern [string trim $patterns "{}"] {
            if {![llength [get_$kind -quiet $pattern]]} { error "$file: get_$kind $pattern matches nothing" }
        }
    }
}

# The scan enable is constant in function and free in shift, where its tree and the shift and capture paths are
# timed. A body run in shift reads that mode's constraints, and function's again after it, since reading a file
# keeps the case analysis of the one before.
# Repair in shift may only buffer and size up: everything else has time to spare at 100 MHz, and would otherwise
# be swapped to slower cells that function then misses with
set shift_repair_options {-skip_vt_swap -skip_size_down -skip_buffer_removal -skip_remap -skip_pin_swap}

proc in_shift_mode {body} {
    read_sdc $::env(SHIFT_SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $body
    read_sdc $::env(SDC_FILE)
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }

proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
