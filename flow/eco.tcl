# Repair of the routed database, fill, and the views for sign-off

source flow/setup.tcl
read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_wire_values
set_layers
source flow/report.tcl
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
report_stage routed

# Repair
# Only the cells that the repair adds or resizes may move; their nets are routed again.
set before {}
foreach inst [[block] getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
in_shift_mode {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves {*}$::shift_repair_options
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
}
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing of the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build/final.spef }
report_stage final
