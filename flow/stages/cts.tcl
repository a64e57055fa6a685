source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

load_stage place
set_dont_use $dont_use
source $::env(FLOW_DIR)/$design_name/clock.tcl

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/$design_name/clock.tcl

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
check_supply_pins
