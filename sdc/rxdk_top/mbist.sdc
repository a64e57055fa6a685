set mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
set_case_analysis 0 [get_ports test_mode]  ;# resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]    ;# scan flops take their functional input

# The TAP's mode is left free. Each partition takes it by a synchronizer and
# hands its buffer ports over by a register of its own, which its own modes
# hold, and the capture RAMs' pins follow bist_run, so both their paths are
# timed here as in func.

source [file join $sdc_dir interfaces.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $sdc_dir readback.tcl]
