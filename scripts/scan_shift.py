#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import os
import re
import subprocess
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import (NetlistError, clock_source, connect, element_sense, plain_name,  # noqa: E402
                          read_modules, read_outputs, storage_kind, trace_chain)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARGIN = 64           # pattern bits beyond the longest chain
SIM_TIMEOUT = 3600    # seconds


class CheckError(Exception):
    pass


# CHAIN REPORT

def read_report(path):
    chains = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["chain", "instance", "master", "clock"]:
        raise CheckError(f"{path}: header is not chain, instance, master, clock")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit():
            raise CheckError(f"{path} line {number}: cannot read '{' '.join(row)}'")
        chains.setdefault(int(row[0]), []).append((plain_name(row[1]), row[2], row[3]))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# SHIFT CYCLES
# Times count half periods of the common scan clock, so rising edges are even
# and falling edges odd. A flop takes the old value of anything that changes
# on its own edge, and a latch that opens on the edge where its data changes
# passes the new value.

def launch_time(kind, time_in):
    storage, sense = kind
    if storage == "flop":
        parity = 0 if sense == "rise" else 1
        time_out = time_in + 1
    else:
        parity = 0 if sense == "high" else 1
        time_out = time_in
    return time_out if time_out % 2 == parity else time_out + 1


def shift_cycles(kinds):
    """Cycles from a bit at scan_in, set at the falling edge before a rising
    edge, to the same bit at scan_out, sampled before a later rising edge."""
    time_at = -1
    for kind in kinds:
        time_at = launch_time(kind, time_at)
    return time_at // 2 + 1


FLIPPED = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}


# EXPECTATION

class Chain:
    def __init__(self, index):
        self.index = index
        self.kinds = []       # (kind, clock port of the level)
        self.segments = []    # (where, chain, flops, shift cycles)
        self.faults = []
        self.inversions = 0

    @property
    def length(self):
        return shift_cycles([kind for kind, _ in self.kinds])


def expected_chain(modules, level, reports, index, cache):
    """Elements of a chain as its report lists them, in the order in which the
    netlist threads the partitions. The inverting stages come from the netlist."""
    key = (level, index)
    if key in cache:
        return cache[key]
    module = modules[level]
    report = reports.get(level, {}).get(index)
    if report is None:
        raise CheckError(f"chain {index}: not in the chain report of {level}")
    chain = Chain(index)
    steps, chain.inversions = trace_chain(modules, module, index)

    own_netlist = [step[1] for step in steps if step[0] == "element"]
    if len(own_netlist) != len(report):
        chain.faults.append(f"{level} chain {index} has {len(own_netlist)} elements in the netlist "
                            f"and {len(report)} in the report")

    own = []
    position = 0
    for step in steps + [("end",)]:
        if step[0] == "element":
            if position < len(report):
                own.append((report[position], step[1]))
            position += 1
            continue
        if step[0] == "end":
            own.extend((entry, None) for entry in report[position:])

        # the level's own run ahead of a partition or of scan_out
        run = []
        for (name, master, clock), traced in own:
            instance = module.by_name.get(name)
            if instance is None:
                chain.faults.append(f"{level} chain {index}: {name} of the report is not in the netlist")
            elif instance.cell != master:
                chain.faults.append(f"{level} chain {index}: {name} is {instance.cell} in the netlist "
                                    f"and {master} in the report")
            if traced is not None and traced is not instance:
                chain.faults.append(f"{level} chain {index}: the netlist has {plain_name(traced.name)} "
                                    f"where the report has {name}")
            sense = None
            if instance is not None:
                try:
                    sense = element_sense(module, instance, master)
                except NetlistError as error:
                    chain.faults.append(f"{level} chain {index}: {error}")
            if sense is None:
                # the report alone then gives the element, with its clock taken as uninverted
                kind = storage_kind(master)
                if kind is None:
                    raise CheckError(f"{level} chain {index}: {name} ({master}) of the report is no scan element")
                sense = (kind, clock)
            run.append(sense)
        if run:
            chain.segments.append((level, index, sum(kind[0] == "flop" for kind, _ in run),
                                   shift_cycles([kind for kind, _ in run])))
            chain.kinds.extend(run)
        own = []

        if step[0] == "block":
            instance, inner_index = step[1], step[2]
            inner = expected_chain(modules, instance.cell, reports, inner_index, cache)
            for kind, port in inner.kinds:
                bits = instance.pins.get(port)
                if not bits:
                    raise CheckError(f"{plain_name(instance.name)}: clock pin {port} is open")
                top_port, inversions = clock_source(module, bits[0])
                if inversions % 2:
                    kind = (kind[0], FLIPPED[kind[1]])
                chain.kinds.append((kind, top_port))
            for segment in inner.segments:
                chain.segments.append((plain_name(instance.name),) + segment[1:])
            chain.faults.extend(inner.faults)
    chain.faults = chain.faults[:4]
    cache[key] = chain
    return chain


# CELL MODELS
# The kit's models carry the RVT names, and the netlists use LVT and SLVT
# cells, so run-time copies are renamed. Each storage cell output gets 10 ps
# so that no flop or latch can see a neighbour's new value on the same edge,
# whatever order the simulator settles the zero-delay clock trees in.

def write_cell_models(model_dir, work):
    paths = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    if not paths:
        raise CheckError(f"no cell models in {model_dir}")
    written = []
    for flavour in ("L", "SL"):
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "_SEQ_" in os.path.basename(path):
                text = re.sub(r"^(\s*)buf \((QN?|Q), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
            target = os.path.join(work, "cells", f"{flavour}_{os.path.basename(path)}")
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
            written.append(target)
    return written


# TESTBENCH

def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def write_bench(path, module, chains, cycles, clocks, high):
    count = len(chains)
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverted = ", ".join(str(chain.inversions % 2) for chain in chains)
    connections = []
    driven_clocks = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port == "scan_in":
            value = "scan_in"
        elif matches(port, clocks):
            value = "scan_clock"
            driven_clocks.append(port)
        elif matches(port, high):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"        .{port}({value})")
    if not driven_clocks:
        raise CheckError(f"{module.name}: no port matches the clocks {' '.join(clocks)}")

    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
    localparam int CHAINS = {count};
    localparam int CYCLES = {cycles};
    localparam int MARGIN = {MARGIN};
    localparam int EXPECTED_LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit EXPECTED_INVERTED [CHAINS] = '{{{inverted}}};

    logic scan_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic pattern [CHAINS][CYCLES];
    logic observed [CHAINS][CYCLES];

    {module.name} dut (
{(","+chr(10)).join(connections)}
    );

    // every scan clock on one 100 MHz waveform ({", ".join(driven_clocks)})
    always #5 scan_clock = ~scan_clock;

    initial begin : shift
        int unsigned state [CHAINS];
        int mismatches;
        int first;
        int found;
        bit found_inverted;
        bit same;

        // PATTERN
        for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 * (chain + 1);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                pattern[chain][cycle] = state[chain][7];
            end
        end

        // SHIFT
        // scan_in changes on the falling edge, scan_out is read 1 ns before the rising edge
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge scan_clock);
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
            #4;
            for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
        end

        // JUDGE
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            first = -1;
            for (int cycle = EXPECTED_LENGTH[chain]; cycle < CYCLES; cycle++) begin
                if (observed[chain][cycle] !== (pattern[chain][cycle - EXPECTED_LENGTH[chain]] ^ EXPECTED_INVERTED[chain])) begin
                    mismatches++;
                    if (first < 0) first = cycle;
                end
            end
            found = -1;
            found_inverted = 1'b0;
            for (int delay = 0; delay <= CYCLES - MARGIN && found < 0; delay++) begin
                for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
                    same = 1'b1;
                    for (int cycle = delay; cycle < CYCLES && same; cycle++)
                        same = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ polarity[0]);
                    if (same) begin
                        found = delay;
                        found_inverted = polarity[0];
                    end
                end
            end
            $display("SCAN chain %0d expected %0d %0d found %0d %0d mismatches %0d first %0d",
                     chain, EXPECTED_LENGTH[chain], EXPECTED_INVERTED[chain], found, found_inverted, mismatches, first);
        end
        $display("SCAN END");
        $finish;
    end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# RESULTS

RESULT = re.compile(r"^SCAN chain (\d+) expected (\d+) (\d) found (-?\d+) (\d) mismatches (\d+) first (-?\d+)$")


def polarity_word(bit):
    return "inverted" if int(bit) else "true"


def judge(log_path, chains, label):
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {log_path}: {error.strerror}")
    results = {}
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = match.groups()
    if not any(line.strip() == "SCAN END" for line in lines):
        tail = " | ".join(line.strip() for line in lines[-3:])
        raise CheckError(f"the simulation of {label} ended before its results: {tail}")

    failures = []
    print(f"{'chain':>5}  {'elements':>8}  {'expected':>8}  {'found':>6}  {'polarity':>8}  first mismatch")
    for chain in chains:
        result = results.get(chain.index)
        if result is None:
            failures.append(f"chain {chain.index}: no result in the simulation log")
            continue
        _, expected, expected_inverted, found, found_inverted, mismatches, first = result
        found_text = found if int(found) >= 0 else "none"
        first_text = f"cycle {first}" if int(first) >= 0 else "none"
        print(f"{chain.index:>5}  {len(chain.kinds):>8}  {expected:>8}  {found_text:>6}  "
              f"{polarity_word(found_inverted) if int(found) >= 0 else '-':>8}  {first_text}")
        if int(found) != int(expected):
            failures.append(f"chain {chain.index} length: {found_text} shift cycles found, {expected} expected")
        elif found_inverted != expected_inverted:
            failures.append(f"chain {chain.index} polarity: {polarity_word(found_inverted)} found, "
                            f"{polarity_word(expected_inverted)} expected")
        if int(mismatches):
            failures.append(f"chain {chain.index}: {mismatches} bits differ, the first at cycle {first}")
    return failures


# RUN

def run(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in ("sim.log", "scan_shift_tb.sv", "files.f"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    model_dir = arguments.cell_models or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    cell_files = write_cell_models(model_dir, work)
    macro_files = [os.path.abspath(path) for path in arguments.macro]
    for path in macro_files:
        if not os.path.isfile(path):
            raise CheckError(f"no macro model {path}")

    modules = {}
    for path in arguments.netlist:
        modules.update(read_modules(path))
    if arguments.level not in modules:
        raise CheckError(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    connect(modules, read_outputs(cell_files + macro_files))

    reports = {}
    for item in arguments.report:
        level, _, path = item.partition("=")
        if not path:
            raise CheckError(f"report '{item}' is not LEVEL=PATH")
        reports[level] = read_report(path)

    module = modules[arguments.level]
    if module.directions.get("scan_in") != "input" or module.directions.get("scan_out") != "output":
        raise CheckError(f"{arguments.level} has no scan_in and scan_out ports")
    count = len(module.bits("scan_in"))
    extra = sorted(set(reports.get(arguments.level, {})) - set(range(count)))
    cache = {}
    chains = [expected_chain(modules, arguments.level, reports, index, cache) for index in range(count)]
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + MARGIN

    print(f"scan shift of {arguments.level}: {count} chains, pattern of {cycles} bits")
    print("segments in shift order (flops, shift cycles):")
    for chain in chains:
        parts = ", ".join(f"{where} {flops}/{cycles_of}" for where, _, flops, cycles_of in chain.segments)
        print(f"  chain {chain.index}: {parts}, total {chain.length}, {chain.inversions} inverting stages")

    bench = os.path.join(work, "scan_shift_tb.sv")
    write_bench(bench, module, chains, cycles, arguments.clocks, arguments.high)
    with open(os.path.join(work, "files.f"), "w") as handle:
        for path in cell_files + macro_files + [os.path.abspath(p) for p in arguments.netlist] + [bench]:
            handle.write(path + "\n")

    started = time.time()
    try:
        completed = subprocess.run(["bash", os.path.join(ROOT, "tools", "scan_shift.sh"), work],
                                   timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation passed its limit of {SIM_TIMEOUT} s")
    elapsed = time.time() - started
    print(f"simulation: {elapsed:.1f} s, exit {completed.returncode}, log {os.path.join(work, 'sim.log')}")

    failures = judge(os.path.join(work, "sim.log"), chains, arguments.level)
    if completed.returncode != 0:
        failures.append(f"the simulator exited with {completed.returncode}")
    for chain in chains:
        failures.extend(chain.faults)
    for index in extra:
        failures.append(f"chain {index} of the report has no scan_in")

    # every partition chain once in the level's chains
    passes = {}
    for chain in chains:
        for where, index, _, _ in chain.segments:
            if where != arguments.level:
                passes[(where, index)] = passes.get((where, index), 0) + 1
    for instance in module.instances:
        if instance.cell in modules:
            for index in range(len(modules[instance.cell].bits("scan_in"))):
                count = passes.get((plain_name(instance.name), index), 0)
                if count != 1:
                    failures.append(f"chain {index} of {plain_name(instance.name)} is passed {count} times")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, once for each level")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=scan_chains.tsv")
    parser.add_argument("--macro", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports (glob patterns)")
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1 (glob patterns)")
    parser.add_argument("--cell-models", help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, help="folder for the bench and its log")
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except (CheckError, NetlistError) as error:
        print(f"FAIL cannot run: {error}")
        return 1
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL cannot run: the check crashed")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan shift of {arguments.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
