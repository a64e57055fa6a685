set mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 0 [get_ports test_mode]  ;# resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input

# Both buffer ports on the BIST engine and core_clk. The select register
# drives its value inverted on QN, so QN at 0 is the engine. bist_run is free
# here: it only starts the engine, and the start of a run is timed with the
# rest.
set_case_analysis 0 [get_pins bist_select*/QN]

# WRITE CLOCK
# The select holds the write-clock mux on core_clk in this mode. rx_clk, which
# the select leaves out, is also stopped at the register files, so that the
# mode's timing does not rest on how synthesis built the mux.
set_sense -type clock -stop_propagation -clocks [get_clocks rx_clk] [get_pins u_ram_*/u_macro/wclk]

source [file join $sdc_dir interfaces.tcl]
