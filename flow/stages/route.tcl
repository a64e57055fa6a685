source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

load_stage cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -congestion_report_file $reports/route.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
global_connect
report_stage route
save_stage route
