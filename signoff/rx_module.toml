include = "signoff/rx_module.limits.toml"
design = "designs/rx_module.json"

[files]
synth = "build/rx_module/synth.v"
def = "build/rx_module/finish.def"
gds = "build/rx_module/finish.gds"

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
scheme = "synchroniser"
from = ["ctrl_lock_threshold", "ctrl_loss_threshold"]
reason = "thresholds from core_clk registers at the top, which a write or a core reset can change while the module runs; each bit is taken by a two-stage synchronizer on rx_clk, and the detector uses a value only after three equal samples"

[[crossing]]
scheme = "static"
from = ["ctrl_deskew"]
reason = "feeds only the gearboxes' data registers; a write changes it only while the module shows itself disabled and writes nothing, and a core reset that returns it to its reset value is followed by a realign that discards every word written before it"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "memory BIST mode from the TAP, taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["hold_request", "u_hold_sync/stage_2"]
reason = "memory BIST handover: the request to hold the receive writes, taken by a two-stage synchronizer on rx_clk, and the hold itself, taken back by one on core_clk before the write port changes hands"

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
# The BIST engine's assertion, on the engines of the partition and the top alike
[[fault]]
patch = "tests/faults/bist_read_while_write.patch"
fails = "bench"

# A receive reset that leaves status_enabled high, which the receive resets of test=resets and its reset sweep catch
[[fault]]
patch = "tests/faults/enabled_through_receive_reset.patch"
fails = "bench"

# The write enable of the register files and the pointer's count gated by the
# receive reset through logic, as released, which only the reset-hold check sees
[[fault]]
name = "write_counted_through_reset"
patch = "tests/faults/write_counted_through_reset.patch"
command = "make reset-holds"
says = "FAIL register u_write_control.write_count"

# The register files' write port handed over on the raw mode, as released, which
# only test=mbist_sweep on the flow's simulator catches: the bench's simulator
# writes the register files one receive edge early and hides it
[[fault]]
name = "port_handed_on_raw_mode"
patch = "tests/faults/port_handed_on_raw_mode.patch"
command = "bash tools/bench_sim.sh --out build/bench_sim/fault +test=mbist_sweep"
says = "FAIL bench_sim: +test=mbist_sweep"
