set mode capture
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Launch and capture both come from the functional clock inside each domain.
# The TAP's mode stays free, since test_mode holds every mux that it drives.
set_case_analysis 1 [get_ports test_mode]  ;# resets straight from their pins
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input

source [file join $sdc_dir interfaces.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $sdc_dir readback.tcl]
