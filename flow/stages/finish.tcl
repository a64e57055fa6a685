source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports

# Placement regions only guide the placer. OpenROAD's placement check stops
# with an index error on a database that keeps them, so they go once the
# placement is final.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# FILL
# Filler cells alone: they carry no metal but the rails, so the routed wires
# keep their spacing.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage finish
check_macros
check_supply_pins

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BUILD_DIR)/finish.spef
read_spef $::env(BUILD_DIR)/finish.spef
report_stage finish
source $::env(FLOW_DIR)/$design_name/clock.tcl
report_clock_arrivals $reports/finish.clocks.rpt {func_slow func_fast mbist_slow mbist_fast} $budget_ports \
    $macro_clock_pins
report_clock_skew > $reports/finish.skew.rpt
report_clock_latency >> $reports/finish.skew.rpt

# SCAN CHAINS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
write_scan_chains $scan_chain_count $clock_ports $reports/scan_chains.tsv
