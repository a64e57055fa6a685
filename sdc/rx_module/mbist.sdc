set mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 0 [get_ports test_mode]  ;# resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input
set_case_analysis 1 [get_ports bist_mode]  ;# both buffer ports on the BIST engine and core_clk

# The register files change hands only while bist_mode and bist_run are both
# high, so the mode is timed with the engine running. The start of a run is
# timed in the other modes, where bist_run is free.
set_case_analysis 1 [get_ports bist_run]

# WRITE CLOCK
# Synthesis builds the write-clock mux with a consensus term that passes both
# clocks whatever the select, so rx_clk, which the select leaves out here, is
# stopped at the register files.
set_sense -type clock -stop_propagation -clocks [get_clocks rx_clk] [get_pins u_ram_*/u_macro/wclk]

source [file join $sdc_dir interfaces.tcl]
