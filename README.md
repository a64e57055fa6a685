# Guillemot-RXDK

Guillemot-RXDK is the receive deskew and flit-alignment unit of one four-module UCIe link, in ASAP7 at 1.0 GHz. Each of the four partitions (`rx_module`, one layout placed four times) locks the valid framing of its module, deskews 16 lanes and writes one 512-bit slice per flit into an elastic buffer of eight register files. The top (`rxdk_top`) aligns the four modules, releases one 2048-bit flit per core cycle on `flit_data`, and keeps the last 64 flits in a capture buffer. Configuration uses 64-bit packets; scan, memory BIST and an IEEE 1149.1 TAP cover production test.

![The finished top: four partitions on the south edge, the capture RAM pairs above them](doc/images/rxdk_top_layout.png)

**Release 1.2** is the design of this commit. It repairs three faults of the RTL of Release 1.1 (design review, rows R30 to R32, record in `runs/release_1_2.rst`): memory BIST mode set in traffic could release flits of 128 entries earlier, a receive reset could count a write that the register files did not take, and a threshold change at a lock decision could frame a module's flits at the wrong phase. Both levels are laid out anew by their own rules and signed off with `--record` (runs `rx12-s1`, 29 checks, and `top12-s1`, 30 checks, SIGNOFF PASS at commits 4422faa and 8f2d75d), and every project step passed on those layouts (`flat-7`, `steps12-1`). The release run `rel-6` (`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit aa68e27, `build/` empty) gave SIGNOFF PASS on both levels with the release bars (`rx12-r2`, 30 checks, and `top12-r2`, 31 checks), passed every project step, and took 36 min 13 s; every figure below came out equal in it. Commits after aa68e27 change only documents and records. Release 1.2 carries no spare cells. The spare stage and the metal-only ECO rehearsal of Release 1.1 work on the earlier databases, so they stay in `eco/`, `signoff/*_spares.toml`, `signoff/*_guard.toml` and `tests/cases`, outside the build and CI, and run at commit 8a7e41d, whose README describes them.

Earlier releases, each signed off from a fresh clone with the release bars: **Release 1.1** (spare clusters on both levels by an ECO on the 1.0 databases, and a metal-only ECO rehearsal), commit 2207d15, runs `rel11-1` and, with the later reset bench, `rel12-1` at commit 8a7e41d (`runs/release_1_1.rst`); **Release 1.0**, commit c887bc9, runs `rel-2`, `rel-3` and `rel-4` (`runs/release_runs.rst`). Figures name their runs, which `runs/runs.csv` lists with their commits. The sign-off records in `runs/signoff.csv` come from the `--record` runs `rx12-s1` and `top12-s1` for `rx_module` and `rxdk_top`, and from earlier runs for the 1.1 and rehearsal configurations.

## Targets and results

All figures are from the record runs `rx12-s1` and `top12-s1` and the project steps on their layouts (`flat-7`, `steps12-1`), and the release run `rel-6` at commit aa68e27 (`rx12-r2`, `top12-r2`) gave each of them again.

| target | limit | result | run |
|---|---|---|---|
| clock, every mode | 1.0 GHz (10 ns in shift) | partition: setup and hold met in all four modes at SS, TT and FF; sign-off's setup figure is 0 ps because the end lockup latch of a chain borrows time; hold +8.2 ps at FF. Top: setup +150.3 ps at SS, hold +3.0 ps at FF | `rx12-s1`, `top12-s1` |
| flat timing across the hierarchy | every mode at SS and FF | every mode met at SS and FF (setup 0 only at the partitions' end lockup latches; hold +3.0 ps at FF; across the partition pins setup +153.9 ps, hold +26.3 ps) | `make flat-timing`, run `flat-7` |
| throughput | 1 flit per core cycle | 1.000 | bench `test=workload` |
| latency, worst lane, largest deskew, nonzero frame phase | 14 core cycles | 10.95 | bench `test=workload` |
| MBIST through the TAP, all 40 macros | 20,000 core cycles | on the whole final netlist (top and four partitions): all 40 pass, done 1,341 core cycles after the start, 3,031 for the whole sequence through the TAP; two planted stuck bits set exactly their two fail bits. Bench on the RTL and on each level's netlist: 3,531 | `make bist-netlist`, `make bist-netlist-fault`; bench `test=mbist`, `test=mbist_stuck` |
| partition utilization | 56% | 56.19% (sign-off); 56.01% by the floorplan check | `rx12-s1`, `scripts/check_floorplan.py` |
| cells | about 100,000 placed | 101,397 placed standard cells (4 x 19,183 and 24,665 at the top); 77,399 after synthesis (4 x 15,538 + 15,247) | `rx12-s1`, `top12-s1` |
| Vt mix | SLVT at most 28% of cells | partition 0.47%, top 2.06% | `scripts/check_vt.py` |
| channels between partitions | at most 10 um | 5.112 um | `scripts/check_channels.py` |
| scan | 8 chains a level, each within 1.05 x the mean, lockup latches at clock changes | partition 458 flops a chain, top 411 or 412; every chain shifts its length in simulation at both levels and through the whole | `scripts/check_scan.py`, `make scan-shift` |
| DRC, LVS, routing | no marker | partition 0 DRC, 0 router violations, LVS clean; top the same | `rx12-s1`, `top12-s1` |
| clock trees | slew at most 60 ps, port registers within 50 ps of the mean | partition 23.4 ps, 7.5 ps; top 40.6 ps, 29.0 ps | `rx12-s1`, `top12-s1` |
| static IR drop, on the workload's steady window | partition 0.6%, top 1.8%, sum 2.4% | partition 0.373% VDD, 0.319% VSS; top 1.387% VDD, 1.107% VSS at the pins of `u_module_2`, with the bumps as the only feed points; sum 1.761% | `rx12-s1`, `top12-s1`, `scripts/check_ir_sum.py` |
| power, back-to-back flits on all modules (1,920 core cycles of the workload) | none | partition 58.53 mW; whole block 286.38 mW | `rx12-s1`, `top12-s1` |
| four-state power-up | no control output unknown after reset | both levels pass (11 signals judged in the partition, 82 at the top) | `make fourstate` |
| coverage | 90% lines and branches | partition 100% and 99.2%; top 99.7% and 99.4% | `rx12-s1`, `top12-s1` |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%; top 90% and 90% | `rx12-s1`, `top12-s1` |
| outline | partition at most 8,960 um2, top at most 69,110 um2 | 8,956.9 um2 (115.992 x 77.22 um); 69,106 um2 (490.32 x 140.94 um) | `rx12-s1`, `top12-s1` |

## RTL

The RTL was frozen at commit 54056b2 for Release 1.0. Since then it changed twice, each time for a review finding: commit c479394 restored four invariant assertions and left both synthesized netlists byte-identical, and commit ecac252 repaired the three faults of review rows R30 to R32 for Release 1.2. An RTL change needs a reason from a report, a review or a failing test. The locked files now hold the macro models and the limits, which the lock check of both sign-offs compares. The design measures, at Release 1.2 (`rx12-s1`, `top12-s1`):

| figure | partition | top |
|---|---|---|
| cells after synthesis | 15,538 | 15,247 of its own |
| standard-cell area, placed | 2,702 um2 | 3,246 um2 of its own |
| macro area | 2,247 um2 (8 register files) | 48,276 um2 (4 partitions, 8 capture RAMs) |
| utilization (sign-off) | 56.19% | 74.73%, with the partitions and capture RAMs as macros |
| outline | 115.992 x 77.22 um, from the 56% target | 490.32 x 140.94 um |

## Status

Closed:

- Specification, interface, plan with derived sizes, constraints and the design review (R1 to R32, E1 to E7 after Release 1.0, S1 to S7 for Release 1.1) are in `doc/`, with the scan chain and BIST description in `doc/scan_and_bist.rst` and the hand-off in `doc/integration.rst`. The alignment and release protocol was model-checked before the RTL (`model/murphi`, run by `make model`, which needs Debian's `rumur`).
- RTL of both levels at full size, `DESKEW_UI` = 48 (`runs/deskew_sizing.rst`). The testbench passes all twelve runs on the RTL and on both levels' netlists from every start state, with the release control's and the BIST engine's invariant assertions in place, and `make bench-sim` passes the twelve runs in the flow's simulator too. Each assertion fires on a planted fault (`tests/faults`), which the sign-offs run beside planted faults of the receive reset's handling, of the BIST handover and of the write enable.
- The three RTL faults of Release 1.1 are repaired (R30 to R32). `test=mbist_sweep` sets memory BIST mode in traffic at 32 phases and fails on the RTL of 1.1 in the flow's simulator (`bsim-1`); `make reset-holds` finds the counted write on the RTL of 1.1 (`holds-1`); the threshold crossing entry fails on the partition of 1.1 (`xing-1`). All three pass now.
- Both levels give SIGNOFF PASS at Release 1.2, nothing pending, in the four modes at SS, TT and FF, with DRC, LVS, IR drop at the bumps on the steady window, crossings and gate-level runs from every start (`rx12-s1`, `top12-s1`), and again with the release bars from a fresh clone of commit aa68e27 (`rel-6`: `rx12-r2`, `top12-r2`, and every project step).
- The Interface specification (section Memory BIST, step 2) states that memory BIST needs every receive clock running until the write ports have changed hands, and the integration notes' clock table points to it.
- Memory BIST of all 40 macros on the whole final netlist through the TAP, flat timing, scan shift through every chain, the four-state power-up, the target scripts and the hand-off views, all on the record runs' layouts.
- R27 of the design review is closed as unreachable under the reset rule of the Interface specification (`runs/r27_reachability.rst`), and the reset bench's capture probes and receive-reset checks (E6, E7) run in every sign-off.

Open:

- `test=mbist_sweep` passes in the sign-off's bench simulator on the RTL of 1.1 as well, because that simulator takes the register files' write pins one receive edge early behind the write-clock mux. The sign-off catches the fault only through the planted fault `port_handed_on_raw_mode`, which `make bench-sim` catches in the flow's simulator. The sweep's phases lie on a grid of sixteenths of a core cycle with four receive phase patterns.
- R31 and R32 are shown by structure (the reset-hold check and the crossing check), not by a simulation with delays.
- Release 1.2 carries no spare cells. The spare stage and the metal-only ECO rehearsal run at commit 8a7e41d on the layouts of 1.1 and were not run on the new layout.
- The capture probes of `test=resets` read the capture through the modules' restart, so a change that moved that latency and the capture by opposite amounts would pass them.
- The capture RAMs and register files have typical-only views and no layout, so paths, power and IR drop through them are estimates, as the sign-off runs note, and their GDS cells are empty until the memories' own layouts are merged (`doc/integration.rst`, section GDS).
- A receive clock that loses an edge while aligned can drop a whole flit unseen (R25). The specification makes a receive clock that keeps every edge while aligned an obligation of the link.
- The BIST run on the whole netlist has no cell delays and behavioural macro models (`doc/scan_and_bist.rst`, section Memory BIST).

## Building and testing

The test command, which CI runs, is

    make test

It lints the RTL, runs the reset-hold check on both levels' RTL, the sign-off command's lock, design, bench, mutant and coverage checks on both levels, and every bench run in the flow's simulator (`make bench-sim`), takes the partition through synthesis and global placement with its flow checks and an equivalence proof of the placed netlist, runs `signoff --early` on both levels and the project's own target checks on their test cases. It takes about 10 minutes.

The command that signs the design off is

    make signoff

From a clean checkout, with `build/` empty or a link to an empty folder, it signs off Release 1.2. It lays out the partition (`make finish-rx_module views-rx_module gds-rx_module`) and runs `signoff run signoff/rx_module.toml`, then lays out the top around it and runs `signoff run signoff/rxdk_top.toml`. It then runs the bench in the flow's simulator, flat timing, the scan shift and four-state simulations, memory BIST on the whole final netlist (`make bist-netlist` and its planted-fault twin `make bist-netlist-fault`), the target scripts (`make targets`: Vt, channels, scan, IR sum and floorplan of both levels) and the hand-off (`make handoff`, listed in `doc/integration.rst`). It stops at the first step that fails, and at a sign-off verdict other than SIGNOFF PASS. `SIGNOFF_FLAGS` passes options to both sign-offs: `--release` for the release bars, or `--record` to renew `runs/signoff.csv` (the two cannot share a run).

The layout targets are also there alone, with the stages `floorplan-`, `place-`, `cts-`, `route-` and `eco-` of each level. `make scan-doc` writes the scan chain description, and `make model` runs the protocol models.

The project needs the installed `signoff` command, which is the sign-off of every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Yosys, Verilator and KLayout. Everything that names those four tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_module/` partition, `top/` top level |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | testbench `rxdk_tb`, its reference model, and the four-state power-up benches in `tb/fourstate` |
| `sdc/` | constraints per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | layout flow: per-level setup, floorplan, clock and ECO scripts, shared stage scripts, make rules |
| `eco/` | ECO stages of Release 1.1 on its databases, outside the build: the spare clusters (`eco/spares`) and the metal-only ECO rehearsal (`eco/realign_guard`), run at commit 8a7e41d |
| `signoff/` | sign-off configurations of both levels and the locked limits, with those of Release 1.1 (`*_spares`) and its rehearsal (`*_guard`), which run at commit 8a7e41d |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface specification, constraints, design review, scan and BIST, integration notes |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `scripts/`, `tests/` | own checks of targets that sign-off does not measure, the reset-hold check, flat timing, scan shift, and their test cases |
| `tools/` | tool-specific scripts and notes |
