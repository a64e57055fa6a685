include = "signoff/rxdk_top.limits.toml"
design = "designs/rxdk_top.json"

[vars]
partition_views = "build/rx_module/views"

[files]
synth = "build/rxdk_top/synth.v"
def = "build/rxdk_top/finish.def"
gds = "build/rxdk_top/finish.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/rxdk_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rxdk_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/rxdk_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/rxdk_top/mbist.sdc"]

# PORT BUDGETS
# The functional budgets hold in shift mode too, against the 10 ns clocks
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "flit_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rx_module"
lef = "$partition_views/rx_module.lef"
gds = "build/rx_module/finish.gds"
lib = { slow = "$partition_views/rx_module_slow.lib", typical = "$partition_views/rx_module_typical.lib", fast = "$partition_views/rx_module_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_module_*/wr_ptr_gray"]
reason = "Gray-coded write pointers, one bit changing per step, each bit taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_module_*/status_*"]
reason = "status levels of each partition, each taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["u_config/module_enable*", "u_align_control/ctrl_realign*"]
reason = "enable and realign levels, synchronized inside each partition, whose own run checks the synchronizers"

[[crossing]]
scheme = "static"
from = ["u_config/deskew*", "u_config/lock_threshold*", "u_config/loss_threshold*"]
reason = "written only while the module shows itself disabled, and read only after the enable that follows has passed the partition's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_mode_q*", "u_tap/mbist_start_q*"]
to = ["u_mbist_control/u_tap_sync/stage_1*"]
reason = "memory BIST mode and start from the TAP, taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "static"
from = ["u_tap/mbist_mode_q*"]
reason = "selects the BIST ports of the partitions and the capture RAMs; changed only while BIST is stopped, and the engines start at least 8 core cycles after the synchronized mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_control/mbist_done*"]
reason = "BIST done into the TAP, taken by a two-stage synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["u_mbist_control/mbist_fail*"]
reason = "sticky fail bits, final on the core edge that loads done; the TAP captures them directly, and a capture that shows done finds them stable for at least two tck cycles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each released through a two-stage synchronizer at this level or in the partition"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset straight from its pin and holds it through shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP registers directly so that the TAP is in Test-Logic-Reset with or without tck; tms is held high while it is released"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains through the partitions are stitched after placement; the ports stand in the RTL with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of clock domain and at the end of every chain"

# POWER
# The capture RAM's Liberty gives 2.82 mW at 1 GHz (1.345 pJ on each edge of
# its clock pin, and 0.13 mW of leakage), and its data pins add a few uW. The
# 1.18 mW added brings each to the 4 mW that the specification takes while
# capturing, so the figure is exact for a capturing RAM and conservative for
# an idle one. Each partition counts with its own run's power.
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 1.18

# BUMPS
# VDD and VSS bumps at 45 um alternate along three rows of eleven. Each bump's
# 16 um pad lies on the M9 strap of its net and feeds it along the whole pad,
# so each bump is nine feed points 2 um apart on that strap, one line a bump.
# M9 is thin, and a single point at the pad's centre would push the bump's
# whole current through one spot of the strap. The floorplan writes these
# points to build/rxdk_top/reports/bumps.toml.
sources.VDD = [
    ["M9", 17.460, 17.470], ["M9", 17.460, 19.470], ["M9", 17.460, 21.470], ["M9", 17.460, 23.470], ["M9", 17.460, 25.470], ["M9", 17.460, 27.470], ["M9", 17.460, 29.470], ["M9", 17.460, 31.470], ["M9", 17.460, 33.470],
    ["M9", 107.460, 17.470], ["M9", 107.460, 19.470], ["M9", 107.460, 21.470], ["M9", 107.460, 23.470], ["M9", 107.460, 25.470], ["M9", 107.460, 27.470], ["M9", 107.460, 29.470], ["M9", 107.460, 31.470], ["M9", 107.460, 33.470],
    ["M9", 197.460, 17.470], ["M9", 197.460, 19.470], ["M9", 197.460, 21.470], ["M9", 197.460, 23.470], ["M9", 197.460, 25.470], ["M9", 197.460, 27.470], ["M9", 197.460, 29.470], ["M9", 197.460, 31.470], ["M9", 197.460, 33.470],
    ["M9", 287.460, 17.470], ["M9", 287.460, 19.470], ["M9", 287.460, 21.470], ["M9", 287.460, 23.470], ["M9", 287.460, 25.470], ["M9", 287.460, 27.470], ["M9", 287.460, 29.470], ["M9", 287.460, 31.470], ["M9", 287.460, 33.470],
    ["M9", 377.460, 17.470], ["M9", 377.460, 19.470], ["M9", 377.460, 21.470], ["M9", 377.460, 23.470], ["M9", 377.460, 25.470], ["M9", 377.460, 27.470], ["M9", 377.460, 29.470], ["M9", 377.460, 31.470], ["M9", 377.460, 33.470],
    ["M9", 467.460, 17.470], ["M9", 467.460, 19.470], ["M9", 467.460, 21.470], ["M9", 467.460, 23.470], ["M9", 467.460, 25.470], ["M9", 467.460, 27.470], ["M9", 467.460, 29.470], ["M9", 467.460, 31.470], ["M9", 467.460, 33.470],
    ["M9", 62.460, 62.470], ["M9", 62.460, 64.470], ["M9", 62.460, 66.470], ["M9", 62.460, 68.470], ["M9", 62.460, 70.470], ["M9", 62.460, 72.470], ["M9", 62.460, 74.470], ["M9", 62.460, 76.470], ["M9", 62.460, 78.470],
    ["M9", 152.460, 62.470], ["M9", 152.460, 64.470], ["M9", 152.460, 66.470], ["M9", 152.460, 68.470], ["M9", 152.460, 70.470], ["M9", 152.460, 72.470], ["M9", 152.460, 74.470], ["M9", 152.460, 76.470], ["M9", 152.460, 78.470],
    ["M9", 242.460, 62.470], ["M9", 242.460, 64.470], ["M9", 242.460, 66.470], ["M9", 242.460, 68.470], ["M9", 242.460, 70.470], ["M9", 242.460, 72.470], ["M9", 242.460, 74.470], ["M9", 242.460, 76.470], ["M9", 242.460, 78.470],
    ["M9", 332.460, 62.470], ["M9", 332.460, 64.470], ["M9", 332.460, 66.470], ["M9", 332.460, 68.470], ["M9", 332.460, 70.470], ["M9", 332.460, 72.470], ["M9", 332.460, 74.470], ["M9", 332.460, 76.470], ["M9", 332.460, 78.470],
    ["M9", 422.460, 62.470], ["M9", 422.460, 64.470], ["M9", 422.460, 66.470], ["M9", 422.460, 68.470], ["M9", 422.460, 70.470], ["M9", 422.460, 72.470], ["M9", 422.460, 74.470], ["M9", 422.460, 76.470], ["M9", 422.460, 78.470],
    ["M9", 17.460, 107.470], ["M9", 17.460, 109.470], ["M9", 17.460, 111.470], ["M9", 17.460, 113.470], ["M9", 17.460, 115.470], ["M9", 17.460, 117.470], ["M9", 17.460, 119.470], ["M9", 17.460, 121.470], ["M9", 17.460, 123.470],
    ["M9", 107.460, 107.470], ["M9", 107.460, 109.470], ["M9", 107.460, 111.470], ["M9", 107.460, 113.470], ["M9", 107.460, 115.470], ["M9", 107.460, 117.470], ["M9", 107.460, 119.470], ["M9", 107.460, 121.470], ["M9", 107.460, 123.470],
    ["M9", 197.460, 107.470], ["M9", 197.460, 109.470], ["M9", 197.460, 111.470], ["M9", 197.460, 113.470], ["M9", 197.460, 115.470], ["M9", 197.460, 117.470], ["M9", 197.460, 119.470], ["M9", 197.460, 121.470], ["M9", 197.460, 123.470],
    ["M9", 287.460, 107.470], ["M9", 287.460, 109.470], ["M9", 287.460, 111.470], ["M9", 287.460, 113.470], ["M9", 287.460, 115.470], ["M9", 287.460, 117.470], ["M9", 287.460, 119.470], ["M9", 287.460, 121.470], ["M9", 287.460, 123.470],
    ["M9", 377.460, 107.470], ["M9", 377.460, 109.470], ["M9", 377.460, 111.470], ["M9", 377.460, 113.470], ["M9", 377.460, 115.470], ["M9", 377.460, 117.470], ["M9", 377.460, 119.470], ["M9", 377.460, 121.470], ["M9", 377.460, 123.470],
    ["M9", 467.460, 107.470], ["M9", 467.460, 109.470], ["M9", 467.460, 111.470], ["M9", 467.460, 113.470], ["M9", 467.460, 115.470], ["M9", 467.460, 117.470], ["M9", 467.460, 119.470], ["M9", 467.460, 121.470], ["M9", 467.460, 123.470],
]

sources.VSS = [
    ["M9", 67.860, 17.470], ["M9", 67.860, 19.470], ["M9", 67.860, 21.470], ["M9", 67.860, 23.470], ["M9", 67.860, 25.470], ["M9", 67.860, 27.470], ["M9", 67.860, 29.470], ["M9", 67.860, 31.470], ["M9", 67.860, 33.470],
    ["M9", 157.860, 17.470], ["M9", 157.860, 19.470], ["M9", 157.860, 21.470], ["M9", 157.860, 23.470], ["M9", 157.860, 25.470], ["M9", 157.860, 27.470], ["M9", 157.860, 29.470], ["M9", 157.860, 31.470], ["M9", 157.860, 33.470],
    ["M9", 247.860, 17.470], ["M9", 247.860, 19.470], ["M9", 247.860, 21.470], ["M9", 247.860, 23.470], ["M9", 247.860, 25.470], ["M9", 247.860, 27.470], ["M9", 247.860, 29.470], ["M9", 247.860, 31.470], ["M9", 247.860, 33.470],
    ["M9", 337.860, 17.470], ["M9", 337.860, 19.470], ["M9", 337.860, 21.470], ["M9", 337.860, 23.470], ["M9", 337.860, 25.470], ["M9", 337.860, 27.470], ["M9", 337.860, 29.470], ["M9", 337.860, 31.470], ["M9", 337.860, 33.470],
    ["M9", 427.860, 17.470], ["M9", 427.860, 19.470], ["M9", 427.860, 21.470], ["M9", 427.860, 23.470], ["M9", 427.860, 25.470], ["M9", 427.860, 27.470], ["M9", 427.860, 29.470], ["M9", 427.860, 31.470], ["M9", 427.860, 33.470],
    ["M9", 22.860, 62.470], ["M9", 22.860, 64.470], ["M9", 22.860, 66.470], ["M9", 22.860, 68.470], ["M9", 22.860, 70.470], ["M9", 22.860, 72.470], ["M9", 22.860, 74.470], ["M9", 22.860, 76.470], ["M9", 22.860, 78.470],
    ["M9", 112.860, 62.470], ["M9", 112.860, 64.470], ["M9", 112.860, 66.470], ["M9", 112.860, 68.470], ["M9", 112.860, 70.470], ["M9", 112.860, 72.470], ["M9", 112.860, 74.470], ["M9", 112.860, 76.470], ["M9", 112.860, 78.470],
    ["M9", 202.860, 62.470], ["M9", 202.860, 64.470], ["M9", 202.860, 66.470], ["M9", 202.860, 68.470], ["M9", 202.860, 70.470], ["M9", 202.860, 72.470], ["M9", 202.860, 74.470], ["M9", 202.860, 76.470], ["M9", 202.860, 78.470],
    ["M9", 292.860, 62.470], ["M9", 292.860, 64.470], ["M9", 292.860, 66.470], ["M9", 292.860, 68.470], ["M9", 292.860, 70.470], ["M9", 292.860, 72.470], ["M9", 292.860, 74.470], ["M9", 292.860, 76.470], ["M9", 292.860, 78.470],
    ["M9", 382.860, 62.470], ["M9", 382.860, 64.470], ["M9", 382.860, 66.470], ["M9", 382.860, 68.470], ["M9", 382.860, 70.470], ["M9", 382.860, 72.470], ["M9", 382.860, 74.470], ["M9", 382.860, 76.470], ["M9", 382.860, 78.470],
    ["M9", 472.860, 62.470], ["M9", 472.860, 64.470], ["M9", 472.860, 66.470], ["M9", 472.860, 68.470], ["M9", 472.860, 70.470], ["M9", 472.860, 72.470], ["M9", 472.860, 74.470], ["M9", 472.860, 76.470], ["M9", 472.860, 78.470],
    ["M9", 67.860, 107.470], ["M9", 67.860, 109.470], ["M9", 67.860, 111.470], ["M9", 67.860, 113.470], ["M9", 67.860, 115.470], ["M9", 67.860, 117.470], ["M9", 67.860, 119.470], ["M9", 67.860, 121.470], ["M9", 67.860, 123.470],
    ["M9", 157.860, 107.470], ["M9", 157.860, 109.470], ["M9", 157.860, 111.470], ["M9", 157.860, 113.470], ["M9", 157.860, 115.470], ["M9", 157.860, 117.470], ["M9", 157.860, 119.470], ["M9", 157.860, 121.470], ["M9", 157.860, 123.470],
    ["M9", 247.860, 107.470], ["M9", 247.860, 109.470], ["M9", 247.860, 111.470], ["M9", 247.860, 113.470], ["M9", 247.860, 115.470], ["M9", 247.860, 117.470], ["M9", 247.860, 119.470], ["M9", 247.860, 121.470], ["M9", 247.860, 123.470],
    ["M9", 337.860, 107.470], ["M9", 337.860, 109.470], ["M9", 337.860, 111.470], ["M9", 337.860, 113.470], ["M9", 337.860, 115.470], ["M9", 337.860, 117.470], ["M9", 337.860, 119.470], ["M9", 337.860, 121.470], ["M9", 337.860, 123.470],
    ["M9", 427.860, 107.470], ["M9", 427.860, 109.470], ["M9", 427.860, 111.470], ["M9", 427.860, 113.470], ["M9", 427.860, 115.470], ["M9", 427.860, 117.470], ["M9", 427.860, 119.470], ["M9", 427.860, 121.470], ["M9", 427.860, 123.470],
]
