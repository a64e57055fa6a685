#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_floorplan.py [--placed] rx_module|rxdk_top LAYOUT.def SETUP.tcl LEF..."

# The band is the 56% target plus or minus two points. The outline height
# moves in steps of two rows, about 0.4 points, and the rest of the band, about
# 7% of the partition's cell area, is left for the cells that the clock tree
# and repair add after placement.
UTILIZATION_BAND = (54.0, 58.0)

# A placed design has not yet received the clock tree and hold repair, which
# added 1.3 points in the first routed partition, so it may sit that much lower.
PLACED_UTILIZATION_BAND = (52.0, 58.0)
KEEPOUT_UM = 1.0
NORTH_GAP_UM = 0.27

LEVELS = {
    "rx_module": {
        "pin_sides": [
            ("phy_*, rx_clk, rx_rst_n", r"phy_.*|rx_clk|rx_rst_n", "south"),
            ("every other pin", r".*", "north"),
        ],
        "signal_top": 6,
        "supply_top": 6,
        "macro_row": ("fakeregfile_128x64", 8, True),
        "partitions": None,
        "utilization": True,
    },
    "rxdk_top": {
        "pin_sides": [
            ("phy_*_k, rx_clk_k, rx_rst_n_k", r"phy_(data|valid)_\d+\[\d+\]|rx_clk_\d+|rx_rst_n_\d+", "south"),
            ("flit_*, cfg_*, core_clk, core_rst_n", r"flit_.*|cfg_.*|core_clk|core_rst_n", "north"),
            ("tck, tms, tdi, tdo, trst_n, scan_*, test_mode", r"tck|tms|tdi|tdo|trst_n|scan_.*|test_mode", "west"),
        ],
        "signal_top": 7,
        "supply_top": 9,
        "macro_row": ("fakeram7_64x256", 8, False),
        "partitions": ("rx_module", 4),
        "utilization": False,
    },
}

# Mirroring about the y axis swaps east and west; about the x axis, north and south
ORIENT_SIDES = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "FS": {"north": "south", "south": "north"},
    "S": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


class CannotRun(Exception):
    pass


results = []


def report(passed, text):
    results.append(passed)
    print(("PASS " if passed else "FAIL ") + text)


# LEF READING
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        master = site = pin_use = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = {"name": words[1], "size": None, "class": None, "pins": []}
                    masters[words[1]] = master
                elif key == "SITE" and master is None:
                    site = words[1]
                elif key == "SIZE" and (master or site):
                    size = (float(words[1]), float(words[3]))
                    if master:
                        master["size"] = size
                    else:
                        sites[site] = size
                elif master is None:
                    if key == "END" and len(words) > 1 and words[1] == site:
                        site = None
                elif key == "CLASS" and pin_use is None and not in_obs:
                    master["class"] = words[1]
                elif key == "PIN":
                    pin_use = "SIGNAL"
                elif key == "USE" and pin_use:
                    pin_use = words[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "RECT" and pin_use and not in_obs:
                    master["pins"].append((pin_use, [float(value) for value in words[-4:]]))
                elif key == "END":
                    if len(words) == 1:
                        in_obs = False
                    elif words[1] == master["name"]:
                        master = None
                    else:
                        pin_use = None
    return masters, sites


# DEF READING
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CannotRun(f"the DEF has no complete {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip().startswith("-")]
    if len(entries) != int(match.group(1)):
        raise CannotRun(f"{name}: {len(entries)} entries read, {match.group(1)} declared")
    return entries


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CannotRun("the DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": [], "pins": []}

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site, x, y, count_x, step_x = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    for entry in def_section(text, "COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        design["components"].append((unescape(head.group(1)), head.group(2), location))

    for entry in def_section(text, "PINS"):
        name = unescape(re.match(r"-\s+(\S+)", entry).group(1))
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"].append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "reach": max(abs(int(value)) for value in layer.groups()[1:]) / scale if layer else None,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        })

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["supply_layers"] = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1)) if special else []
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CannotRun(f"layer {name} is not a metal layer")
    return int(match.group(1))


def box(location, master):
    x, y, orient = location
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def placed_side(side, orient):
    if orient not in ORIENT_SIDES:
        return "unknown"
    return ORIENT_SIDES[orient].get(side, side)


def master_pin_side(master):
    width, height = master["size"]
    sides = set()
    for use, (x0, y0, x1, y1) in master["pins"]:
        if use not in ("SIGNAL", "CLOCK", "ANALOG"):
            continue
        touched = [side for side, on_edge in (("west", x0 <= 0.0), ("east", x1 >= width),
                                              ("south", y0 <= 0.0), ("north", y1 >= height)) if on_edge]
        sides.update(touched or ["inside"])
    return sides.pop() if len(sides) == 1 else "mixed"


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def check_layers(level, settings, design):
    signal_top = level["signal_top"]
    for name in ("signal_layers", "clock_layers", "top_routing_layer", "pin_layers_horizontal", "pin_layers_vertical"):
        if name not in settings:
            report(False, f"layers: the settings do not set {name}")
            continue
        layers = re.findall(r"M\d+", settings[name])
        if not layers:
            report(False, f"layers: {name} = {settings[name]} names no metal layer")
            continue
        highest = max(layer_number(layer) for layer in layers)
        report(highest <= signal_top, f"layers: {name} = {settings[name]}, highest M{highest}, limit M{signal_top}")

    signal_layers = [pin["layer"] for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") and pin["layer"]]
    if not signal_layers:
        raise CannotRun("the DEF has no signal pin with a layer")
    highest = max(layer_number(layer) for layer in signal_layers)
    report(highest <= signal_top, f"layers: signal pins up to M{highest}, limit M{signal_top}")

    supply_layers = design["supply_layers"] + [pin["layer"] for pin in design["pins"]
                                              if pin["use"] in ("POWER", "GROUND") and pin["layer"]]
    if not supply_layers:
        raise CannotRun("the DEF has no supply wires or pins")
    highest = max(layer_number(layer) for layer in supply_layers)
    report(highest <= level["supply_top"], f"layers: supply wires and pins up to M{highest}, limit M{level['supply_top']}")


# PIN SIDES
def pin_side(pin, die):
    if pin["location"] is None or pin["reach"] is None:
        return "unplaced"
    x, y = pin["location"]
    x0, y0, x1, y1 = die
    for side, distance in (("west", x - x0), ("east", x1 - x), ("south", y - y0), ("north", y1 - y)):
        if distance <= pin["reach"] + 1e-6:
            return side
    return "inside"


def check_pin_sides(level, design):
    remaining = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for label, pattern, side in level["pin_sides"]:
        group = [pin for pin in remaining if re.fullmatch(pattern, pin["name"])]
        remaining = [pin for pin in remaining if not re.fullmatch(pattern, pin["name"])]
        wrong = [pin for pin in group if pin_side(pin, design["die"]) != side]
        text = f"pins {label}: {len(group) - len(wrong)} of {len(group)} on the {side} edge"
        if wrong:
            text += f", first offender {wrong[0]['name']} ({pin_side(wrong[0], design['die'])})"
        report(bool(group) and not wrong, text)
    if remaining:
        report(False, f"pins: {len(remaining)} with no side in the plan, first {remaining[0]['name']}")


# MACROS
def check_macro_row(level, design, masters):
    master_name, count, under_north_edge = level["macro_row"]
    row = sorted((component for component in design["components"] if component[1] == master_name),
                 key=lambda component: component[2][0] if component[2] else 0.0)
    unplaced = [name for name, _, location in row if location is None]
    report(len(row) == count and not unplaced,
           f"macro row: {len(row) - len(unplaced)} of {len(row)} {master_name} placed, expected {count}")
    if len(row) != count or unplaced:
        return
    master = masters[master_name]

    heights = sorted({location[1] for _, _, location in row})
    report(len(heights) == 1, f"macro row: bottoms at {', '.join(f'{y:.3f}' for y in heights)} um, one row expected")
    if under_north_edge:
        north_gap = design["die"][3] - max(box(location, master)[3] for _, _, location in row)
        report(0.0 <= north_gap <= NORTH_GAP_UM,
               f"macro row: {north_gap:.3f} um under the north edge, limit {NORTH_GAP_UM} um")

    base_side = master_pin_side(master)
    for pair in range(count // 2):
        (left_name, _, left), (right_name, _, right) = row[2 * pair], row[2 * pair + 1]
        left_side = placed_side(base_side, left[2])
        right_side = placed_side(base_side, right[2])
        channel = box(right, master)[0] - box(left, master)[2]
        report(left[2] == "FN" and right[2] == "N" and left_side == "east" and right_side == "west",
               f"macro pair {pair}: {left_name} {left[2]} pins {left_side}, {right_name} {right[2]} pins {right_side}, "
               f"channel {channel:.3f} um; expected FN (MY) with pins east and N (R0) with pins west")


def check_partitions(level, design):
    master_name, count = level["partitions"]
    found = [(name, location) for name, master, location in design["components"] if master == master_name]
    turned = [name for name, location in found if location is None or location[2] != "N"]
    report(len(found) == count and not turned,
           f"partitions: {len(found) - len(turned)} of {len(found)} {master_name} placed in N (R0), expected {count}")


def row_boxes(design, sites):
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    boxes = []
    for site, x, y, width in design["rows"]:
        if site not in sites:
            raise CannotRun(f"no LEF gives the size of site {site}")
        boxes.append((x, y, x + width, y + sites[site][1]))
    return boxes


# The keep-out is where the floorplan leaves no row, so it is measured on the
# rows. Cells are not used, because global placement still lets them overlap
# the macros, and a legal placement keeps every cell on a row.
def check_keepouts(design, masters, sites):
    rows = row_boxes(design, sites)
    blocks = [(name, box(location, masters[master_name])) for name, master_name, location in design["components"]
              if location and masters[master_name]["class"] == "BLOCK"]
    if not blocks:
        raise CannotRun("the DEF has no placed macro")
    for name, (bx0, by0, bx1, by1) in sorted(blocks):
        nearest = min(max(rx0 - bx1, bx0 - rx1, ry0 - by1, by0 - ry1) for rx0, ry0, rx1, ry1 in rows)
        report(nearest >= KEEPOUT_UM - 1e-6, f"keep-out {name}: nearest row {nearest:.3f} um away, limit {KEEPOUT_UM} um")


# UTILIZATION
def check_utilization(design, masters, sites, band):
    cell_area = macro_area = 0.0
    for _, master_name, _ in design["components"]:
        master = masters[master_name]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", master_name):
            cell_area += area
    extents = row_boxes(design, sites)
    for _, master_name, location in design["components"]:
        if location and masters[master_name]["class"] == "BLOCK":
            extents.append(box(location, masters[master_name]))
    core = (min(e[0] for e in extents), min(e[1] for e in extents), max(e[2] for e in extents), max(e[3] for e in extents))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = band
    report(low <= utilization <= high,
           f"utilization {utilization:.2f}%: standard cells with taps {cell_area:.1f} um2 and macros {macro_area:.1f} um2 "
           f"over the core {core_area:.1f} um2 (rows and macros), fill and decap not counted; band {low:g} to {high:g}% "
           f"around the 56% target")


def main(arguments):
    placed = arguments[:1] == ["--placed"]
    if placed:
        arguments = arguments[1:]
    if len(arguments) < 4 or arguments[0] not in LEVELS:
        print(USAGE)
        return 2
    level = LEVELS[arguments[0]]
    try:
        masters, sites = read_lefs(arguments[3:])
        design = read_def(arguments[1])
        settings = read_settings(arguments[2])
        missing = sorted({master for _, master, _ in design["components"]
                          if master not in masters or masters[master]["size"] is None})
        if missing:
            raise CannotRun(f"no LEF gives the size of {len(missing)} masters, first {missing[0]}")

        if level["utilization"]:
            check_utilization(design, masters, sites, PLACED_UTILIZATION_BAND if placed else UTILIZATION_BAND)
        check_keepouts(design, masters, sites)
        check_pin_sides(level, design)
        check_macro_row(level, design, masters)
        if level["partitions"]:
            check_partitions(level, design)
        check_layers(level, settings, design)
    except (OSError, CannotRun, ValueError, AttributeError) as error:
        report(False, f"cannot run: {error}")
    failed = results.count(False)
    print(f"floorplan {arguments[0]}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
