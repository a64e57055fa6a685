#!/usr/bin/env python3
"""Choose the cells of one spare cluster from a level's own netlist."""

import argparse
import collections
import fnmatch
import re
import sys

# Functions that every cluster holds, with their counts
REQUIRED = [
    ("INV", 2), ("BUF", 1), ("NAND2", 2), ("NOR2", 2), ("AND2", 1), ("OR2", 1),
    ("AOI22", 1), ("OAI22", 1), ("XOR2", 1), ("XNOR2", 1),
]
FLOP_FUNCTIONS = ("SDFH", "SDFL", "DFFHQN", "DFFLQN", "DFFHQ", "DFFLQ")
FLOP_COUNT = 2
EXTRA_FUNCTIONS = 2
LONG_WIRE_DRIVE = 4

# Cells that are no logic function of their own
NOT_LOGIC = re.compile(r"^(INV|BUF|HB\d|TIE|TAP|FILLER|DECAP|DLL|DHL|ICG|SDF|DFF|ASYNC)")
CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\s")
DRIVE = re.compile(r"^(.*?)(x\d+(?:p\d+)?f?|xp\d+)$")


def split_master(base):
    match = DRIVE.match(base)
    if not match:
        return base, ""
    return match.group(1), match.group(2)


def drive_strength(drive):
    text = drive.lstrip("x").rstrip("f")
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF of the primary Vt")
    parser.add_argument("--vt", required=True, help="primary Vt suffix, such as L")
    parser.add_argument("--dont-use", default="", help="patterns of barred cells, separated by spaces")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    available = set()
    for path in args.lef:
        try:
            with open(path) as lef:
                available.update(re.findall(r"^MACRO (\S+)", lef.read(), re.M))
        except OSError as error:
            print(f"FAIL cannot run: {error}")
            return 1

    functions = collections.Counter()
    drives = collections.Counter()
    try:
        with open(args.netlist) as netlist:
            for line in netlist:
                match = CELL.match(line)
                if match:
                    function, drive = split_master(match.group(1))
                    functions[function] += 1
                    if match.group(2) == args.vt:
                        drives[function, drive] += 1
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    if not functions:
        print(f"FAIL cannot run: no standard cells in {args.netlist}")
        return 1

    def allowed(function, drive):
        master = f"{function}{drive}_ASAP7_75t_{args.vt}"
        return master in available and not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.dont_use.split())

    def pick_master(function, minimum=0.0, barred_ok=False):
        candidates = []
        for master in available:
            base = master.split("_ASAP7")[0]
            name, drive = split_master(base)
            if name == function and master.endswith("_" + args.vt) and drive and \
                    (allowed(function, drive) or barred_ok and drives[function, drive] > 0):
                if drive_strength(drive) >= minimum:
                    candidates.append(drive)
        if not candidates:
            raise ValueError(f"no allowed drive strength of {function}")
        used = [drive for drive in candidates if drives[function, drive] > 0]
        if used:
            drive = max(used, key=lambda item: (drives[function, item], -drive_strength(item)))
        else:
            drive = min(candidates, key=drive_strength)
        return f"{function}{drive}_ASAP7_75t_{args.vt}"

    flop = max(FLOP_FUNCTIONS, key=lambda name: functions[name])
    logic = [name for name, _ in functions.most_common() if not NOT_LOGIC.match(name)]
    required = {name for name, _ in REQUIRED}
    extra = [name for name in logic if name not in required][:EXTRA_FUNCTIONS]

    rows = []
    try:
        for function, count in REQUIRED:
            minimum = LONG_WIRE_DRIVE if function == "BUF" else 0.0
            rows.append(("inv" if function == "INV" else function.lower(), pick_master(function, minimum), count,
                         functions[function]))
        for function in extra:
            rows.append((function.lower(), pick_master(function), 1, functions[function]))
        # Scan flip-flops are barred only to synthesis, which maps to plain
        # flops that the flow swaps later, so the spare takes the registers' own master.
        rows.append(("dff", pick_master(flop, barred_ok=True), FLOP_COUNT, functions[flop]))
        rows.append(("tiehi", pick_master("TIEHI"), 1, functions["TIEHI"]))
        rows.append(("tielo", pick_master("TIELO"), 1, functions["TIELO"]))
    except ValueError as error:
        print(f"FAIL cannot run: {error}")
        return 1

    with open(args.output, "w") as output:
        output.write("function\tmaster\tcount\tnetlist_count\n")
        for row in rows:
            output.write("\t".join(str(item) for item in row) + "\n")

    print("most used functions of the netlist:")
    for name, count in functions.most_common(20):
        print(f"  {name:10s} {count:6d}{'  logic' if not NOT_LOGIC.match(name) else ''}")
    print(f"flip-flop type: {flop}; added functions: {', '.join(extra)}")
    for row in rows:
        print(f"  {row[0]:6s} {row[1]:24s} x{row[2]}  ({row[3]} in the netlist)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
