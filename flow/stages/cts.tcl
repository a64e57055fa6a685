source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

load_stage place
set_dont_use $dont_use
source $::env(FLOW_DIR)/$design_name/clock.tcl
set reports $::env(BUILD_DIR)/reports

# CLOCK TREE
# A design may take clock pins off before the tree and hang them on it after.
if {[info procs detach_macro_clocks] ne ""} {
    detach_macro_clocks
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew $clock_max_skew
if {[info procs attach_macro_clocks] ne ""} {
    attach_macro_clocks
}

# A design may also move some leaves of the built tree on purpose.
if {[info procs adjust_clock_tree] ne ""} {
    adjust_clock_tree
}

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/$design_name/clock.tcl

# REPAIR
estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use

# Hold cells at the root of a wide net leave its slew over the limit.
repair_design
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_clock_arrivals $reports/cts.clocks.rpt {func_slow func_fast mbist_slow mbist_fast} $budget_ports \
    $macro_clock_pins
report_clock_skew > $reports/cts.skew.rpt
report_clock_latency >> $reports/cts.skew.rpt
save_stage cts
check_supply_pins
