# Guillemot-RXDK

Guillemot-RXDK is the receive deskew and flit-alignment unit of one four-module UCIe link, in ASAP7 at 1.0 GHz. Each of the four partitions (`rx_module`, one layout placed four times) locks the valid framing of its module, deskews 16 lanes and writes one 512-bit slice per flit into an elastic buffer of eight register files. The top (`rxdk_top`) aligns the four modules, releases one 2048-bit flit per core cycle on `flit_data`, and keeps the last 64 flits in a capture buffer. Configuration uses 64-bit packets; scan, memory BIST and an IEEE 1149.1 TAP cover production test.

![The finished top: four partitions on the south edge, the capture RAM pairs above them](doc/images/rxdk_top_layout.png)

**Signed off at both levels:** `signoff run` gives SIGNOFF PASS for `rx_module` (run `rx-s6`, 27 checks) and for `rxdk_top` (run `top-s4`, 29 checks, with the partition's run passing under it). Figures name their runs, which `runs/runs.csv` lists with their commits; the sign-off records are in `runs/signoff.csv`. The partition's layout is built from commit 773250e and the top's from commit f2650e4, with the bench of commit 872a43a.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock, every mode | 1.0 GHz (10 ns in shift) | partition: setup and hold met in all four modes at SS, TT and FF (worst hold +8.1 ps at FF); top: met in all four modes at SS, TT and FF (setup +157.1 ps, hold +4.9 ps at FF) | `rx-s6`, `top-s4` |
| flat timing across the hierarchy | every mode at SS and FF | every mode met at SS and FF (hold +4.9 ps at FF; across the partition pins setup +89.2 ps, hold +29.0 ps) | `make flat-timing`, run `flat-3` |
| throughput | 1 flit per core cycle | 1.000 | bench `test=workload` |
| latency, worst lane, largest deskew, nonzero frame phase | 14 core cycles | 10.95 | bench `test=workload` |
| MBIST through the TAP, all 40 macros | 20,000 core cycles | 3,531, all pass; a planted stuck bit sets exactly its macro's fail bit, also in the gate-level runs | bench `test=mbist`, `test=mbist_stuck`; gatesim of `rx-s6`, `top-s4` |
| partition utilization | 56% | 55.87% routed | `rx-s6` |
| cells | about 100,000 placed | 100,112 placed (4 x 18,934 and 24,376 at the top); 76,998 after synthesis | `rx-s6`, `top-s4` |
| Vt mix | SLVT at most 28% of cells | partition 0.34%, top 0.69% | `scripts/check_vt.py` on the final DEFs |
| channels between partitions | at most 10 um | 5.112 um | `scripts/check_channels.py` on the final top |
| scan | 8 chains a level, each within 1.05 x the mean, lockup latches at clock changes | partition 452 or 453 flops a chain (16 lockup latches), top 411 or 412 (8); every chain shifts its length in simulation at both levels and through the whole | `scripts/check_scan.py`, `make scan-shift` |
| DRC, LVS, routing | no marker | partition 0 DRC, 0 router violations, LVS clean; top the same | `rx-s6`, `top-s4` |
| clock trees | slew at most 60 ps, port registers within 50 ps of the mean | partition 22.5 ps, 9.1 ps; top 34.5 ps, 24.5 ps | `rx-s6`, `top-s4` |
| static IR drop | partition 0.6%, top 1.8%, sum 2.4% | partition 0.336%; top 1.798% (VDD; VSS 1.571%), with the bumps as the only feed points; sum 2.134% | `rx-s6`, `top-s4`, `scripts/check_ir_sum.py` |
| power on the workload | none | partition 58.3 mW; whole block 284.8 mW | `rx-s6`, `top-s4` |
| four-state power-up | no control output unknown after reset | both levels pass (11 signals judged in the partition, 82 at the top) | `make fourstate` |
| coverage | 90% lines and branches | partition 100% and 99.1%; top 99.7% and 99.4% | `rx-s6`, `top-s4` |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 95%; top 90% and 90% | `rx-s6`, `top-s4` |

## RTL freeze

The RTL is frozen as it stands at commit 54056b2, its last change. From there on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage at both levels. The frozen design measures:

| figure | partition | top |
|---|---|---|
| cells after synthesis | 15,459 | 15,212 of its own |
| standard-cell area, placed | 2,674 um2 | 3,349 um2 of its own |
| macro area | 2,247 um2 (8 register files) | 48,276 um2 (4 partitions, 8 capture RAMs) |
| routed utilization | 55.87% | 74.88%, with the partitions and capture RAMs as macros |
| outline | 115.992 x 77.22 um, from the 56% target | 490.32 x 140.94 um |

## Status

Closed:

- Specification, interface, plan with derived sizes, constraints and the design review (R1 to R29) are in `doc/`, with the scan chain and BIST description in `doc/scan_and_bist.rst`. The alignment and release protocol was model-checked before the RTL (`model/murphi`, run by `make model`, which needs Debian's `rumur`).
- RTL of both levels at full size, `DESKEW_UI` = 48 (`runs/deskew_sizing.rst`). The testbench passes all twelve runs on the RTL and on both levels' netlists from every start state.
- Both levels are signed off: `signoff run signoff/rx_module.toml` passes all 27 checks that apply (`rx-s6`) and `signoff run signoff/rxdk_top.toml` all 29 (`top-s4`), in the four modes at SS, TT and FF, with DRC, LVS, IR drop at the bumps, crossings and gate-level runs from every start.
- Scan shift simulation through every chain of the final netlists, the four-state power-up simulation, flat timing and the target scripts have run on the final layouts.

Open:

- The top's static IR drop on VDD is 1.798% against 1.8%, a margin of 0.002 points at a clock leaf buffer, so a placement change can take it over. The grid's M8 and M9 already carry straps of their widest width.
- The capture RAMs and register files have typical-only views and no layout, so paths, power and IR drop through them are estimates, as the sign-off runs note.
- A receive clock that loses an edge while aligned can drop a whole flit unseen (R25). The specification makes this an obligation of the link.
- R27 of the design review: the module's `ctrl_realign` synchronizer is not held clear through the pointer hold after a receive reset. At worst the module restarts late and the alignment window rejects it; no bench run places a reset on that cycle.
- Gate-level runs start from a random state, and design-invariant assertions fired there before the reset had acted, so they were removed: those of the release control, and the BIST engine's check that it never reads and writes in one cycle. Those invariants now rest on the bench's results alone. The assertion that holds the readback multicycle path stays.
- The locked `cells` figures (42,000 and 32,000) are twice the statement's 21,000 and 16,000. They only loosen the size bar, which the design meets either way.

## Building and testing

The test command, which CI runs, is

    make test

It lints the RTL, runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, takes the partition through synthesis and global placement with its flow checks and an equivalence proof of the placed netlist, runs `signoff --early` on both levels and the project's own target checks on their test cases. The layout targets are `make finish-rx_module views-rx_module gds-rx_module` and `make finish-rxdk_top gds-rxdk_top`, and the stages `floorplan-`, `place-`, `cts-`, `route-` and `eco-` of each level. On the finished layouts, `signoff run signoff/rx_module.toml` and `signoff run signoff/rxdk_top.toml` sign each level off, and `make flat-timing`, `make scan-shift`, `make fourstate` and `make scan-doc` run the project's own checks. `make model` runs the protocol models.

The project needs the installed `signoff` command, which is the sign-off of every level, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, OpenSTA, Verilator and KLayout. Everything that names those four tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_module/` partition, `top/` top level |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/`, `model/` | testbench `rxdk_tb`, its reference model, and the four-state power-up benches in `tb/fourstate` |
| `sdc/` | constraints per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | layout flow: per-level setup, floorplan, clock and ECO scripts, shared stage scripts, make rules |
| `signoff/` | sign-off configuration and locked limits of both levels, open items in `signoff/pending` |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface specification, constraints, design review, scan and BIST, integration notes |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `scripts/`, `tests/` | own checks of targets that sign-off does not measure, flat timing, scan shift, and their test cases |
| `tools/` | tool-specific scripts and notes |
