#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib


PIN_HEADER = ["edge", "order", "port", "direction", "layer", "position_um", "width_um"]
RECORD_VIEWS = ("lef", "lib")


class CheckError(Exception):
    pass


def digest(path, kind="md5"):
    hasher = hashlib.new(kind)
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return hasher.hexdigest()


# SIGN-OFF CONFIGURATION
# The partition's entry among the top's macros, with the [vars] put in

def macro_views(config, macro):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {config}: {error}")
    variables = settings.get("vars", {})

    def expand(text):
        def value(match):
            if match.group(1) not in variables:
                raise CheckError(f"{config}: no [vars] entry {match.group(1)}")
            return variables[match.group(1)]
        return re.sub(r"\$(\w+)", value, text)

    entries = [entry for entry in settings.get("macro", []) if entry.get("name") == macro]
    if len(entries) != 1:
        raise CheckError(f"{config}: {len(entries)} [[macro]] entries named {macro}")
    entry = entries[0]
    if "lef" not in entry or not isinstance(entry.get("lib"), dict):
        raise CheckError(f"{config}: the {macro} entry has no lef or lib table")
    views = {f"{macro}.lef": expand(entry["lef"])}
    for corner, path in entry["lib"].items():
        views[f"{macro}_{corner}.lib"] = expand(path)
    if "gds" in entry:
        views[f"{macro}.gds"] = expand(entry["gds"])
    return views


# RECORD OF THE TOP'S FLOORPLAN
# md5sum lines of the views that the top's floorplan read; blank lines are the
# stamp's empty settings

def read_record(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    record = {}
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        match = re.fullmatch(r"([0-9a-f]{32}) [ *](\S+)", line)
        if not match:
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        record[os.path.basename(match.group(2))] = (match.group(1), match.group(2))
    return record


# PIN ORDER
# Rows of pin_order.py by port, since a port can have more than one shape

def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != PIN_HEADER:
        raise CheckError(f"{path}: the first line is not the pin order header {' '.join(PIN_HEADER)}")
    pins = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(PIN_HEADER):
            raise CheckError(f"{path} line {number}: cannot read '{line}'")
        row = dict(zip(PIN_HEADER, fields))
        pins.setdefault(row["port"], []).append(row)
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def describe(rows):
    return "; ".join(f"{row['edge']} {row['order']} {row['direction']} {row['layer']} at {row['position_um']} um, "
                     f"{row['width_um']} um wide" for row in rows)


def pin_faults(copy_path, reference_path):
    copy = read_pins(copy_path)
    reference = read_pins(reference_path)
    faults = []
    for port in sorted(set(copy) | set(reference)):
        if port not in reference:
            faults.append(f"pin order {copy_path}: port {port} is not in {reference_path}")
        elif port not in copy:
            faults.append(f"pin order {copy_path}: port {port} of {reference_path} is missing")
        elif copy[port] != reference[port]:
            faults.append(f"pin order {copy_path}: port {port} is {describe(copy[port])}, "
                          f"and {describe(reference[port])} in {reference_path}")
    if len(faults) > 5:
        faults = faults[:5] + [f"pin order {copy_path}: and {len(faults) - 5} more ports differ from {reference_path}"]
    return faults, sum(len(rows) for rows in reference.values())


def main():
    parser = argparse.ArgumentParser(
        description="Compares the hand-off copies of a partition's views with the views that the top's layout "
                    "and sign-off read, and its pin order with a reference.")
    parser.add_argument("--copies", required=True, help="hand-off folder of the partition")
    parser.add_argument("--record", required=True, help="md5 record of the views at the top's floorplan")
    parser.add_argument("--record-views", nargs="+", choices=RECORD_VIEWS, default=list(RECORD_VIEWS),
                        help="kinds of view compared with the record (default: all)")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--macro", default="rx_module")
    parser.add_argument("--passed", action="append", default=[],
                        help="report.json of a sign-off run whose verdict must be PASS")
    parser.add_argument("--pins", nargs=2, metavar=("COPY", "REFERENCE"),
                        help="pin order of the hand-off and the pin order that it must equal")
    arguments = parser.parse_args()

    faults = []
    compared = 0
    try:
        views = macro_views(arguments.config, arguments.macro)
        record = read_record(arguments.record)
        try:
            with open(arguments.report) as handle:
                inputs = json.load(handle)["inputs"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read the inputs of {arguments.report}: {error}")

        # the top's layout
        for name in views:
            if os.path.splitext(name)[1][1:] not in arguments.record_views:
                continue
            if name not in record:
                faults.append(f"view {name}: the record {arguments.record} has no entry, so the view that the "
                              "top's floorplan read is unknown")
                continue
            copy = os.path.join(arguments.copies, name)
            md5, path = record[name]
            if digest(copy) != md5:
                faults.append(f"view {copy} differs from {path} as the top's floorplan read it (record {arguments.record})")
            compared += 1

        # the top's sign-off
        for name, path in views.items():
            copy = os.path.join(arguments.copies, name)
            copy_md5 = digest(copy)
            if copy_md5 != digest(path):
                faults.append(f"view {copy} differs from {path}, which {arguments.config} names")
            if path not in inputs:
                faults.append(f"view {path} is not among the inputs of {arguments.report}")
            elif digest(copy, "sha256") != inputs[path]:
                faults.append(f"view {copy} differs from {path} as the sign-off run read it ({arguments.report})")
            compared += 1

        for report in arguments.passed:
            try:
                with open(report) as handle:
                    verdict = json.load(handle)["verdict"]
            except (OSError, ValueError, KeyError) as error:
                raise CheckError(f"cannot read the verdict of {report}: {error}")
            if verdict != "PASS":
                faults.append(f"sign-off {report} says {verdict}")

        # pin order
        if arguments.pins:
            found, pin_rows = pin_faults(*arguments.pins)
            faults += found
    except CheckError as error:
        print(f"FAIL cannot run: {error}")
        return 1

    if faults:
        for fault in faults:
            print(f"FAIL hand-off {fault}")
        return 1
    recorded = "the top's floorplan record"
    if set(arguments.record_views) != set(RECORD_VIEWS):
        recorded += f" ({' and '.join(sorted(set(arguments.record_views)))} only)"
    print(f"partition views: {len(views)} hand-off copies match {recorded} and sign-off ({compared} comparisons)")
    if arguments.pins:
        print(f"pin order: {pin_rows} pin rows of {arguments.pins[0]} match {arguments.pins[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
