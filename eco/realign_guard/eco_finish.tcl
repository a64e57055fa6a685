source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

# ECO LAYOUT
# The 1.1 layout's DEF with the ECO's nets spliced in
set ::clock_tree_built 1
read_libraries
read_def $::env(BUILD_DIR)/eco_spliced.def
read_constraints
set_propagated_clock [all_clocks]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
check_placement -verbose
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

# ECO NETS
# Wire length of each rerouted net, in um
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $reports/eco_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set channel [open $reports/eco_wires.tsv w]
puts $channel "net\tlength_um\tpins"
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "realign guard: net $name has no wiring"
    }
    puts $channel [format "%s\t%.3f\t%d" $name [expr {[[$net getWire] getLength] / double($dbu)}] \
        [llength [$net getITerms]]]
}
close $channel

# SCAN CHAINS
# Traced again from the ECO's netlist, to be compared with the 1.1 chains
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
write_scan_chains $scan_chain_count $clock_ports $reports/scan_chains.tsv
