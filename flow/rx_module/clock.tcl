# CLOCK TREE SETTINGS
# The tree is estimated on M5, where it is routed, rather than on the
# platform's mean clock wire, which has nearly three times the resistance.
set_wire_rc -clock -layer M5
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
set clock_root_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_max_skew 30
set hold_margin 10
