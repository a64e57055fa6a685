# Guillemot-RXDK

Guillemot-RXDK is the receive deskew and flit-alignment unit of one four-module UCIe link, in ASAP7 at 1.0 GHz. Each of the four partitions (`rx_module`, one layout placed four times) locks the valid framing of its module, deskews 16 lanes and writes one 512-bit slice per flit into an elastic buffer of eight register files. The top (`rxdk_top`) aligns the four modules, releases one 2048-bit flit per core cycle on `flit_data`, and keeps the last 64 flits in a capture buffer. Configuration uses 64-bit packets; scan, memory BIST and an IEEE 1149.1 TAP cover production test.

![Placed top: four partitions on the south edge, capture RAM pairs above them](doc/images/rxdk_top_placed.png)

**Not signed off.** The figures below come from commit `@FIGURES_COMMIT@` and the runs named beside them.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| @TABLE@ | | | |

## Status

@STATUS@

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
