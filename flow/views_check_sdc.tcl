# Flat constraints of one mode, timed on the netlist and parasitics views against the committed constraints

source flow/setup.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
read_lefs
read_libraries
read_verilog $views/tmu.v
link_design tmu
foreach corner {slow fast} { read_spef -corner $corner $views/tmu.spef }

set ::clock_tree_built 1
read_sdc $views/tmu_$mode.sdc
check_constraint_objects $views/tmu_$mode.sdc

set flat [format "%.3f %.3f %.3f %.3f" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
set file [open $views/sdc_$mode.slack]
set committed [string trim [read $file]]
close $file
lassign $flat setup setup_total hold hold_total
if {$flat ne $committed} {
    puts "views: FAIL tmu_$mode.sdc gives setup $setup / $setup_total ps (slow) and hold $hold / $hold_total ps (fast),\
        the committed constraints [join $committed { / }]"
    exit 1
}
puts "views: tmu_$mode.sdc reproduces the committed constraints, setup WNS $setup ps, TNS $setup_total ps (slow),\
    hold WNS $hold ps, TNS $hold_total ps (fast)"
