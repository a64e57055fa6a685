set mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 0 [get_ports test_mode]  ;# resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input

# Memory BIST mode off. The TAP register stores its value and drives it
# inverted on QN, so QN at 1 is the mode cleared.
set_case_analysis 1 [get_pins u_tap/mbist_mode_q*/QN]

source [file join $sdc_dir interfaces.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $sdc_dir readback.tcl]
