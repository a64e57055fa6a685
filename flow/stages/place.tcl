source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

load_stage floorplan
set_dont_use $dont_use
set reports $::env(BUILD_DIR)/reports

# FIRST PLACEMENT
# A quick placement gives the flop positions by which the chains are ordered.
# The clock domains of the flops are told apart by the source ports of the
# constraints' clocks.
global_placement -density $place_density -skip_initial_place
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
stitch_scan_chains $scan_chain_count $clock_ports $scan_excluded $reports/scan_chains.rpt

# Steps of the design's own between the two placements, such as chains
# through hardened partitions and placement regions for swapped flops
if {[file exists $::env(FLOW_DIR)/$design_name/place.tcl]} {
    source $::env(FLOW_DIR)/$design_name/place.tcl
}
global_connect

# TIMING-DRIVEN PLACEMENT
# A design's setup may add options of its own, in place_options.
if {![info exists place_options]} {
    set place_options {}
}
global_placement -timing_driven -density $place_density {*}$place_options
estimate_parasitics -placement
check_constraints $reports/place.unconstrained.rpt
save_stage global_place

# REPAIR
# The fan-out bound gives scan_en and the other wide nets a buffer tree even
# where the constraints set no limit of their own.
set_max_fanout $max_fanout [current_design]
if {![info exists place_repair_options]} {
    set place_repair_options {}
}
repair_design {*}$place_repair_options
repair_tie_fanout -separation 1.0 $tie_low/L
repair_tie_fanout -separation 1.0 $tie_high/H

# Setup repair in every scene, where the design's setup asks for it
if {[info exists place_repair_setup] && $place_repair_setup} {
    estimate_parasitics -placement
    repair_timing -setup
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage place
write_scan_chains $scan_chain_count $clock_ports $reports/scan_chains.tsv
save_stage place
check_macros
check_supply_pins
