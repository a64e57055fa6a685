# CLOCKS
# In shift mode the tester pulses every scan clock from one 100 MHz source, so
# all five share one waveform there and the lockup latches between them are
# timed. In every other mode they are unrelated, and each path between them is
# bounded in crossings.tcl.
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
set waveform [list 0 [expr {$period / 2}]]

create_clock -name core_clk -period $period -waveform $waveform [get_ports core_clk]
foreach module {0 1 2 3} {
    create_clock -name rx_clk_$module -period $period -waveform $waveform [get_ports rx_clk_$module]
}

# The TAP is not scanned and keeps its own 50 MHz clock in every mode
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The capture RAM has one typical view for every corner, so it carries 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
