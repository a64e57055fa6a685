# CLOCK TREE SETTINGS
# The tree is estimated on M5, where it is routed, rather than on the
# platform's mean clock wire, which has nearly three times the resistance.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_max_skew 30
set hold_margin 5

# Ports with budgets, whose registers sign-off holds near the mean arrival,
# and the clock pins of the capture macros, whose latency is reported beside
set budget_ports {flit_data* flit_valid cfg_* tms tdi tdo scan_in* scan_out*}
set macro_clock_pins {u_capture_ram_*/u_macro/clk}

# CAPTURE MACRO CLOCKS
# The capture macros stay on the tree builder's own macro tree, which
# balances them with the registers and with the partitions' core_clk pins,
# whose views give their insertion delay: at the slow corner the registers
# spread over 16 ps and the macros stand within 10 ps of their mean. Hung on
# the register tree after it was built, the macros came 20 to 50 ps after the
# output register that writes them, and hold repair put 3,441 buffers on the
# write data for the macros' 50 ps of hold, against 1,444 here. Hung two
# levels above the nearest leaf or behind a buffer of their own, they slowed
# the trunk, and the registers spread over 196 ps.

# OUTPUT REGISTER CLOCK
# The output register writes the capture macros through one inverter and one
# multiplexer, a path too short for the macros' 50 ps of hold. Each leaf of
# the tree that clocks output-register flops alone gets one more buffer, so
# the register launches about 25 ps after the macros' edge: 504 hold buffers
# then remain after the tree, against 1,499 without it. The output register
# carries the flit ports, and it stays within 31 ps of the mean arrival, under
# the 50 ps that sign-off allows. The buffer is a BUFx8: behind a BUFx4 the
# leaves' clock slew at TT came to 65 ps, over the 60 that sign-off allows.
proc adjust_clock_tree {} {
    global primary_vt
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set driver ""
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match u_output_slice_* [[$iterm getInst] getName]]} {
                incr registers
            } else {
                incr others
            }
        }
        if {$driver eq "" || $registers == 0 || $others > 0} {
            continue
        }
        lassign [$driver getLocation] x y
        insert_buffer -net [$net getName] -buffer_cell BUFx8_ASAP7_75t_$primary_vt \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name output_clock_delay_$count -net_name output_clock_delayed_$count
        incr count
    }
    puts "clock: $count output-register leaves behind a delay buffer"
}
