set mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 1 [get_ports test_mode]  ;# resets straight from their pins
set_case_analysis 1 [get_ports scan_en]    ;# scan flops shift

# WRITE CLOCK
# Synthesis builds the write-clock mux with a consensus term that passes both
# clocks whatever the select, so the clock that the select leaves out is
# stopped at the register files.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_ram_*/u_macro/wclk]

source [file join $sdc_dir interfaces.tcl]
