# Routing of tmu

source flow/setup.tcl
read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_wire_values
source flow/report.tcl

# Layers
# The tree's upper levels, which reach no clock pin, keep to the thick layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# A route that ends with overflow stops the flow here, before the long detailed route.
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $build/reports/congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage groute

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage groute_repaired

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)
write_db $build/route.odb

# Parasitics of the routed wires for the repair that follows, written after the database because extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
report_stage route
