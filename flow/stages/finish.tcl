source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

load_stage route
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BUILD_DIR)/final.spef
report_stage finish
save_stage final
check_macros
check_supply_pins
