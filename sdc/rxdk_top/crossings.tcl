# POINTER AND STATUS
set gray_pointers [get_pins {u_module_*/wr_ptr_gray[*]}]
set module_status [get_pins {u_module_*/status_*}]

# Gray pointers into the core_clk synchronizers. One bit changes per step, and
# a bound of one core period keeps the bits of one step apart from the next,
# so the synchronizer never sees two steps at once.
set_max_delay 1000 -ignore_clock_latency -through $gray_pointers

# No hold relation exists between the receive and core clocks
set_false_path -hold -through $gray_pointers

# Status levels into the core_clk synchronizers. One core period keeps the
# spread between modules within the two cycles that the alignment window allows.
set_max_delay 1000 -ignore_clock_latency -through $module_status

# No hold relation exists between the receive and core clocks
set_false_path -hold -through $module_status

# MODULE CONTROL
set control_levels [get_pins {u_module_*/ctrl_enable u_module_*/ctrl_realign u_module_*/ctrl_lock_threshold[*] u_module_*/ctrl_loss_threshold[*]}]
set deskew_settings [get_pins {u_module_*/ctrl_deskew[*]}]

# Enable, realign and threshold levels into the rx_clk synchronizers of each
# partition, bounded by one receive period
set_max_delay 1000 -ignore_clock_latency -through $control_levels

# No hold relation exists between the core and receive clocks
set_false_path -hold -through $control_levels

# Deskew feeds only the partitions' gearboxes. A write changes it only while
# the module shows itself disabled and writes nothing, and the enable that
# follows comes at least two core cycles later and then passes two receive
# edges. A bound of 2 ns has it settled before that. A core reset that returns
# it to its reset value is followed by a realign that discards every word
# written before it.
set_max_delay 2000 -ignore_clock_latency -through $deskew_settings

# Static while it is read, so no hold relation applies
set_false_path -hold -through $deskew_settings

# TAP AND BIST CONTROL
set tap_control [get_cells {u_tap/mbist_mode_q* u_tap/mbist_start_q*}]
set bist_results [get_cells {u_mbist_control/mbist_done* u_mbist_control/mbist_fail*}]

# Mode and start from the TAP into the core_clk synchronizers of this level
# and of each partition, bounded by one core period
set_max_delay 1000 -ignore_clock_latency -from $tap_control -to [get_clocks core_clk]

# No hold relation exists between tck and core_clk
set_false_path -hold -from $tap_control -to [get_clocks core_clk]

# Done into the TAP's synchronizer, and the fail bits that the TAP captures
# directly. Both load on the same core edge, and done passes two tck edges
# before the TAP shows it, so fail bits bounded by one core period are stable
# whenever done reads 1.
set_max_delay 1000 -ignore_clock_latency -from $bist_results -to [get_clocks tck]

# No hold relation exists between core_clk and tck
set_false_path -hold -from $bist_results -to [get_clocks tck]
