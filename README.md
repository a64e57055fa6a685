# Guillemot-RXDK

Guillemot-RXDK is the receive deskew and flit-alignment unit of one four-module UCIe link, in ASAP7 at 1.0 GHz. Each of the four partitions (`rx_module`, one layout placed four times) locks the valid framing of its module, deskews 16 lanes and writes one 512-bit slice per flit into an elastic buffer of eight register files. The top (`rxdk_top`) aligns the four modules, releases one 2048-bit flit per core cycle on `flit_data`, and keeps the last 64 flits in a capture buffer. Configuration uses 64-bit packets; scan, memory BIST and an IEEE 1149.1 TAP cover production test.

![First placement of the top: four partitions on the south edge, capture RAM pairs above them](doc/images/rxdk_top_placed.png)

**Not signed off.** The figures below come from the runs named beside them, recorded in `runs/runs.csv` with the commit of each; the partition's whole sign-off run `rx-s3` is on the layout of commit `96a451f`, and the bench figures are from commit `127b901`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock, every mode | 1.0 GHz (10 ns in shift) | partition: setup and hold met in all four modes at SS, TT and FF after extraction (worst hold +8 ps at FF); top: sign-off slack met in all four modes at SS, TT and FF on the finished top with the partition's views (setup +165 ps, hold +3.8 ps), electrical failed on `scan_en` slew at the partitions' pins (1.0 ns against 0.32) | partition sign-off run `rx-s3`; top `--only slack,electrical` run on the layout of `top-r6` |
| throughput | 1 flit per core cycle | 1.000 | bench `test=workload` |
| latency, worst lane, largest deskew, nonzero frame phase | 14 core cycles | 10.95 (sign-off) to 11.23 (bench build) | bench `test=workload` |
| MBIST through the TAP, all 40 macros | 20,000 core cycles | 3,531, all pass; a planted stuck bit sets exactly its macro's fail bit | bench `test=mbist`, `test=mbist_stuck` |
| partition utilization | 56% | 56.31% routed (sign-off figure) | `rx-s3` |
| partition cells (plan 21,000) | size bar 1.5 x the locked 42,000 | 15,502 synthesized, 19,452 placed | `rx-s3` |
| Vt mix | SLVT at most 28% of cells | partition 4.5% placed; top 7.2% placed (earlier placement) | `scripts/check_vt.py` |
| channels between partitions | at most 10 um | 5.11 um | `scripts/check_channels.py` on `top-p7` |
| scan | 8 chains a level, each within 1.05 x the mean, lockup latches at clock changes | partition 452 or 453 flops a chain, 16 lockup latches; top 8 chains of 395 or 396 (earlier placement) | `scripts/check_scan.py` |
| partition DRC, LVS, routing | no marker | 0 DRC, 0 router violations, LVS clean | `rx-s3` |
| partition clock tree | slew at most 60 ps, port registers within 30 ps of the mean | 22.8 ps; skew 11.7 ps; rx_clk insertion 180 ps at SS | `rx-s3` |
| static IR drop | partition 0.6%, top 1.8%, sum 2.4% | partition 0.336% at 58.4 mW (workload, TT); top not yet measured | `rx-s3` |
| coverage | 90% lines and branches | partition 100% and 99.1%; top 99.7% and 99.4% | bench coverage runs |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%; top 90% and 90% | bench mutant runs |

## Status

Closed:

- Specification, interface, plan with derived sizes, constraints and the design review (R1 to R27) are in `doc/`. The alignment and release protocol was model-checked before the RTL (`model/murphi`, run by `make model`, which needs Debian's `rumur`).
- RTL of both levels at full size, `DESKEW_UI` = 48, the setting nearest the planned 21,000 cells a partition (`runs/deskew_sizing.rst`). The partition synthesizes to 15,502 cells and places at 19,523, about 30% under the plan with the function complete. It is not padded.
- The testbench passes all twelve runs on the RTL. Mutants and coverage pass at both levels.
- The partition is synthesized, placed, clock-tree built, routed and streamed to GDS with its LEF and per-corner Liberty views. Its whole sign-off run `rx-s3` passed 25 checks: slack in all four modes at SS, TT and FF, clocks, electrical, sdc, constrained, exceptions, placement, macros, grid, routing, power, IR drop, DRC, LVS, equivalence, rtl, structure, bench, coverage and mutants (`runs/rx_module_runs.rst`).
- The top is placed, clock-tree built and routed with no marker at 1.0 GHz on the partition's own views (`top-r6`, `runs/rxdk_top_runs.rst`).

Open:

- Partition sign-off (`rx-s3`): every check passes but three. Gate-level runs failed on register-invariant assertions in the top's RTL that fired before reset (removed since, not rerun) and on the stuck-bit run, whose macro path the flattened netlist spells with a slash (the macro models now accept it, not rerun). Crossings fail because synthesis builds the write-clock mux with a consensus term that carries both clocks to the write pins. The run record (`--record`) waits for a clean run. Each stands in `signoff/pending`.
- Top: routed with no marker (`top-r6`); sign-off's timing run passes slack in every mode and corner but fails electrical on the `scan_en` net to the partitions, which the floorplan's port buffer drove alone (a fix in `flow/rxdk_top/place.tcl` is committed but not yet run through). Its GDS merge, the IR drop at the bumps, the whole sign-off and flat timing (`scripts/flat_timing.tcl`) have not run, so the top is not signed off.
- R27 of the design review: the module's `ctrl_realign` synchronizer is not held clear through the pointer hold after a receive reset.
- A receive clock that loses an edge while aligned can drop a whole flit unseen (R25). The specification makes this an obligation of the link.
- RTL freeze is not declared. The scan shift simulation, the four-state simulation of the final netlists and the BIST run on the final netlist are not written yet.
- The locked `cells` figures (42,000 and 32,000) are twice the statement's 21,000 and 16,000. They only loosen the size bar, which the design meets either way.

## Building and testing

The test command, which CI runs, is

    make test

It lints the RTL, runs the sign-off command's lock, design and bench checks on both levels, takes the partition through synthesis and global placement with its flow checks and an equivalence proof of the placed netlist, and runs the project's own target checks on their test cases. Other targets: `make place-rx_module`, `make place-rxdk_top` and the later stages `cts-`, `route-` and `finish-` of each level; `make model` runs the protocol models outside CI.

The project needs the installed `signoff` command, which is the sign-off of every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator and KLayout. Everything that names those four tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_module/` partition, `top/` top level |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | testbench `rxdk_tb` and its reference model |
| `sdc/` | constraints per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | layout flow: per-level setup, floorplan, clock and ECO scripts, shared stage scripts, make rules |
| `signoff/` | sign-off configuration and locked limits of both levels, open items in `signoff/pending` |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface specification, constraints, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/`, `tests/` | own checks of targets that sign-off does not measure, and their test cases |
| `tools/` | tool-specific scripts and notes |
