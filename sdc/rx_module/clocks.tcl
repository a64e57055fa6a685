# CLOCKS
# In shift mode the tester pulses every scan clock from one 100 MHz source, so
# both clocks share one waveform there and the lockup latches between them are
# timed. In every other mode the two are unrelated, and each path between them
# is bounded in interfaces.tcl.
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
set waveform [list 0 [expr {$period / 2}]]

create_clock -name core_clk -period $period -waveform $waveform [get_ports core_clk]
create_clock -name rx_clk -period $period -waveform $waveform [get_ports rx_clk]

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

# The register file has one typical view for every corner, so it carries 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
