source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

# The port budgets follow the built tree from here on.
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(BUILD_DIR)/reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR ON GLOBAL ROUTES
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $dont_use

# A design's setup may leave out the design repair here (route_repair_design)
if {![info exists route_repair_design] || $route_repair_design} {
    repair_design
}
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# ANTENNAS
# The platform's LEF has no antenna rules, so the check is expected to find
# nothing; where it does, bridges repair the nets before the detailed route.
set antenna_count [check_antennas -report_file $reports/route.antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route_clean $reports/route.drc.rpt
global_connect
check_antennas -report_file $reports/route.antenna.rpt
estimate_parasitics -global_routing
report_stage route
save_stage route
check_supply_pins
