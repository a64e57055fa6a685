# DRIVERS AND LOADS
# Inputs, clocks included, are driven by a top-level buffer, and outputs drive
# one with its wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean arrival of each clock at this block's registers
source /opt/signoff/sdc.tcl
set rx_outside [at_mean_arrival rx_clk]
set core_outside [at_mean_arrival core_clk]

# PHY
# The top times these inputs from the rx_clk_k edge at its own port, because it
# has no receive register of its own, so they count from this block's clock pin
# and not from the mean register. The falling-edge capture registers take the
# word half a cycle after launch: setup leaves 50 ps plus the insertion delay
# for the path from the pin, and hold is met by half a cycle.
set phy_inputs [get_ports {phy_data[*] phy_valid[*]}]
set_input_delay -clock rx_clk -max 450 $phy_inputs
set_input_delay -clock rx_clk -min 0 $phy_inputs

# READ PORT
set read_request [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$core_outside -max 250 $read_request
set_input_delay {*}$core_outside -min 0 $read_request
set_output_delay {*}$core_outside -max 400 [get_ports {rd_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rd_data[*]}]

# BIST
set_input_delay {*}$core_outside -max 500 [get_ports bist_run]
set_input_delay {*}$core_outside -min 0 [get_ports bist_run]
set bist_results [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core_outside -max 500 $bist_results
set_output_delay {*}$core_outside -min 0 $bist_results

# POINTER AND STATUS
set crossing_outputs [get_ports {wr_ptr_gray[*] status_*}]

# The top synchronizes these into core_clk and bounds the crossing by one core
# period, of which 200 ps run from the launching register to the pin here
set_max_delay 200 -ignore_clock_latency -to $crossing_outputs

# No hold relation exists with the synchronizer's clock
set_false_path -hold -to $crossing_outputs

# CONTROL
set control_levels [get_ports {ctrl_enable ctrl_realign ctrl_lock_threshold[*] ctrl_loss_threshold[*]}]
set deskew_settings [get_ports {ctrl_deskew[*]}]

# Levels and thresholds from core_clk registers at the top into the rx_clk
# synchronizers. The top bounds the crossing by one period, 400 ps of it from
# the pin.
set_max_delay 400 -ignore_clock_latency -from $control_levels

# No hold relation exists with the launching clock
set_false_path -hold -from $control_levels

# Deskew feeds only the gearboxes' data path. It changes by a write only while
# the module shows itself disabled and writes nothing, and at least two core
# cycles pass before the enable that follows. A core reset that returns it to
# its reset value is followed by a realign that discards every word written
# before it. The top bounds it by 2 ns, 1 ns of it from the pin to the gearbox
# registers.
set_max_delay 1000 -ignore_clock_latency -from $deskew_settings

# Static while it is read, so no hold relation applies
set_false_path -hold -from $deskew_settings

# MEMORY BIST HANDOVER
# The TAP's mode into the core_clk synchronizer, bounded like the levels above
set_max_delay 400 -ignore_clock_latency -from [get_ports bist_mode]

# No hold relation exists with tck
set_false_path -hold -from [get_ports bist_mode]

# The hold request into the rx_clk synchronizer and the hold back into the
# core_clk one. One period keeps each level well ahead of the two edges that
# the other side waits.
set hold_request_path [list -from [get_cells hold_request*] -to [get_pins u_hold_sync/stage_1*/D]]
set write_hold_path [list -from [get_cells u_hold_sync/stage_2*] -to [get_pins u_hold_acknowledge_sync/stage_1*/D]]
set_max_delay 1000 -ignore_clock_latency {*}$hold_request_path
set_max_delay 1000 -ignore_clock_latency {*}$write_hold_path

# No hold relation exists between the two clocks
set_false_path -hold {*}$hold_request_path
set_false_path -hold {*}$write_hold_path

# RESETS
set reset_inputs [get_ports {rx_rst_n core_rst_n}]

# Asynchronous resets. The bound covers the synchronizers' clear pins and, in
# the scan modes, the bypass into every register.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Assertion is asynchronous and release passes a synchronizer
set_false_path -hold -from $reset_inputs

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 5500 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_output_delay {*}$core_outside -max 500 $scan_outputs
    set_output_delay {*}$core_outside -min 0 $scan_outputs
} else {
    # With scan_en at 0 the chains stand still and every scan flop takes D, so
    # the scan pins carry nothing that is captured. They are only bounded.
    set_max_delay 1000 -ignore_clock_latency -from $scan_inputs

    # Chain ends are read only by SI pins, which scan_en deselects here
    set_max_delay 1000 -ignore_clock_latency -to $scan_outputs

    # No scan data is captured in this mode, so hold is not checked
    set_false_path -hold -from $scan_inputs

    # Nothing is captured from the chains in this mode
    set_false_path -hold -to $scan_outputs
}
