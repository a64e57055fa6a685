# Guillemot-RXDK

Guillemot-RXDK is the receive deskew and flit-alignment unit of one four-module UCIe link, in ASAP7 at 1.0 GHz. Each of the four partitions (`rx_module`, one layout placed four times) locks the valid framing of its module, deskews 16 lanes and writes one 512-bit slice per flit into an elastic buffer of eight register files. The top (`rxdk_top`) aligns the four modules, releases one 2048-bit flit per core cycle on `flit_data`, and keeps the last 64 flits in a capture buffer. Configuration uses 64-bit packets; scan, memory BIST and an IEEE 1149.1 TAP cover production test.

![The finished top: four partitions on the south edge, the capture RAM pairs above them](doc/images/rxdk_top_layout.png)

**Release 1.1** adds spare cells to both levels of Release 1.0, as an ECO on the routed 1.0 databases that moves no 1.0 cell: 17 clusters in the partition and 58 at the top, each within 25 um of every standard cell. `make signoff` now builds the 1.0 databases by their own rules, adds the spares and signs off 1.1. **Release 1.1** is the design of commit 2207d15, signed off by one run of `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty `build/` (run `rel11-1`, 93 min 50 s). `signoff run` gave SIGNOFF PASS with its release bars for `rx_module_spares` (run `rx11-r1`, 31 checks) and `rxdk_top_spares` (run `top11-r1`, 32 checks), with the figures of the record runs `rx11-s1` and `top11-s1`, and every project step passed. Every timing, power and IR-drop figure of 1.0 is kept to 0.3 ps (section Release 1.1 below, record in `runs/release_1_1.rst`). The commits after 2207d15 change the reset bench, the rehearsal's configurations, the 1.1 and rehearsal tops' planted faults, records and documents, and no file that builds 1.1. Release 1.1 was signed off again with the new reset bench on commit 8a7e41d, by the same command from a fresh clone (run `rel12-1`, 103 min 7 s): SIGNOFF PASS for `rx_module_spares` (`rx11-r2`, 31 checks) and `rxdk_top_spares` (`top11-r2`, 32 checks) with every figure of `rx11-r1` and `top11-r1` but the RTL simulation time, and every project step passed. A metal-only ECO on the 1.1 partition is rehearsed and signed off at both levels, and not released. The commits after 8a7e41d change records, documents and one recorded test case (`tests/cases/bench`) only.

**Release 1.0** is the design of commit c887bc9, signed off by one run of `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with an empty `build/` (run `rel-2`, 49 min 53 s, record in `runs/release_runs.rst`). `signoff run` gave SIGNOFF PASS with its release bars for `rx_module` (run `rx-r1`, 30 checks) and for `rxdk_top` (run `top-r1`, 31 checks, with `rx-r1` as the partition's run), and every project check of the run passed. The commits after c887bc9 change the testbench, the protocol model, the sign-off faults, records and documents, and no file that builds the design. Release 1.0 was signed off again on commit 892b921, with the reset sweep that closes R27 in the testbench, by the same command from a fresh clone (run `rel-3`, record in `runs/release_runs.rst`). Both levels gave SIGNOFF PASS with every figure of `rel-2`, and every project step passed. On the 1.1 release commit 2207d15, `make signoff-1.0 SIGNOFF_FLAGS=--release` from a fresh clone signed off 1.0 once more with the same figures (run `rel-4`: `rx-r3`, `top-r3`). Figures name their runs, which `runs/runs.csv` lists with their commits; the sign-off records are in `runs/signoff.csv`, written by the `--record` run `rel-1` of the same layouts (`rx-s7`, `top-s5`).

## Targets and results

All figures are from `rel-2` at commit c887bc9 unless the run column says otherwise. The run `rel-3` at commit 892b921 gave the same figures in both sign-offs (`rx-r2`, `top-r2`) and in every project step, with hand-off files equal to those of `rel-2` apart from their time stamps.

| target | limit | result | run |
|---|---|---|---|
| clock, every mode | 1.0 GHz (10 ns in shift) | partition: setup and hold met in all four modes at SS, TT and FF; sign-off's setup figure is 0 ps because the end lockup latch of chain 7 borrows time, and the worst flip-flop path has +81.1 ps at SS (`u_frame_control/status_enabled` to its port; +137.2 ps register to register); hold +8.1 ps at FF. Top: setup +82.8 ps at SS, hold +6.5 ps at FF | `rx-r1`, `top-r1` |
| flat timing across the hierarchy | every mode at SS and FF | every mode met at SS and FF (setup 0 only at the partitions' end lockup latches, +82.8 ps on flip-flop paths; hold +6.5 ps at FF; across the partition pins setup +90.0 ps, hold +26.4 ps) | `make flat-timing`, run `flat-4` |
| throughput | 1 flit per core cycle | 1.000 | bench `test=workload` in `rx-r1`, `top-r1` |
| latency, worst lane, largest deskew, nonzero frame phase | 14 core cycles | 10.95 | bench `test=workload` |
| MBIST through the TAP, all 40 macros | 20,000 core cycles | on the whole final netlist (top and four partitions): all 40 pass, done 1,341 core cycles after the start, 3,031 for the whole sequence through the TAP; two planted stuck bits set exactly their two fail bits. Bench on the RTL and on each level's netlist: 3,531 | `make bist-netlist`, `make bist-netlist-fault`; bench `test=mbist`, `test=mbist_stuck` |
| partition utilization | 56% | 55.87% routed (flow report); 55.70% by the floorplan check | `rel-2` |
| cells | about 100,000 placed | 99,910 placed standard cells (4 x 18,934 and 24,174 at the top); 77,048 after synthesis (4 x 15,459 + 15,212) | `rx-r1`, `top-r1` |
| Vt mix | SLVT at most 28% of cells | partition 0.34%, top 1.66% | `scripts/check_vt.py` in `rel-2` |
| channels between partitions | at most 10 um | 5.112 um | `scripts/check_channels.py` in `rel-2` |
| scan | 8 chains a level, each within 1.05 x the mean, lockup latches at clock changes | partition 452 or 453 flops a chain (16 lockup latches), top 411 or 412 (8); every chain shifts its length in simulation at both levels and through the whole | `scripts/check_scan.py`, `make scan-shift` in `rel-2` |
| DRC, LVS, routing | no marker | partition 0 DRC, 0 router violations, LVS clean; top the same | `rx-r1`, `top-r1` |
| clock trees | slew at most 60 ps, port registers within 50 ps of the mean | partition 22.5 ps, 9.1 ps; top 36.6 ps, 29.1 ps | `rx-r1`, `top-r1` |
| static IR drop, on the workload's steady window | partition 0.6%, top 1.8%, sum 2.4% | partition 0.310% VDD, 0.342% VSS; top 1.385% VDD, 1.106% VSS at the pins of `u_module_2`, with the bumps as the only feed points; sum 1.727%. Each level keeps more than 5% of its share | `rx-r1`, `top-r1`, `scripts/check_ir_sum.py` |
| power, back-to-back flits on all modules (1,920 core cycles of the workload) | none | partition 58.44 mW; whole block 285.8 mW | `rx-r1`, `top-r1` |
| four-state power-up | no control output unknown after reset | both levels pass (11 signals judged in the partition, 82 at the top) | `make fourstate` in `rel-2` |
| coverage | 90% lines and branches | partition 100% and 99.1%; top 99.7% and 99.4% | `rx-r1`, `top-r1` |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%; top 90% and 90% | `rx-r1`, `top-r1` |
| outline | partition at most 8,960 um2, top at most 69,110 um2 | 8,956.9 um2 (115.992 x 77.22 um); 69,106 um2 (490.32 x 140.94 um) | `rx-r1`, `top-r1` |

## Release 1.1

The spare set of each level comes from the function counts of its own netlist. A cluster holds two inverters, a strong buffer, two NAND2, two NOR2, AND2, OR2, AOI22, OAI22, XOR2, XNOR2, AO32, AO21, two scan flip-flops and its own tie cells, 19 cells in all (`doc/integration.rst`, section Spare cells). The stage is `eco/spares`, and the cluster count is derived band by band (`doc/plan.rst`, section Spare clusters).

![Spare clusters of the partition, drawn with its register files and nothing else](doc/images/rx_module_spares.png)

| figure | limit | partition 1.0 | partition 1.1 | top 1.0 | top 1.1 |
|---|---|---|---|---|---|
| spare clusters, whole | derived count | none | 17 | none | 58 |
| largest distance from a cell to a whole cluster | 25 um | | 23.73 um | | 24.03 um |
| spare share of standard-cell area | about 1% and 3% | | 1.52% | | 4.10% |
| setup at SS | 0 | 0 (end lockup latch) | 0 (end lockup latch) | +82.8 ps | +82.6 ps |
| hold at FF | 0 | +8.1 ps | +8.1 ps | +6.5 ps | +6.5 ps |
| power, workload window | none | 58.44 mW | 58.44 mW | 285.80 mW | 285.80 mW |
| static drop VDD, VSS | 0.6%, 1.8% | 0.310%, 0.342% | 0.310%, 0.342% | 1.385%, 1.106% | 1.385%, 1.106% |
| utilization (floorplan check) | 54 to 58% | 55.70% | 56.17% | | |
| placed standard cells | | 18,934 | 19,257 | 24,174 | 25,276 |
| cells added, removed, resized, moved | | | 323, 0, 0, 0 | | 1,102, 0, 0, 0 |

1.1 figures are from `rx11-r1` and `top11-r1` (`rel11-1`), equal to those of `rx11-s1` and `top11-s1` and of `rx11-r2` and `top11-r2` (`rel12-1`, commit 8a7e41d), and 1.0 figures from `rx-r1` and `top-r1`. The top's count and share are above the first estimates (about 40 clusters and 3%), because each of its nine channels beside the capture RAMs needs clusters of its own. Its figures are held to the derived count (`runs/release_1_1.rst`).

The metal-only ECO rehearsal (`eco/realign_guard`, `make rehearsal`) puts the realign guard of the R27 review on the spare OR2 nearest to the partition's realign synchronizer. It routes its four nets in a session that holds every other net as special wiring, and the 1.1 top is kept unchanged around it. The rehearsal partition gave SIGNOFF PASS with `--record` from the clean build of `rel11-1` (run `rxg-s1`, 30 checks): equivalence with the patched synthesis, the bench and gate-level runs on the ECO netlist, and `frozen` against 1.1 with 0 cells added or moved, 4 nets rerouted and the masks M1 to M4 and V1 to V3 changed, with every slack equal to 1.1's. The rehearsal's top is the 1.1 top unchanged around the rehearsal partition, and its `frozen` check compares it with the 1.0 top, as the 1.1 top's does, since the check refuses to compare a layout with itself. It gave SIGNOFF PASS with `--record` (run `topg-s2`, 31 checks: 1,102 cells added and 0 removed, resized or moved), and `make frozen-rxdk_top_guard` finds its DEF byte-identical to the 1.1 top's. In the release run `rel12-1`, `make rehearsal` then gave SIGNOFF PASS for both rehearsal levels with the record compared (`rxg-2`, `topg-2`), and every rehearsal project step passed (`steps-g2`). The rehearsal is not released.

## RTL freeze

The RTL is frozen as it stands at commit 54056b2. Since Release 1.0 the locked files hold `rtl/` and `macros/` as released, and the lock check of both sign-offs compares them (`rx-r2`, `top-r2`). After the freeze one RTL change landed, for a review finding: commit c479394 restored four invariant assertions, each judged once its domain's reset has been applied and released, and left both synthesized netlists byte-identical. An RTL change needs a reason from a report, a review or a failing test, and CI runs coverage at both levels. The frozen design measures, at Release 1.0:

| figure | partition | top |
|---|---|---|
| cells after synthesis | 15,459 | 15,212 of its own |
| standard-cell area, placed | 2,674 um2 | 3,199 um2 of its own |
| macro area | 2,247 um2 (8 register files) | 48,276 um2 (4 partitions, 8 capture RAMs) |
| routed utilization (flow report) | 55.87% | 74.67%, with the partitions and capture RAMs as macros |
| outline | 115.992 x 77.22 um, from the 56% target | 490.32 x 140.94 um |

## Status

Closed:

- Specification, interface, plan with derived sizes, constraints and the design review (R1 to R29, and E1 to E5 after Release 1.0) are in `doc/`, with the scan chain and BIST description in `doc/scan_and_bist.rst` and the hand-off in `doc/integration.rst`. The alignment and release protocol was model-checked before the RTL (`model/murphi`, run by `make model`, which needs Debian's `rumur`).
- RTL of both levels at full size, `DESKEW_UI` = 48 (`runs/deskew_sizing.rst`). The testbench passes all twelve runs on the RTL and on both levels' netlists from every start state, with the release control's and the BIST engine's invariant assertions in place; each assertion fires on a planted fault (`tests/faults`), which both sign-offs run, beside two planted faults of the receive reset's handling that `test=resets` catches. Since Release 1.1 the sign-offs of the 1.1 and rehearsal tops also plant a late capture of the realign acknowledgements and a rejected alignment after a receive reset, which only the new checks of `test=resets` catch.
- R27 of the design review is closed as unreachable under the reset rule of the Interface specification (section Resets): every clock runs at least 8 cycles while its reset is low, and the reset synchronizer releases two edges later, so a module's `ctrl_realign` synchronizer has sampled the dropped request before the reset ends. The reset sweep of `test=resets` puts resets of 8 and 13 cycles in every core cycle from four before to four after the top's capture of the acknowledgements, on an outer and an inner module at four receive phases, and all 144 following realigns are accepted at the first attempt (run `sweep-1`). The protocol model finds no late acknowledgement with a legal reset, with or without holding the synchronizer, and finds it with the four-edge reset that first showed it (run `model-2`). The record is `runs/r27_reachability.rst`, and the design stays as released (`rel-3`).
- Both levels are signed off at Release 1.0 with the release bars: nothing is pending (`rx-r1`, `top-r1`, and again with the reset sweep `rx-r2`, `top-r2`), in the four modes at SS, TT and FF, with DRC, LVS, IR drop at the bumps on the steady window, crossings and gate-level runs from every start.
- Memory BIST of all 40 macros on the whole final netlist through the TAP, flat timing, scan shift through every chain, the four-state power-up, the target scripts and the hand-off views, all from the release run.
- Release 1.1: spare clusters on both levels by an ECO that moves no 1.0 cell, both levels signed off with the release bars from a fresh clone (`rel11-1`: `rx11-r1`, `top11-r1`) with `frozen` against the 1.0 databases, and every project step on the 1.1 layouts, the spare check and the hand-off with the spare lists included.
- The metal-only ECO stage and its rehearsal (`eco-1`, `rxg-s1`): one spare OR2, four nets routed with every other wire held, changed masks M1 to M4 and V1 to V3, and SIGNOFF PASS of both rehearsal levels (`rxg-s1`, `topg-s2` with `--record`; `rxg-2`, `topg-2` in `rel12-1` with the record compared). No row is pending at any level.
- The reset bench's two gaps are closed (review rows E6 and E7, record in `runs/r27_reachability.rst`). Capture probes at every module and phase of the reset sweep check, through the ports, that the top's capture of the acknowledgements lies in the sweep's span; a top that takes them five cycles late and a configuration port that answers writes five cycles late each passed the earlier bench and fail the new one (run `probe-1`). Every receive reset of `test=resets` now requires exactly one accepted and no rejected alignment, which catches a top that rejects the alignment after a receive reset. The two top faults are sign-off faults of the 1.1 and rehearsal tops, and the function checks of both 1.1 levels and the rehearsal partition pass with the new bench (`fn-2`). The sign-off's `rtl_simulation_s` is 9.4 s for the partition and 10.4 s for the top in `rel12-1`, against 9.9 and 10.2 s in `rel11-1`, each beside other jobs.

Open:

- The capture probes read the capture through the modules' restart, so they rest on the module's latency from the drop of `ctrl_realign` to the frame start that it still takes. A change that moved that latency and the capture by opposite amounts would pass them. The configuration-port case (`tests/cases/bench/write_answered_late.patch`) is a recorded case, not a sign-off fault, and the 1.0 configurations keep their faults as released. `make signoff-1.0` was not run again with the new bench; CI runs the 1.0 configurations' lock, design, bench, mutant and coverage checks with it (`ci-13`).
- The top's spare count (58 clusters, 4.1%) and the partition's (17, 1.5%) are above the first estimates of about 40 and a dozen. They are the counts that the 25 um rule needs on these layouts (`doc/plan.rst`, section Spare clusters), and the spare check holds both levels to them.
- The capture RAMs and register files have typical-only views and no layout, so paths, power and IR drop through them are estimates, as the sign-off runs note, and their GDS cells are empty until the memories' own layouts are merged (`doc/integration.rst`, section GDS).
- A receive clock that loses an edge while aligned can drop a whole flit unseen (R25). The specification makes a receive clock that keeps every edge while aligned an obligation of the link.
- The BIST run on the whole netlist has no cell delays and behavioural macro models (`doc/scan_and_bist.rst`, section Memory BIST).

## Building and testing

The test command, which CI runs, is

    make test

It lints the RTL, runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, takes the partition through synthesis and global placement with its flow checks and an equivalence proof of the placed netlist, runs `signoff --early` on both levels and the project's own target checks on their test cases. It takes about 10 minutes.

The command that signs the design off is

    make signoff

From a clean checkout, with `build/` empty or a link to an empty folder, it signs off Release 1.1. It builds both levels' 1.0 databases by their own rules, adds the spare clusters to the partition (`make spares-rx_module views-rx_module_spares gds-rx_module_spares`) and runs `signoff run signoff/rx_module_spares.toml`, then adds them to the top around the 1.1 partition and runs `signoff run signoff/rxdk_top_spares.toml`. It then runs flat timing, the scan shift and four-state simulations, memory BIST on the whole final netlist (`make bist-netlist` and its planted-fault twin `make bist-netlist-fault`), the target scripts (`make targets`: Vt, channels, scan, IR sum, floorplan and the spare check of both levels) and the hand-off (`make handoff`, listed in `doc/integration.rst`), all on the 1.1 layouts. It stops at the first step that fails, and at a sign-off verdict other than SIGNOFF PASS. `SIGNOFF_FLAGS` passes options to both sign-offs: `--release` for the release bars, or `--record` to renew `runs/signoff.csv` (the two cannot share a run). `make signoff-1.0` signs off Release 1.0 in the same way, with `signoff/rx_module.toml`, `signoff/rxdk_top.toml`, `make targets-1.0` and `make handoff-1.0`; it took 50 minutes on 15 cores (`rel-2`), and 49 minutes with the reset sweep (`rel-3`). `make rehearsal`, after 1.1, builds the metal-only ECO rehearsal, signs off `signoff/rx_module_guard.toml` and `signoff/rxdk_top_guard.toml` and runs the project steps on it.

The layout targets are also there alone: `make finish-rx_module views-rx_module gds-rx_module` and `make finish-rxdk_top views-rxdk_top gds-rxdk_top`, and the stages `floorplan-`, `place-`, `cts-`, `route-` and `eco-` of each level. `make scan-doc` writes the scan chain description, and `make model` runs the protocol models.

The project needs the installed `signoff` command, which is the sign-off of every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Verilator and KLayout. Everything that names those four tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_module/` partition, `top/` top level |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | testbench `rxdk_tb`, its reference model, and the four-state power-up benches in `tb/fourstate` |
| `sdc/` | constraints per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | layout flow: per-level setup, floorplan, clock and ECO scripts, shared stage scripts, make rules |
| `eco/` | ECO stages on the released databases: the spare clusters of Release 1.1 (`eco/spares`) and the metal-only ECO rehearsal (`eco/realign_guard`) |
| `signoff/` | sign-off configurations of both levels, for Release 1.0, Release 1.1 (`*_spares`) and the rehearsal (`*_guard`), and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface specification, constraints, design review, scan and BIST, integration notes |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `scripts/`, `tests/` | own checks of targets that sign-off does not measure, flat timing, scan shift, and their test cases |
| `tools/` | tool-specific scripts and notes |
