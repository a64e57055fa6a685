#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_channels.py TOP_PLACED.def PARTITION.lef"
PARTITIONS = [f"u_module_{k}" for k in range(4)]
CHANNEL_LIMIT_UM = 10.0

# The strip between the south edge and the partitions holds only the PHY input
# buffers, so it is held to the channel limit as well.
SOUTH_LIMIT_UM = CHANNEL_LIMIT_UM


def fail(text):
    print(f"FAIL cannot run: {text}")
    return 1


def main(arguments):
    if len(arguments) != 2:
        print(USAGE)
        return 2
    try:
        with open(arguments[0]) as handle:
            text = handle.read()
        with open(arguments[1]) as handle:
            lef = handle.read()
    except OSError as error:
        return fail(error)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    size = re.search(r"^MACRO rx_module\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S)
    if not units or not die or not size:
        return fail("no UNITS or DIEAREA in the DEF, or no size of rx_module in the LEF")
    scale = float(units.group(1))
    die_south = int(die.group(2)) / scale
    width, height = float(size.group(1)), float(size.group(2))

    # PARTITION BOXES
    boxes = []
    for name in PARTITIONS:
        match = re.search(rf"^\s*-\s+{name}\s+rx_module\s+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          text, re.M)
        if not match:
            return fail(f"no placed rx_module named {name} in the DEF")
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        turned = match.group(3) in ("E", "W", "FE", "FW")
        boxes.append((name, x, y, x + (height if turned else width), y + (width if turned else height)))

    results = []
    order = [name for name, *_ in sorted(boxes, key=lambda item: item[1])]
    results.append(order == PARTITIONS)
    print(f"{'PASS' if results[-1] else 'FAIL'} order west to east: {', '.join(order)}")

    for (west, _, west_y0, west_x1, west_y1), (east, east_x0, east_y0, _, east_y1) in zip(boxes, boxes[1:]):
        gap = east_x0 - west_x1
        side_by_side = west_y0 < east_y1 and east_y0 < west_y1
        results.append(side_by_side and gap <= CHANNEL_LIMIT_UM)
        print(f"{'PASS' if results[-1] else 'FAIL'} channel {west} to {east}: {gap:.3f} um"
              f"{'' if side_by_side else ', not side by side'}, limit {CHANNEL_LIMIT_UM:g} um")

    for name, _, y0, _, _ in boxes:
        distance = y0 - die_south
        results.append(distance <= SOUTH_LIMIT_UM)
        print(f"{'PASS' if results[-1] else 'FAIL'} {name} {distance:.3f} um above the south edge, "
              f"limit {SOUTH_LIMIT_UM:g} um")

    failed = results.count(False)
    print(f"channels: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
