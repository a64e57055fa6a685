#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty models of one block, table by table."""

import argparse
import re
import sys


def arcs(path):
    found = {}
    pin = related = kind = None
    group = 0
    table = None
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin = match.group(1)
                group = 0
                continue
            if text.startswith("timing()"):
                related = kind = None
                group += 1
                continue
            match = re.match(r'related_pin : "([^"]+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type : (\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(", text)
            if match:
                table = match.group(1)
                values = []
                continue
            if table and "values(" in text or (table and values and text.startswith('"')):
                values.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split("values(")[-1]))
                if text.endswith(");"):
                    key = (pin, related, kind or "combinational", group, table)
                    if key in found:
                        raise ValueError(f"{path}: arc {key} appears twice")
                    found[key] = values
                    table = None
    if not found:
        raise ValueError(f"{path}: no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=10, help="largest changes to list")
    arguments = parser.parse_args()
    try:
        before = arcs(arguments.before)
        after = arcs(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 1
    if set(before) != set(after):
        print(f"arcs only before: {len(set(before) - set(after))}, only after: {len(set(after) - set(before))}")
    changes = []
    for key in sorted(set(before) & set(after), key=str):
        if len(before[key]) != len(after[key]):
            print(f"FAIL cannot run: table sizes differ for {key}")
            return 1
        largest = max(abs(a - b) for a, b in zip(before[key], after[key]))
        changes.append((largest, key))
    changed = [item for item in changes if item[0] > 0]
    above = sum(1 for item in changed if item[0] > 0.1)
    print(f"tables {len(changes)}, changed {len(changed)}, {above} by more than 0.1 ps, "
          f"largest change {max(item[0] for item in changes):.2f} ps")
    for largest, (pin, related, kind, group, table) in sorted(changed, key=lambda item: item[0], reverse=True)[:arguments.show]:
        print(f"  {largest:7.2f} ps  {pin} from {related} {kind} {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
