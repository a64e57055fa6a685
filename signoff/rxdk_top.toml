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
from = ["u_config/module_enable*", "u_align_control/ctrl_realign*", "u_config/lock_threshold*", "u_config/loss_threshold*"]
reason = "enable, realign and threshold levels, synchronized inside each partition, whose own run checks the synchronizers"

[[crossing]]
scheme = "static"
from = ["u_config/deskew*"]
reason = "feeds only the partitions' gearbox data registers; a write changes it only while the module shows itself disabled and writes nothing, and a core reset that returns it to its reset value is followed by a realign that discards every word written before it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/mbist_mode_q*", "u_tap/mbist_start_q*"]
to = ["u_mbist_control/u_tap_sync/stage_1*"]
reason = "memory BIST mode and start from the TAP, taken by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "other"
from = ["u_tap/mbist_mode_q*"]
to = ["u_module_*.bist_mode"]
reason = "memory BIST mode into the partitions, each of which takes it by a two-stage synchronizer on core_clk that its own run checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_control/mbist_done*"]
reason = "BIST done into the TAP, taken by a two-stage synchronizer on tck"

[[crossing]]
scheme = "other"
from = ["u_mbist_control/mbist_fail*"]
reason = "sticky fail bits, final on the core edge that loads done; the TAP captures them directly, and a capture that shows done finds them stable for at least two tck cycles"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_module_*.core_rst_n", "u_module_*.rx_rst_n"]
reason = "the partitions' reset pins, each taken by the partition's own reset synchronizer, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the core reset, released through this level's two-stage synchronizer; the receive resets reach only the partitions, whose own synchronizers the entry above takes"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset straight from its pin and holds it through shift and capture"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP registers directly so that the TAP is in Test-Logic-Reset with or without tck; tms is held high while it is released"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_module_*.scan_out"]
to = ["u_module_*.scan_in"]
reason = "scan chain hops into the partitions' chains, stitched after placement; no scan flop takes its scan input while scan_en is 0, and in shift mode every scan clock has one waveform and the hops are timed"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_module_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains through the partitions are stitched after placement; the ports stand in the RTL with the outputs tied low, and so do the partitions' chain inputs, which the stitching joins to the chains"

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
# Power and drop are taken over the workload's steady window: back-to-back
# flits on every module, from 64 cycles after the first released flit until
# the link goes idle (1,920 core cycles). The run prints both ends.
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
macro_mw.fakeram7_64x256 = 1.18

# BUMPS
# VDD and VSS bumps at 45 um alternate along three rows of eleven, VSS on the
# corners: 17 for VSS, whose drop read the higher, and 16 for VDD. Each bump's
# 16 um pad lies over the M9 straps, which stand 2 um wide at a 6 um pitch,
# and feeds the two straps of its net that run wholly under it, along the
# whole pad: each line holds nine feed points 2 um apart on one such strap.
# M9 is thin, and a single point at the pad's centre would push the bump's
# whole current through one spot of one strap. The floorplan writes these
# points to build/rxdk_top/reports/bumps.toml.
sources.VDD = [
    ["M9", 61.000, 17.470], ["M9", 61.000, 19.470], ["M9", 61.000, 21.470], ["M9", 61.000, 23.470], ["M9", 61.000, 25.470], ["M9", 61.000, 27.470], ["M9", 61.000, 29.470], ["M9", 61.000, 31.470], ["M9", 61.000, 33.470],
    ["M9", 67.000, 17.470], ["M9", 67.000, 19.470], ["M9", 67.000, 21.470], ["M9", 67.000, 23.470], ["M9", 67.000, 25.470], ["M9", 67.000, 27.470], ["M9", 67.000, 29.470], ["M9", 67.000, 31.470], ["M9", 67.000, 33.470],
    ["M9", 151.000, 17.470], ["M9", 151.000, 19.470], ["M9", 151.000, 21.470], ["M9", 151.000, 23.470], ["M9", 151.000, 25.470], ["M9", 151.000, 27.470], ["M9", 151.000, 29.470], ["M9", 151.000, 31.470], ["M9", 151.000, 33.470],
    ["M9", 157.000, 17.470], ["M9", 157.000, 19.470], ["M9", 157.000, 21.470], ["M9", 157.000, 23.470], ["M9", 157.000, 25.470], ["M9", 157.000, 27.470], ["M9", 157.000, 29.470], ["M9", 157.000, 31.470], ["M9", 157.000, 33.470],
    ["M9", 241.000, 17.470], ["M9", 241.000, 19.470], ["M9", 241.000, 21.470], ["M9", 241.000, 23.470], ["M9", 241.000, 25.470], ["M9", 241.000, 27.470], ["M9", 241.000, 29.470], ["M9", 241.000, 31.470], ["M9", 241.000, 33.470],
    ["M9", 247.000, 17.470], ["M9", 247.000, 19.470], ["M9", 247.000, 21.470], ["M9", 247.000, 23.470], ["M9", 247.000, 25.470], ["M9", 247.000, 27.470], ["M9", 247.000, 29.470], ["M9", 247.000, 31.470], ["M9", 247.000, 33.470],
    ["M9", 331.000, 17.470], ["M9", 331.000, 19.470], ["M9", 331.000, 21.470], ["M9", 331.000, 23.470], ["M9", 331.000, 25.470], ["M9", 331.000, 27.470], ["M9", 331.000, 29.470], ["M9", 331.000, 31.470], ["M9", 331.000, 33.470],
    ["M9", 337.000, 17.470], ["M9", 337.000, 19.470], ["M9", 337.000, 21.470], ["M9", 337.000, 23.470], ["M9", 337.000, 25.470], ["M9", 337.000, 27.470], ["M9", 337.000, 29.470], ["M9", 337.000, 31.470], ["M9", 337.000, 33.470],
    ["M9", 421.000, 17.470], ["M9", 421.000, 19.470], ["M9", 421.000, 21.470], ["M9", 421.000, 23.470], ["M9", 421.000, 25.470], ["M9", 421.000, 27.470], ["M9", 421.000, 29.470], ["M9", 421.000, 31.470], ["M9", 421.000, 33.470],
    ["M9", 427.000, 17.470], ["M9", 427.000, 19.470], ["M9", 427.000, 21.470], ["M9", 427.000, 23.470], ["M9", 427.000, 25.470], ["M9", 427.000, 27.470], ["M9", 427.000, 29.470], ["M9", 427.000, 31.470], ["M9", 427.000, 33.470],
    ["M9", 19.000, 62.470], ["M9", 19.000, 64.470], ["M9", 19.000, 66.470], ["M9", 19.000, 68.470], ["M9", 19.000, 70.470], ["M9", 19.000, 72.470], ["M9", 19.000, 74.470], ["M9", 19.000, 76.470], ["M9", 19.000, 78.470],
    ["M9", 25.000, 62.470], ["M9", 25.000, 64.470], ["M9", 25.000, 66.470], ["M9", 25.000, 68.470], ["M9", 25.000, 70.470], ["M9", 25.000, 72.470], ["M9", 25.000, 74.470], ["M9", 25.000, 76.470], ["M9", 25.000, 78.470],
    ["M9", 109.000, 62.470], ["M9", 109.000, 64.470], ["M9", 109.000, 66.470], ["M9", 109.000, 68.470], ["M9", 109.000, 70.470], ["M9", 109.000, 72.470], ["M9", 109.000, 74.470], ["M9", 109.000, 76.470], ["M9", 109.000, 78.470],
    ["M9", 115.000, 62.470], ["M9", 115.000, 64.470], ["M9", 115.000, 66.470], ["M9", 115.000, 68.470], ["M9", 115.000, 70.470], ["M9", 115.000, 72.470], ["M9", 115.000, 74.470], ["M9", 115.000, 76.470], ["M9", 115.000, 78.470],
    ["M9", 199.000, 62.470], ["M9", 199.000, 64.470], ["M9", 199.000, 66.470], ["M9", 199.000, 68.470], ["M9", 199.000, 70.470], ["M9", 199.000, 72.470], ["M9", 199.000, 74.470], ["M9", 199.000, 76.470], ["M9", 199.000, 78.470],
    ["M9", 205.000, 62.470], ["M9", 205.000, 64.470], ["M9", 205.000, 66.470], ["M9", 205.000, 68.470], ["M9", 205.000, 70.470], ["M9", 205.000, 72.470], ["M9", 205.000, 74.470], ["M9", 205.000, 76.470], ["M9", 205.000, 78.470],
    ["M9", 289.000, 62.470], ["M9", 289.000, 64.470], ["M9", 289.000, 66.470], ["M9", 289.000, 68.470], ["M9", 289.000, 70.470], ["M9", 289.000, 72.470], ["M9", 289.000, 74.470], ["M9", 289.000, 76.470], ["M9", 289.000, 78.470],
    ["M9", 295.000, 62.470], ["M9", 295.000, 64.470], ["M9", 295.000, 66.470], ["M9", 295.000, 68.470], ["M9", 295.000, 70.470], ["M9", 295.000, 72.470], ["M9", 295.000, 74.470], ["M9", 295.000, 76.470], ["M9", 295.000, 78.470],
    ["M9", 379.000, 62.470], ["M9", 379.000, 64.470], ["M9", 379.000, 66.470], ["M9", 379.000, 68.470], ["M9", 379.000, 70.470], ["M9", 379.000, 72.470], ["M9", 379.000, 74.470], ["M9", 379.000, 76.470], ["M9", 379.000, 78.470],
    ["M9", 385.000, 62.470], ["M9", 385.000, 64.470], ["M9", 385.000, 66.470], ["M9", 385.000, 68.470], ["M9", 385.000, 70.470], ["M9", 385.000, 72.470], ["M9", 385.000, 74.470], ["M9", 385.000, 76.470], ["M9", 385.000, 78.470],
    ["M9", 469.000, 62.470], ["M9", 469.000, 64.470], ["M9", 469.000, 66.470], ["M9", 469.000, 68.470], ["M9", 469.000, 70.470], ["M9", 469.000, 72.470], ["M9", 469.000, 74.470], ["M9", 469.000, 76.470], ["M9", 469.000, 78.470],
    ["M9", 475.000, 62.470], ["M9", 475.000, 64.470], ["M9", 475.000, 66.470], ["M9", 475.000, 68.470], ["M9", 475.000, 70.470], ["M9", 475.000, 72.470], ["M9", 475.000, 74.470], ["M9", 475.000, 76.470], ["M9", 475.000, 78.470],
    ["M9", 61.000, 107.470], ["M9", 61.000, 109.470], ["M9", 61.000, 111.470], ["M9", 61.000, 113.470], ["M9", 61.000, 115.470], ["M9", 61.000, 117.470], ["M9", 61.000, 119.470], ["M9", 61.000, 121.470], ["M9", 61.000, 123.470],
    ["M9", 67.000, 107.470], ["M9", 67.000, 109.470], ["M9", 67.000, 111.470], ["M9", 67.000, 113.470], ["M9", 67.000, 115.470], ["M9", 67.000, 117.470], ["M9", 67.000, 119.470], ["M9", 67.000, 121.470], ["M9", 67.000, 123.470],
    ["M9", 151.000, 107.470], ["M9", 151.000, 109.470], ["M9", 151.000, 111.470], ["M9", 151.000, 113.470], ["M9", 151.000, 115.470], ["M9", 151.000, 117.470], ["M9", 151.000, 119.470], ["M9", 151.000, 121.470], ["M9", 151.000, 123.470],
    ["M9", 157.000, 107.470], ["M9", 157.000, 109.470], ["M9", 157.000, 111.470], ["M9", 157.000, 113.470], ["M9", 157.000, 115.470], ["M9", 157.000, 117.470], ["M9", 157.000, 119.470], ["M9", 157.000, 121.470], ["M9", 157.000, 123.470],
    ["M9", 241.000, 107.470], ["M9", 241.000, 109.470], ["M9", 241.000, 111.470], ["M9", 241.000, 113.470], ["M9", 241.000, 115.470], ["M9", 241.000, 117.470], ["M9", 241.000, 119.470], ["M9", 241.000, 121.470], ["M9", 241.000, 123.470],
    ["M9", 247.000, 107.470], ["M9", 247.000, 109.470], ["M9", 247.000, 111.470], ["M9", 247.000, 113.470], ["M9", 247.000, 115.470], ["M9", 247.000, 117.470], ["M9", 247.000, 119.470], ["M9", 247.000, 121.470], ["M9", 247.000, 123.470],
    ["M9", 331.000, 107.470], ["M9", 331.000, 109.470], ["M9", 331.000, 111.470], ["M9", 331.000, 113.470], ["M9", 331.000, 115.470], ["M9", 331.000, 117.470], ["M9", 331.000, 119.470], ["M9", 331.000, 121.470], ["M9", 331.000, 123.470],
    ["M9", 337.000, 107.470], ["M9", 337.000, 109.470], ["M9", 337.000, 111.470], ["M9", 337.000, 113.470], ["M9", 337.000, 115.470], ["M9", 337.000, 117.470], ["M9", 337.000, 119.470], ["M9", 337.000, 121.470], ["M9", 337.000, 123.470],
    ["M9", 421.000, 107.470], ["M9", 421.000, 109.470], ["M9", 421.000, 111.470], ["M9", 421.000, 113.470], ["M9", 421.000, 115.470], ["M9", 421.000, 117.470], ["M9", 421.000, 119.470], ["M9", 421.000, 121.470], ["M9", 421.000, 123.470],
    ["M9", 427.000, 107.470], ["M9", 427.000, 109.470], ["M9", 427.000, 111.470], ["M9", 427.000, 113.470], ["M9", 427.000, 115.470], ["M9", 427.000, 117.470], ["M9", 427.000, 119.470], ["M9", 427.000, 121.470], ["M9", 427.000, 123.470],
]

sources.VSS = [
    ["M9", 16.000, 17.470], ["M9", 16.000, 19.470], ["M9", 16.000, 21.470], ["M9", 16.000, 23.470], ["M9", 16.000, 25.470], ["M9", 16.000, 27.470], ["M9", 16.000, 29.470], ["M9", 16.000, 31.470], ["M9", 16.000, 33.470],
    ["M9", 22.000, 17.470], ["M9", 22.000, 19.470], ["M9", 22.000, 21.470], ["M9", 22.000, 23.470], ["M9", 22.000, 25.470], ["M9", 22.000, 27.470], ["M9", 22.000, 29.470], ["M9", 22.000, 31.470], ["M9", 22.000, 33.470],
    ["M9", 106.000, 17.470], ["M9", 106.000, 19.470], ["M9", 106.000, 21.470], ["M9", 106.000, 23.470], ["M9", 106.000, 25.470], ["M9", 106.000, 27.470], ["M9", 106.000, 29.470], ["M9", 106.000, 31.470], ["M9", 106.000, 33.470],
    ["M9", 112.000, 17.470], ["M9", 112.000, 19.470], ["M9", 112.000, 21.470], ["M9", 112.000, 23.470], ["M9", 112.000, 25.470], ["M9", 112.000, 27.470], ["M9", 112.000, 29.470], ["M9", 112.000, 31.470], ["M9", 112.000, 33.470],
    ["M9", 196.000, 17.470], ["M9", 196.000, 19.470], ["M9", 196.000, 21.470], ["M9", 196.000, 23.470], ["M9", 196.000, 25.470], ["M9", 196.000, 27.470], ["M9", 196.000, 29.470], ["M9", 196.000, 31.470], ["M9", 196.000, 33.470],
    ["M9", 202.000, 17.470], ["M9", 202.000, 19.470], ["M9", 202.000, 21.470], ["M9", 202.000, 23.470], ["M9", 202.000, 25.470], ["M9", 202.000, 27.470], ["M9", 202.000, 29.470], ["M9", 202.000, 31.470], ["M9", 202.000, 33.470],
    ["M9", 286.000, 17.470], ["M9", 286.000, 19.470], ["M9", 286.000, 21.470], ["M9", 286.000, 23.470], ["M9", 286.000, 25.470], ["M9", 286.000, 27.470], ["M9", 286.000, 29.470], ["M9", 286.000, 31.470], ["M9", 286.000, 33.470],
    ["M9", 292.000, 17.470], ["M9", 292.000, 19.470], ["M9", 292.000, 21.470], ["M9", 292.000, 23.470], ["M9", 292.000, 25.470], ["M9", 292.000, 27.470], ["M9", 292.000, 29.470], ["M9", 292.000, 31.470], ["M9", 292.000, 33.470],
    ["M9", 376.000, 17.470], ["M9", 376.000, 19.470], ["M9", 376.000, 21.470], ["M9", 376.000, 23.470], ["M9", 376.000, 25.470], ["M9", 376.000, 27.470], ["M9", 376.000, 29.470], ["M9", 376.000, 31.470], ["M9", 376.000, 33.470],
    ["M9", 382.000, 17.470], ["M9", 382.000, 19.470], ["M9", 382.000, 21.470], ["M9", 382.000, 23.470], ["M9", 382.000, 25.470], ["M9", 382.000, 27.470], ["M9", 382.000, 29.470], ["M9", 382.000, 31.470], ["M9", 382.000, 33.470],
    ["M9", 466.000, 17.470], ["M9", 466.000, 19.470], ["M9", 466.000, 21.470], ["M9", 466.000, 23.470], ["M9", 466.000, 25.470], ["M9", 466.000, 27.470], ["M9", 466.000, 29.470], ["M9", 466.000, 31.470], ["M9", 466.000, 33.470],
    ["M9", 472.000, 17.470], ["M9", 472.000, 19.470], ["M9", 472.000, 21.470], ["M9", 472.000, 23.470], ["M9", 472.000, 25.470], ["M9", 472.000, 27.470], ["M9", 472.000, 29.470], ["M9", 472.000, 31.470], ["M9", 472.000, 33.470],
    ["M9", 64.000, 62.470], ["M9", 64.000, 64.470], ["M9", 64.000, 66.470], ["M9", 64.000, 68.470], ["M9", 64.000, 70.470], ["M9", 64.000, 72.470], ["M9", 64.000, 74.470], ["M9", 64.000, 76.470], ["M9", 64.000, 78.470],
    ["M9", 70.000, 62.470], ["M9", 70.000, 64.470], ["M9", 70.000, 66.470], ["M9", 70.000, 68.470], ["M9", 70.000, 70.470], ["M9", 70.000, 72.470], ["M9", 70.000, 74.470], ["M9", 70.000, 76.470], ["M9", 70.000, 78.470],
    ["M9", 154.000, 62.470], ["M9", 154.000, 64.470], ["M9", 154.000, 66.470], ["M9", 154.000, 68.470], ["M9", 154.000, 70.470], ["M9", 154.000, 72.470], ["M9", 154.000, 74.470], ["M9", 154.000, 76.470], ["M9", 154.000, 78.470],
    ["M9", 160.000, 62.470], ["M9", 160.000, 64.470], ["M9", 160.000, 66.470], ["M9", 160.000, 68.470], ["M9", 160.000, 70.470], ["M9", 160.000, 72.470], ["M9", 160.000, 74.470], ["M9", 160.000, 76.470], ["M9", 160.000, 78.470],
    ["M9", 244.000, 62.470], ["M9", 244.000, 64.470], ["M9", 244.000, 66.470], ["M9", 244.000, 68.470], ["M9", 244.000, 70.470], ["M9", 244.000, 72.470], ["M9", 244.000, 74.470], ["M9", 244.000, 76.470], ["M9", 244.000, 78.470],
    ["M9", 250.000, 62.470], ["M9", 250.000, 64.470], ["M9", 250.000, 66.470], ["M9", 250.000, 68.470], ["M9", 250.000, 70.470], ["M9", 250.000, 72.470], ["M9", 250.000, 74.470], ["M9", 250.000, 76.470], ["M9", 250.000, 78.470],
    ["M9", 334.000, 62.470], ["M9", 334.000, 64.470], ["M9", 334.000, 66.470], ["M9", 334.000, 68.470], ["M9", 334.000, 70.470], ["M9", 334.000, 72.470], ["M9", 334.000, 74.470], ["M9", 334.000, 76.470], ["M9", 334.000, 78.470],
    ["M9", 340.000, 62.470], ["M9", 340.000, 64.470], ["M9", 340.000, 66.470], ["M9", 340.000, 68.470], ["M9", 340.000, 70.470], ["M9", 340.000, 72.470], ["M9", 340.000, 74.470], ["M9", 340.000, 76.470], ["M9", 340.000, 78.470],
    ["M9", 424.000, 62.470], ["M9", 424.000, 64.470], ["M9", 424.000, 66.470], ["M9", 424.000, 68.470], ["M9", 424.000, 70.470], ["M9", 424.000, 72.470], ["M9", 424.000, 74.470], ["M9", 424.000, 76.470], ["M9", 424.000, 78.470],
    ["M9", 430.000, 62.470], ["M9", 430.000, 64.470], ["M9", 430.000, 66.470], ["M9", 430.000, 68.470], ["M9", 430.000, 70.470], ["M9", 430.000, 72.470], ["M9", 430.000, 74.470], ["M9", 430.000, 76.470], ["M9", 430.000, 78.470],
    ["M9", 16.000, 107.470], ["M9", 16.000, 109.470], ["M9", 16.000, 111.470], ["M9", 16.000, 113.470], ["M9", 16.000, 115.470], ["M9", 16.000, 117.470], ["M9", 16.000, 119.470], ["M9", 16.000, 121.470], ["M9", 16.000, 123.470],
    ["M9", 22.000, 107.470], ["M9", 22.000, 109.470], ["M9", 22.000, 111.470], ["M9", 22.000, 113.470], ["M9", 22.000, 115.470], ["M9", 22.000, 117.470], ["M9", 22.000, 119.470], ["M9", 22.000, 121.470], ["M9", 22.000, 123.470],
    ["M9", 106.000, 107.470], ["M9", 106.000, 109.470], ["M9", 106.000, 111.470], ["M9", 106.000, 113.470], ["M9", 106.000, 115.470], ["M9", 106.000, 117.470], ["M9", 106.000, 119.470], ["M9", 106.000, 121.470], ["M9", 106.000, 123.470],
    ["M9", 112.000, 107.470], ["M9", 112.000, 109.470], ["M9", 112.000, 111.470], ["M9", 112.000, 113.470], ["M9", 112.000, 115.470], ["M9", 112.000, 117.470], ["M9", 112.000, 119.470], ["M9", 112.000, 121.470], ["M9", 112.000, 123.470],
    ["M9", 196.000, 107.470], ["M9", 196.000, 109.470], ["M9", 196.000, 111.470], ["M9", 196.000, 113.470], ["M9", 196.000, 115.470], ["M9", 196.000, 117.470], ["M9", 196.000, 119.470], ["M9", 196.000, 121.470], ["M9", 196.000, 123.470],
    ["M9", 202.000, 107.470], ["M9", 202.000, 109.470], ["M9", 202.000, 111.470], ["M9", 202.000, 113.470], ["M9", 202.000, 115.470], ["M9", 202.000, 117.470], ["M9", 202.000, 119.470], ["M9", 202.000, 121.470], ["M9", 202.000, 123.470],
    ["M9", 286.000, 107.470], ["M9", 286.000, 109.470], ["M9", 286.000, 111.470], ["M9", 286.000, 113.470], ["M9", 286.000, 115.470], ["M9", 286.000, 117.470], ["M9", 286.000, 119.470], ["M9", 286.000, 121.470], ["M9", 286.000, 123.470],
    ["M9", 292.000, 107.470], ["M9", 292.000, 109.470], ["M9", 292.000, 111.470], ["M9", 292.000, 113.470], ["M9", 292.000, 115.470], ["M9", 292.000, 117.470], ["M9", 292.000, 119.470], ["M9", 292.000, 121.470], ["M9", 292.000, 123.470],
    ["M9", 376.000, 107.470], ["M9", 376.000, 109.470], ["M9", 376.000, 111.470], ["M9", 376.000, 113.470], ["M9", 376.000, 115.470], ["M9", 376.000, 117.470], ["M9", 376.000, 119.470], ["M9", 376.000, 121.470], ["M9", 376.000, 123.470],
    ["M9", 382.000, 107.470], ["M9", 382.000, 109.470], ["M9", 382.000, 111.470], ["M9", 382.000, 113.470], ["M9", 382.000, 115.470], ["M9", 382.000, 117.470], ["M9", 382.000, 119.470], ["M9", 382.000, 121.470], ["M9", 382.000, 123.470],
    ["M9", 466.000, 107.470], ["M9", 466.000, 109.470], ["M9", 466.000, 111.470], ["M9", 466.000, 113.470], ["M9", 466.000, 115.470], ["M9", 466.000, 117.470], ["M9", 466.000, 119.470], ["M9", 466.000, 121.470], ["M9", 466.000, 123.470],
    ["M9", 472.000, 107.470], ["M9", 472.000, 109.470], ["M9", 472.000, 111.470], ["M9", 472.000, 113.470], ["M9", 472.000, 115.470], ["M9", 472.000, 117.470], ["M9", 472.000, 119.470], ["M9", 472.000, 121.470], ["M9", 472.000, 123.470],
]

# FAULTS
# Each breaks one design invariant, which its assertion reports before any check of the testbench
[[fault]]
patch = "tests/faults/release_unwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_after_alignment.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gray_binary.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_read_while_write.patch"
fails = "bench"

# A top that waits for restarts while a module is down, which only the reset sweep of test=resets catches
[[fault]]
patch = "tests/faults/restart_ignores_module_down.patch"
fails = "bench"
