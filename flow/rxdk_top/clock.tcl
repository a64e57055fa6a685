# CLOCK TREE SETTINGS
# The tree is estimated on M5, where it is routed, rather than on the
# platform's mean clock wire, which has nearly three times the resistance.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_max_skew 30
set hold_margin 10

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
