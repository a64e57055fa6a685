source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(BUILD_DIR)/reports

# The design's own ECO on the routed database
if {[file exists $::env(FLOW_DIR)/$design_name/eco.tcl]} {
    source $::env(FLOW_DIR)/$design_name/eco.tcl
}
save_stage eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BUILD_DIR)/eco.spef
read_spef $::env(BUILD_DIR)/eco.spef
report_stage eco
check_supply_pins
