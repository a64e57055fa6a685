include = "signoff/rx_module.limits.toml"
design = "build/realign_guard/designs/rx_module.json"

# METAL-ONLY ECO REHEARSAL
# The realign guard on a spare OR2 of the 1.1 layout, by eco/realign_guard.
# Design and synthesis are those of the patched RTL copy under build/, which
# is the reference of the equivalence proof.
[files]
synth = "build/rx_module_guard/synth.v"
def = "build/rx_module_guard/finish.def"
gds = "build/rx_module_guard/finish.gds"

# Against the 1.1 routed database: the base layers, every cell and every
# wire stay, apart from the ECO's own nets.
[frozen]
start = "build/rx_module_spares/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["_03594_", "_00037_", "eco_realign_guarded_n", "spare_c15_low"]
reason = "the ECO's nets: the synchronizer's inverted output and reset_delay[4]'s inverted output, which gain the spare OR2's inputs, the OR2's output that takes the synchronizer's functional loads, and the tie-low net of the OR2's cluster, which loses the two inputs; all four are routed again"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rx_module/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rx_module/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/rx_module/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rx_module/mbist.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and wiring. Ports that cross to
# another clock at the top are bounded by set_max_delay instead.
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "rd_en"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "rd_addr*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "rd_data*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_run"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The capture RAMs belong to the top, whose RTL the bench runs around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable", "ctrl_realign"]
reason = "levels from core_clk registers at the top, each taken by a two-stage synchronizer on rx_clk"

[[crossing]]
scheme = "static"
from = ["ctrl_deskew", "ctrl_lock_threshold", "ctrl_loss_threshold"]
reason = "written only while the module shows itself disabled, and read only after the enable that follows has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset straight from its pin and holds it through shift and capture"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement; the ports stand in the RTL with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of clock domain and at the end of every chain"

# POWER
# The register file's Liberty already gives 5.51 mW at 1 GHz (1.345 pJ on each
# edge of both clock pins, and 0.13 mW of leakage), above the 3 mW that the
# specification takes for an active macro. Nothing is added, so the figure is
# conservative by 2.5 mW a macro; sign-off takes no setting of 0.
[power]
workload = "test=workload"
# Power and drop are taken over the workload's steady window: back-to-back
# flits on every module, from 64 cycles after the first released flit until
# the link goes idle (1,920 core cycles). The run prints both ends.
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# FAULTS
# Each fault is planted in the released RTL, so the patched copy that the
# rehearsal's design reads is made again over it.
# The BIST engine's assertion, on the engines of the partition and the top alike
[[fault]]
patch = "tests/faults/bist_read_while_write.patch"
build = "make rtl-realign_guard designs-realign_guard"
fails = "bench"

# A receive reset that leaves status_enabled high, which the receive resets of test=resets and its reset sweep catch
[[fault]]
patch = "tests/faults/enabled_through_receive_reset.patch"
build = "make rtl-realign_guard designs-realign_guard"
fails = "bench"
