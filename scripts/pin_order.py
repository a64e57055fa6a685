#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


class CheckError(Exception):
    pass


class PinFault(Exception):
    pass


# ORIENTATIONS
# DEF pin shapes are given around the placement point and turn with the pin

def oriented(orient, x, y):
    turns = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in turns:
        raise CheckError(f"unknown orientation {orient}")
    return turns[orient]


# DEF READING

def statements(text):
    """Tokens of each statement, split at the semicolons."""
    text = re.sub(r"#[^\n]*", " ", text)
    current = []
    for token in re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise CheckError("the DEF ends inside a statement")


def number(token, where):
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise CheckError(f"{where}: '{token}' is not a number")


def points(tokens, start, count, where):
    """count points in parentheses from tokens[start]; returns the points and the next index."""
    found = []
    index = start
    for _ in range(count):
        if tokens[index:index + 1] != ["("]:
            raise CheckError(f"{where}: a point is expected at '{' '.join(tokens[index:index + 3])}'")
        x, y = number(tokens[index + 1], where), number(tokens[index + 2], where)
        if tokens[index + 3] != ")":
            raise CheckError(f"{where}: a point is not closed")
        found.append((x, y))
        index += 4
    return found, index


def read_pin(tokens, where):
    """Name, direction, use and shapes of one PINS statement. Shapes are
    (layer, x1, y1, x2, y2) in DEF units, already placed."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise CheckError(f"{where}: a pin statement must begin with '-'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False}
    ports = [[]]
    placements = [None]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise CheckError(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            (low, high), index = points(tokens, index, 2, where)
            ports[-1].append((layer, low, high))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                found, index = points(tokens, index, 1, where)
                corners += found
            if len(corners) < 3:
                raise CheckError(f"{where}: a polygon needs three points")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            ports[-1].append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (origin,), index = points(tokens, index, 1, where)
            placements[-1] = (origin, tokens[index])
            index += 1
        elif keyword.startswith("ANTENNA"):
            index += 1
            if index < len(tokens) and tokens[index] == "LAYER":
                index += 2
        else:
            raise CheckError(f"{where}: cannot read '+ {keyword}'")

    shapes = []
    for port, placement in zip(ports, placements):
        if not port:
            continue
        if placement is None:
            raise CheckError(f"{where}: pin {pin['name']} has a shape but no placement")
        (origin_x, origin_y), orient = placement
        for layer, (x1, y1), (x2, y2) in port:
            a = oriented(orient, x1, y1)
            b = oriented(orient, x2, y2)
            shapes.append((layer, origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
                           origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1])))
    pin["shapes"] = shapes
    return pin


def read_def(path):
    """Design, units, die and pins. Only the header statements and the PINS
    section are tokenized, because a top's components run to millions of tokens."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    start = re.search(r"^PINS\s+(\S+)\s*;", text, re.M)
    end = re.search(r"^END PINS\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise CheckError(f"{path}: no complete PINS section")
    header = {}
    for match in re.finditer(r"^\s*(DESIGN|UNITS|DIEAREA)\b([^;]*);", text[:start.start()], re.M):
        header.setdefault(match.group(1), list(statements(match.group(0)))[0])
    if "UNITS" not in header or "DIEAREA" not in header:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    units_tokens = header["UNITS"]
    if units_tokens[1:3] != ["DISTANCE", "MICRONS"] or len(units_tokens) != 4:
        raise CheckError(f"{path}: cannot read the units")
    units = number(units_tokens[3], path)
    corners, _ = points(header["DIEAREA"], 1, (len(header["DIEAREA"]) - 1) // 4, f"{path}, DIEAREA")
    if len(corners) != 2 or len(header["DIEAREA"]) != 9:
        raise CheckError(f"{path}: the die is not a rectangle")
    die = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
           max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
    design = header["DESIGN"][1] if "DESIGN" in header else "design"
    declared = number(start.group(1), f"{path}, PINS")

    pins = []
    first_line = text.count("\n", 0, start.end()) + 1
    for count, tokens in enumerate(statements(text[start.end():end.start()]), start=1):
        if tokens:
            pins.append(read_pin(tokens, f"{path}, pin statement {count} after line {first_line}"))
    if declared != len(pins):
        raise CheckError(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    return design, units, die, pins


# EDGES

def edge_of(shape, die):
    """Die edge that a shape touches, and its extent along that edge."""
    _, x1, y1, x2, y2 = shape
    die_x1, die_y1, die_x2, die_y2 = die
    touched = []
    if y2 == die_y2:
        touched.append("north")
    if x2 == die_x2:
        touched.append("east")
    if y1 == die_y1:
        touched.append("south")
    if x1 == die_x1:
        touched.append("west")
    if len(touched) > 1:
        # A pin in a corner belongs to the edge that its longer side meets
        vertical = (y2 - y1) >= (x2 - x1)
        touched = [edge for edge in touched if (edge in ("north", "south")) == vertical] or touched[:1]
    if not touched:
        return None
    edge = touched[0]
    if edge in ("north", "south"):
        return edge, (x1 + x2) / 2, x2 - x1
    return edge, (y1 + y2) / 2, y2 - y1


def pin_rows(units, die, pins):
    rows = []
    faults = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"port {pin['name']} has no pin shape")
            continue
        found = set()
        for shape in pin["shapes"]:
            placed = edge_of(shape, die)
            if placed is None:
                faults.append(f"port {pin['name']} on {shape[0]} at ({shape[1] / units:g}, {shape[2] / units:g}) "
                              f"is not on the die edge")
                continue
            edge, position, width = placed
            found.add(edge)
            rows.append((edge, position / units, pin["name"], pin["direction"].lower(), shape[0], width / units))
        if len(found) > 1:
            faults.append(f"port {pin['name']} has shapes on the {' and '.join(sorted(found))} edges")
    if faults:
        raise PinFault("; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[2]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin order of a block, from its final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--output", help="TSV to write; the order goes to standard output without it")
    arguments = parser.parse_args()
    try:
        design, units, die, pins = read_def(arguments.def_file)
        rows = pin_rows(units, die, pins)
    except CheckError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    except IndexError:
        print(f"FAIL cannot run: {arguments.def_file}: a pin statement ends early")
        return 1
    except PinFault as error:
        print(f"FAIL pins of {arguments.def_file}: {error}")
        return 1

    lines = ["edge\torder\tport\tdirection\tlayer\tposition_um\twidth_um"]
    order = {}
    for edge, position, name, direction, layer, width in rows:
        order[edge] = order.get(edge, 0) + 1
        lines.append(f"{edge}\t{order[edge]}\t{name}\t{direction}\t{layer}\t{position:.4f}\t{width:.4f}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    counts = ", ".join(f"{order.get(edge, 0)} {edge}" for edge in EDGES)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"{design}: {len(rows)} pins on a die of {width:g} x {height:g} um ({counts})", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
