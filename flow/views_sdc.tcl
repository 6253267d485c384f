# Constraints of one mode, written flat against the final layout

source flow/setup.tcl
read_db $build/final.odb
read_libraries
foreach corner {slow fast} { read_spef -corner $corner $build/final.spef }

# The port budgets' reference pins are picked on the routed clock tree, as sign-off picks them
set ::clock_tree_built 1
read_constraints

set mode $::env(VIEW_MODE)
write_sdc -digits 4 $::env(VIEWS_DIR)/tmu_$mode.sdc

# Slack under the committed constraints, for the flat copy to reproduce
set file [open $::env(VIEWS_DIR)/sdc_$mode.slack w]
puts $file [format "%.3f %.3f %.3f %.3f" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $file
puts "views: tmu_$mode.sdc from $::env(SDC_FILE)"
