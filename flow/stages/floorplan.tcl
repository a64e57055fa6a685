source $::env(SETUP_TCL)
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set_thread_count $thread_count

# DESIGN
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
set_dont_use $dont_use

# CONSENSUS MUXES
rebuild_consensus_muxes

# FLOORPLAN
source $::env(FLOW_DIR)/$design_name/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN SWAP
swap_scan_flops scan_en $scan_excluded
global_connect

save_stage floorplan
check_floorplan
