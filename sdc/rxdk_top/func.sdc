set mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 0 [get_ports test_mode]  ;# resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input

# The TAP's mode is left free, since only synchronizers take it: that of
# the BIST controller here and one in each partition

source [file join $sdc_dir interfaces.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $sdc_dir readback.tcl]
