# Placement of tmu

source flow/setup.tcl
read_db $build/floorplan.odb
read_libraries
read_constraints
set_wire_values
set_layers
source flow/report.tcl

# SRAM clock gates
# A gated SRAM's clock gate belongs at the mouth of the SRAM's pin channel, beside the buffer that the tree step
# puts there. It is held at that spot through both global placements, so that the enable register and the scan
# enable's buffers are placed and sized for it, and legalization then moves it only to the nearest free site.
set sram_gates {}
if {$::env(SRAM_CLOCK_GATES)} {
    foreach inst [instances_of $::env(SRAM_MACRO)] {
        set pin [$inst findITerm clk]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "[$inst getName]/clk is not driven by a clock gate"
        }
        lassign [centre [$pin getBBox]] x -
        set y [expr {[[$inst getBBox] yMin] - [dbu [expr {$::env(SRAM_HALO) + 0.54}]]}]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
        $gate setPlacementStatus FIRM
        lappend sram_gates $gate
    }
}

# First placement, by wire length, with each unit in its region
global_placement -skip_io -density $::env(PLACE_DENSITY)
set boxes [region_boxes]
report_regions $build/reports/regions_first.rpt $boxes

source flow/scan_stitch.tcl
if {$::env(SCAN_ENABLE_PCLK_BRANCH)} { source flow/scan_enable_branch.tcl }

# Placement for timing, with ideal clocks
# The regions are dropped here, because the buffers that repair adds join no region and would have to stand
# outside them all. Placement goes on from the first one, so the units stay where their regions put them.
foreach region [[block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Every port meets a buffer, as sign-off asks of each one that switches. A chain's last flop drives its scan
# output and its own logic from one pin, so outputs get them too.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# The enable's tree must reach every scan flop and clock gate within the crossings' bound of one core period
in_shift_mode {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::shift_repair_options
}

# Spare cells, which the scan stitch and the reorder after the clock tree leave out
source flow/spare_cells.tcl
foreach gate $sram_gates { $gate setPlacementStatus PLACED }
detailed_placement
check_placement -verbose

# Spares stay where legalization put them, and every later stage holds them to this record
foreach inst [spare_instances] { $inst setPlacementStatus FIRM }
write_spare_list $build/spare_cells.csv

estimate_parasitics -placement
report_stage place

# The flow stops on an unconstrained endpoint or a supply that does not reach every cell
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained -> count]} {
    error "$count unconstrained endpoints"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_regions $build/reports/regions_placed.rpt $boxes

write_db $build/place.odb
write_def $build/placed.def
write_verilog $build/placed.v
