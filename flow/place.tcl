# Placement: a first global placement to order the scan chains, then timing-driven placement, design repair and
# detailed placement

source flow/setup.tcl
read_db $build/floorplan.odb
read_libraries
read_constraints
set_wire_values
set_layers

# First placement, by wire length
global_placement -skip_io -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# Placement for timing, with ideal clocks
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_stage place

write_db $build/place.odb
write_def $build/placed.def
