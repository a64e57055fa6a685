#!/usr/bin/env python3
import argparse
import os
import re
import sys

FAIL_BITS = 40
CYCLE_LIMIT = 20000
REGFILE = "fakeregfile_128x64"
CAPTURE_RAM = "fakeram7_64x256"
DATA_BITS = {REGFILE: 64, CAPTURE_RAM: 256}


# MACROS OF THE FAIL BITS
# Fail bit m is register file m mod 8 of partition m / 8 below 32, and capture
# RAM m - 32 above.

def macro_of(fail_bit):
    if fail_bit < 32:
        return REGFILE, f"u_module_{fail_bit // 8}/u_ram_{fail_bit % 8}/u_macro"
    return CAPTURE_RAM, f"u_capture_ram_{fail_bit - 32}/u_macro"


def plain_path(path):
    path = path.replace("\\", "").replace(" ", "").replace(".", "/")
    if path.startswith("dut/"):
        path = path[4:]
    return path


# NETLISTS

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def read_netlist(path, reasons):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        reasons.append(f"cannot read netlist {path}: {error.strerror}")
        return None
    modules = set(MODULE.findall(text))
    instances = {(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text)}
    return modules, instances


def check_netlist(path, module, wanted, reasons):
    contents = read_netlist(path, reasons)
    if contents is None:
        return
    modules, instances = contents
    if module not in modules:
        reasons.append(f"cannot read netlist {path}: no module {module}")
    for cell, name in wanted:
        if (cell, name) not in instances:
            reasons.append(f"cannot read netlist {path}: no {cell} {name}")


def check_netlists(top, partition, reasons):
    top_wanted = [("rx_module", f"u_module_{index}") for index in range(4)]
    top_wanted += [(CAPTURE_RAM, f"u_capture_ram_{index}/u_macro") for index in range(8)]
    check_netlist(top, "rxdk_top", top_wanted, reasons)
    check_netlist(partition, "rx_module", [(REGFILE, f"u_ram_{index}/u_macro") for index in range(8)], reasons)


# TRANSCRIPT

NOTE = re.compile(r"^-?[0-9.]+ ns (?!ERROR )")
ERROR = re.compile(r"^([0-9.]+) ns ERROR (\S+): (.*)$")
RESULT = re.compile(r"^BIST (\w+)(?: (\d+))? (\S+)$")
COUNTS = ("status_reads", "start_to_done_cycles", "start_to_last_busy_cycles", "sequence_cycles")


def read_transcript(path, reasons):
    results = {"fail_bit": {}}
    closing = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        reasons.append(f"cannot read the transcript {path}: {error.strerror}")
        return results
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        error = ERROR.match(line)
        result = RESULT.match(line)
        if error:
            area, message = error.group(2), error.group(3)
            if message.startswith("time-out"):
                reasons.append(f"{message} ({error.group(1)} ns)")
            elif area == "watchdog":
                reasons.append(f"time-out: {message}")
            else:
                reasons.append(f"bench {area}: {message}")
        elif result:
            name, index, value = result.groups()
            if name == "fail_bit" and index is not None and int(index) < FAIL_BITS:
                results["fail_bit"][int(index)] = value
            elif name in ("done", "any_fail") and index is None:
                results[name] = value
            elif name in COUNTS and index is None and value.isdigit():
                results[name] = int(value)
            else:
                reasons.append(f"cannot read the transcript {path}:{number}: {line}")
        elif line in ("BENCH PASS", "BENCH FAIL"):
            closing = line
        elif NOTE.match(line) or re.fullmatch(r"\d+ errors", line):
            continue
        else:
            reasons.append(f"cannot read the transcript {path}:{number}: {line}")
    if closing is None:
        reasons.append("cannot run: the bench ended without BENCH PASS or BENCH FAIL")
    elif closing == "BENCH FAIL":
        reasons.append("bench: BENCH FAIL")
    return results


# JUDGEMENT

def planted_bits(requests, reasons):
    planted = {}
    table = {macro_of(bit)[1]: bit for bit in range(FAIL_BITS)}
    for request in requests:
        path, _, index = request.rpartition(":")
        bit = table.get(plain_path(path))
        if bit is None or not index.isdigit():
            reasons.append(f"planted stuck bit {request} names no macro of the fail bits")
            continue
        if int(index) >= DATA_BITS[macro_of(bit)[0]]:
            reasons.append(f"planted stuck bit {request} lies outside the macro's data bits")
            continue
        planted[bit] = request
    return planted


def judge(results, planted, reasons):
    rows = []
    for bit in range(FAIL_BITS):
        macro, instance = macro_of(bit)
        value = results["fail_bit"].get(bit)
        expected = "fail" if bit in planted else "pass"
        if value is None:
            result = "missing"
            reasons.append(f"cannot read the transcript: no result for fail bit {bit} ({instance})")
        elif value == "0":
            result = "pass"
        elif value == "1":
            result = "fail"
        else:
            result = "unknown"
            reasons.append(f"fail bit {bit} ({instance}) is unknown ({value})")
        if result == "fail" and expected == "pass":
            reasons.append(f"fail bit {bit} ({instance}) set")
        if result == "pass" and expected == "fail":
            reasons.append(f"fail bit {bit} ({instance}) not set, though {planted[bit]} was planted")
        rows.append((bit, macro, instance, result, expected))

    done = results.get("done")
    if done != "1":
        reasons.append(f"done is {done or 'missing'} in the last status read")
    set_bits = [row for row in rows if row[3] == "fail"]
    any_fail = results.get("any_fail")
    if any_fail not in ("0", "1") or (any_fail == "1") != bool(set_bits):
        reasons.append(f"any-fail bit is {any_fail or 'missing'} with {len(set_bits)} fail bits set")
    for name in COUNTS:
        if name not in results:
            reasons.append(f"cannot read the transcript: no {name}")
    if results.get("sequence_cycles", 0) > CYCLE_LIMIT:
        reasons.append(f"the sequence took {results['sequence_cycles']} core cycles, over {CYCLE_LIMIT}")
    return rows


# REPORT

def write_report(arguments, results, rows, planted, reasons):
    summary = [
        f"bist-netlist {arguments.name}: top {arguments.top}, partition {arguments.partition}",
        "planted: " + (", ".join(planted[bit] for bit in sorted(planted)) if planted else "none"),
    ]
    if all(name in results for name in COUNTS):
        summary.append(
            f"cycles: done seen {results['start_to_done_cycles']} core cycles after the start "
            f"(not yet at {results['start_to_last_busy_cycles']}), whole sequence through the TAP "
            f"{results['sequence_cycles']} of {CYCLE_LIMIT}, {results['status_reads']} status reads")
    failing = [f"{bit} {instance}" for bit, _, instance, result, _ in rows if result != "pass"]
    summary.append(f"fail bits not passing: {len(failing)} of {FAIL_BITS}" + (f" ({', '.join(failing)})" if failing else ""))
    summary.append("verdict: " + ("FAIL" if reasons else "PASS"))

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "report.tsv"), "w") as handle:
            handle.write("fail_bit\tmacro\tinstance\tresult\texpected\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
        with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
            handle.write("\n".join(summary + [f"FAIL {reason}" for reason in reasons]) + "\n")
    print("\n".join(summary))
    for reason in reasons:
        print(f"FAIL {reason}")


def main():
    parser = argparse.ArgumentParser(description="Judges the memory BIST run of the final netlists from the bench's transcript.")
    parser.add_argument("--transcript", required=True, help="output of the bench")
    parser.add_argument("--top", required=True, help="final netlist of rxdk_top")
    parser.add_argument("--partition", required=True, help="final netlist of rx_module")
    parser.add_argument("--planted", action="append", default=[], metavar="PATH:BIT",
                        help="stuck bit planted in the run; its macro must fail and no other")
    parser.add_argument("--simulator-exit", type=int, default=0)
    parser.add_argument("--simulator-messages", help="file of the warnings and errors of the simulator")
    parser.add_argument("--name", default="run")
    parser.add_argument("--out", help="folder of report.tsv and report.txt")
    arguments = parser.parse_args()

    reasons = []
    check_netlists(arguments.top, arguments.partition, reasons)
    if arguments.simulator_messages:
        try:
            with open(arguments.simulator_messages) as handle:
                messages = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            messages = [f"cannot read {arguments.simulator_messages}: {error.strerror}"]
        for message in messages[:10]:
            reasons.append(f"cannot read the netlists or the bench: {message}")
    if arguments.simulator_exit == 124:
        reasons.append("time-out: the simulator was stopped")
    elif arguments.simulator_exit != 0:
        reasons.append(f"cannot run: the simulator exited with {arguments.simulator_exit}")

    results = read_transcript(arguments.transcript, reasons)
    planted = planted_bits(arguments.planted, reasons)
    rows = judge(results, planted, reasons)
    write_report(arguments, results, rows, planted, reasons)
    if reasons:
        sys.exit(1)
    print(f"PASS bist-netlist {arguments.name}")


if __name__ == "__main__":
    main()
