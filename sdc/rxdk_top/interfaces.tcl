# DRIVERS AND LOADS
# Inputs, clocks included, are driven by a buffer of the chip, and outputs
# drive one with its wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean arrival of each clock at this level's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tck_outside [at_mean_arrival tck]

# PHY
# No register at this level runs on rx_clk_k, so at_mean_arrival finds none
# and the 400 ps count from the rx_clk_k edge at the port. The top's clock
# wire and the partition's own insertion delay lie inside that window, which
# the partition's hold budget carries.
foreach module {0 1 2 3} {
    set phy_inputs [get_ports phy_*_${module}*]
    set rx_outside [at_mean_arrival rx_clk_$module]
    set_input_delay {*}$rx_outside -max 400 $phy_inputs
    set_input_delay {*}$rx_outside -min 0 $phy_inputs
}

# FLIT OUTPUT
set flit_outputs [get_ports {flit_data[*] flit_valid}]
set_output_delay {*}$core_outside -max 500 $flit_outputs
set_output_delay {*}$core_outside -min 0 $flit_outputs

# CONFIGURATION
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay {*}$core_outside -max 450 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
set_output_delay {*}$core_outside -max 450 $cfg_outputs
set_output_delay {*}$core_outside -min 0 $cfg_outputs

# TAP
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -max 10000 $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs

# IEEE 1149.1 changes tdo on the falling edge of tck, and the next device
# takes it on the rising edge. Counted from the rising edge, the 10 ns budget
# would leave nothing, so it counts from the falling edge that launches tdo.
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]

# trst_n resets the TAP asynchronously. The bound lets every TAP register see
# its release within half a tck period, and tms is held high through it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]

# Assertion is asynchronous, so no hold relation applies
set_false_path -hold -from [get_ports trst_n]

# RESETS
set reset_inputs [get_ports {core_rst_n rx_rst_n_*}]

# Asynchronous resets. The bound covers the synchronizers' clear pins and, in
# the scan modes, the bypass into every register.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Assertion is asynchronous and release passes a synchronizer
set_false_path -hold -from $reset_inputs

# A partition's reset pin is a check of its timing model, which counts as
# unconstrained without a clocked arrival even under the bound above. A zero
# delay on the clock that the reset releases gives one; the bound still rules.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
foreach module {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival rx_clk_$module] 0 [get_ports rx_rst_n_$module]
}

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 5000 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs

    # Every chain ends in a lockup latch, which opens on the falling edge, so
    # the budget of half the shift period counts from that edge
    set_output_delay {*}$core_outside -clock_fall -max 5000 $scan_outputs
    set_output_delay {*}$core_outside -clock_fall -min 0 $scan_outputs
} else {
    # The chains enter partition 0 at checks of its timing model, which need a
    # clocked arrival, as the resets do
    set_input_delay {*}$core_outside 0 $scan_inputs

    # The chains are stitched after the first placement. Until then the scan
    # ports and the partitions' chain ends drive nothing, so the exceptions
    # below wait for the lockup latches that the stitching adds.
    if {[llength [get_cells -quiet scan_lockup_*]]} {
        # With scan_en at 0 the chains stand still and every scan flop takes
        # D, so the scan pins carry nothing that is captured. They are only
        # bounded.
        set_max_delay 1000 -ignore_clock_latency -from $scan_inputs

        # Chain ends are read only by the tester, which reads nothing in this mode
        set_max_delay 1000 -ignore_clock_latency -to $scan_outputs

        # No scan data is captured in this mode, so hold is not checked
        set_false_path -hold -from $scan_inputs

        # Nothing is captured from the chains in this mode
        set_false_path -hold -to $scan_outputs

        # The hops from one partition's chain end to the next segment carry
        # nothing that is captured either, because scan_en held at 0 makes
        # every scan flop take D. They keep a loose bound in place of a 1 GHz
        # check.
        set scan_hops [get_pins {u_module_*/scan_out[*]}]
        set_max_delay 2000 -ignore_clock_latency -through $scan_hops

        # Held still in this mode, so hold is not checked
        set_false_path -hold -through $scan_hops
    }
}
