#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback

SPARE_PREFIX = "spare_"
SPARE_CELL = re.compile(r"spare_c(\d\d)_([a-z][a-z0-9]*)_(0|[1-9]\d*)")
SPARE_TIE = re.compile(r"spare_c(\d\d)_(tiehi|tielo)")
TIE_FUNCTIONS = ("tiehi", "tielo")
FILL = re.compile(r"FILLER|DECAP")
SET_HEADER = ["function", "master", "count", "netlist_count"]

# DEF names escape special characters with a backslash, so a name runs until
# unescaped white space (and, inside a connection, an unescaped parenthesis)
NAME = r"(?:\\.|[^\s\\])+"
CONNECTION_NAME = r"(?:\\.|[^\s()\\])+"
COMPONENT = re.compile(
    rf"\s*-\s+({NAME})\s+(\S+)(?:\s+\+\s+(?:SOURCE\s+\w+|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+|UNPLACED"
    r"|(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)"
    r"|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}|ROUTEHALO\s+\d+\s+\S+\s+\S+|MASKSHIFT\s+\S+"
    r"|PROPERTY(?:\s+[^\s+]+\s+(?:\"[^\"]*\"|[^\s+]+))+))*\s*")
NET_HEAD = re.compile(
    rf"\s*-\s+({NAME})((?:\s*\(\s*{CONNECTION_NAME}\s+{CONNECTION_NAME}(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(rf"\(\s*({CONNECTION_NAME})\s+({CONNECTION_NAME})")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")


class CannotRun(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL cannot run: {message}")
        sys.exit(2)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# LEF MACROS
# Size, class and signal pins of each macro. Tie cells of the ASAP7 library
# give their output no DIRECTION, so a pin of a TIEHIGH or TIELOW macro counts
# as an output whatever it says.

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = block = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            tokens = line.split("#", 1)[0].replace(";", " ").split()
            if not tokens:
                continue
            keyword = tokens[0]
            if block:
                if tokens == block:
                    block = None
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    block = ["END", "PROPERTYDEFINITIONS"]
                elif keyword == "MACRO" and len(tokens) == 2:
                    macro = {"name": tokens[1], "class": None, "subclass": "", "size": None, "pins": {}}
                continue
            if pin is not None:
                if keyword == "PORT":
                    block = ["END"]
                elif keyword == "DIRECTION" and len(tokens) > 1:
                    pin["direction"] = tokens[1]
                elif keyword == "USE" and len(tokens) > 1:
                    pin["use"] = tokens[1]
                elif keyword == "END" and tokens[1:2] == [pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                continue
            if keyword == "CLASS" and len(tokens) > 1:
                macro["class"] = tokens[1]
                macro["subclass"] = tokens[2] if len(tokens) > 2 else ""
            elif keyword == "SIZE":
                if len(tokens) != 4 or tokens[2] != "BY":
                    raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif keyword == "PIN" and len(tokens) == 2:
                pin = {"name": tokens[1], "direction": "", "use": "SIGNAL"}
            elif keyword in ("OBS", "DENSITY"):
                block = ["END"]
            elif keyword == "END" and tokens[1:2] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
        if macro is not None:
            raise CannotRun(f"{path}: macro {macro['name']} has no END")
    for macro in macros.values():
        tie = macro["subclass"] in ("TIEHIGH", "TIELOW")
        signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        macro["inputs"] = [name for name, pin in signal.items() if pin["direction"] == "INPUT" and not tie]
        macro["outputs"] = {name for name, pin in signal.items() if tie or pin["direction"] in ("OUTPUT", "INOUT")}
    return macros


# SET FILE

def read_set(path, macros):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != SET_HEADER:
        raise CannotRun(f"{path}: the first line is not the header {' '.join(SET_HEADER)}")
    contents = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or int(fields[2]) < 1 or fields[0] in contents:
            raise CannotRun(f"{path} line {number}: cannot read '{line}'")
        function, master, count, _ = fields
        if master not in macros:
            raise CannotRun(f"{path} line {number}: no LEF has the master {master}")
        contents[function] = (master, int(count))
    for function in TIE_FUNCTIONS:
        if contents.get(function, (None, 0))[1] != 1:
            raise CannotRun(f"{path}: the set needs one {function} row with count 1")
    return contents


# DEF

def section(text, keyword, path, required=True):
    # Plain string searches, because a regular expression anchored at each
    # line takes a second or more on a top-level DEF
    position = text.find(f"\n{keyword} ")
    start = re.compile(rf"{keyword}\s+(\d+)\s*;").match(text, position + 1) if position >= 0 else None
    if not start:
        if required:
            raise CannotRun(f"{path}: no {keyword} section")
        return None, []
    end = text.find(f"\nEND {keyword}", start.end())
    if end < 0:
        raise CannotRun(f"{path}: the {keyword} section has no END {keyword}")
    body = text[start.end():end]
    if "#" in body:
        body = re.sub(r"^\s*#[^\n]*", "", body, flags=re.M)
    statements = body.split(";")
    if statements[-1].strip():
        raise CannotRun(f"{path}: {keyword} ends inside a statement: '{statements[-1].strip()[:80]}'")
    statements = [statement for statement in statements[:-1] if statement.strip()]
    if len(statements) != int(start.group(1)):
        raise CannotRun(f"{path}: {keyword} declares {start.group(1)} and lists {len(statements)}")
    return int(start.group(1)), statements


def unparsed(path, keyword, statement):
    first = statement.strip().splitlines()[0]
    return CannotRun(f"{path}: cannot read '{first[:100]}' in {keyword}")


def read_def(path, macros):
    text = read_text(path)
    components_start = text.find("\nCOMPONENTS ")
    header = text[:components_start] if components_start >= 0 else text
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header, re.M)
    if not units or not die:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
    die_box = tuple(value / scale for value in (min(x for x, _ in corners), min(y for _, y in corners),
                                                max(x for x, _ in corners), max(y for _, y in corners)))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", header, re.M)

    # COMPONENTS
    components = []
    _, statements = section(text, "COMPONENTS", path)
    for statement in statements:
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise unparsed(path, "COMPONENTS", statement)
        name, master_name, x, y, orientation = match.groups()
        master = macros.get(master_name)
        if master is None:
            raise CannotRun(f"{path}: component {plain(name)} has the master {master_name}, which no LEF defines")
        centre = None
        if x is not None:
            if master["size"] is None:
                raise CannotRun(f"{path}: the LEF of {master_name} has no SIZE")
            width, height = master["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            centre = (int(x) / scale + width / 2, int(y) / scale + height / 2)
        components.append((plain(name), master_name, centre))

    # NETS
    # Only nets that touch a spare keep their connections; the rest are read
    # to check the syntax and the count.
    pin_nets = {}
    nets = {}
    _, statements = section(text, "NETS", path)
    for statement in statements:
        match = NET_HEAD.match(statement)
        if not match:
            raise unparsed(path, "NETS", statement)
        connections_text = match.group(2)
        if SPARE_PREFIX not in connections_text:
            if "*" in connections_text and any(inst == "*" for inst, _ in CONNECTION.findall(connections_text)):
                raise CannotRun(f"{path}: net {plain(match.group(1))} connects by wildcard")
            continue
        net = plain(match.group(1))
        connections = [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(connections_text)]
        if any(inst == "*" for inst, _ in connections):
            raise CannotRun(f"{path}: net {net} connects by wildcard")
        use = NET_USE.search(statement)
        nets[net] = {"connections": connections, "use": use.group(1) if use else "SIGNAL", "special": False}
        for connection in connections:
            pin_nets[connection] = net

    # SPECIAL NETS
    wildcard_pins = {}
    _, statements = section(text, "SPECIALNETS", path, required=False)
    for statement in statements:
        match = NET_HEAD.match(statement)
        if not match:
            raise unparsed(path, "SPECIALNETS", statement)
        net = plain(match.group(1))
        use = NET_USE.search(statement)
        connections = [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(match.group(2))]
        if net in nets:
            nets[net]["special"] = True
        else:
            nets[net] = {"connections": connections, "use": use.group(1) if use else "SIGNAL", "special": True}
        for inst, pin in connections:
            if inst == "*":
                wildcard_pins[pin] = net
            elif inst.startswith(SPARE_PREFIX):
                pin_nets[(inst, pin)] = net

    return {
        "design": design.group(1) if design else path,
        "die": die_box,
        "components": components,
        "nets": nets,
        "pin_nets": pin_nets,
        "wildcard_pins": wildcard_pins,
    }


# CLUSTERS

def sort_spares(spares):
    """Cluster of each well-named spare, and the spares with a bad name."""
    clusters = {}
    bad_names = []
    for name, master_name, _ in spares:
        match = SPARE_TIE.fullmatch(name) or SPARE_CELL.fullmatch(name)
        if not match or (match.re is SPARE_CELL and match.group(2) in TIE_FUNCTIONS):
            bad_names.append(name)
            continue
        clusters.setdefault(f"c{match.group(1)}", []).append((name, match.group(2), master_name))
    return clusters, bad_names


def cluster_faults(members, contents):
    held = {}
    faults = []
    for name, function, master_name in members:
        held[function] = held.get(function, 0) + 1
        if function in contents and master_name != contents[function][0]:
            faults.append(f"{name} is {master_name}, the set has {contents[function][0]}")
    for function, (_, count) in contents.items():
        if held.get(function, 0) < count:
            faults.append(f"missing {count - held.get(function, 0)} {function}")
    for function, count in sorted(held.items()):
        extra = count - contents.get(function, (None, 0))[1]
        if extra > 0:
            faults.append(f"extra {extra} {function}" + ("" if function in contents else " (not in the set)"))
    return faults


# DISTANCE
# The largest Manhattan distance from a point p to the cells q of a cluster
# is the largest of (x + y) - min(qx + qy), (x - y) - min(qx - qy) and their
# mirrors, so each cluster reduces to four extremes.

def cluster_extremes(centres):
    sums = [x + y for x, y in centres]
    differences = [x - y for x, y in centres]
    return (-min(sums), -min(differences), max(differences), max(sums))


def farthest_distances(cells, clusters):
    """Distance of each cell to its nearest whole cluster, with that cluster."""
    extremes = [(name, cluster_extremes(centres)) for name, centres in clusters.items()]
    results = []
    for x, y in cells:
        total, difference = x + y, x - y
        best, nearest = float("inf"), None
        for name, (low_sum, low_difference, high_difference, high_sum) in extremes:
            distance = max(total + low_sum, difference + low_difference, high_difference - difference, high_sum - total)
            if distance < best:
                best, nearest = distance, name
        results.append((best, nearest))
    return results


# TIES

def tie_fault(inst, pin, cluster, design, macros, masters):
    net_name = design["pin_nets"].get((inst, pin))
    if net_name is None:
        if pin in design["wildcard_pins"]:
            return f"on the rail {design['wildcard_pins'][pin]}"
        return "on no net"
    net = design["nets"][net_name]
    if net["special"] or net["use"] in ("POWER", "GROUND"):
        return f"on the rail or special net {net_name}"
    drivers = []
    for other, other_pin in net["connections"]:
        if other == "PIN":
            drivers.append(f"port {other_pin}")
        elif other in masters and other_pin in macros[masters[other]]["outputs"]:
            drivers.append(f"{other}/{other_pin}")
    own = {f"spare_{cluster}_{function}" for function in TIE_FUNCTIONS}
    if not drivers:
        return f"net {net_name} has no driver"
    strangers = []
    for driver in drivers:
        inst = driver.split("/")[0]
        tie = SPARE_TIE.fullmatch(inst)
        if tie and inst not in own:
            strangers.append(f"{driver}, the tie of cluster c{tie.group(1)}")
        elif inst not in own:
            strangers.append(driver)
    if strangers:
        return f"net {net_name} is driven by {'; '.join(strangers[:3])}"
    if len(drivers) > 1:
        return f"net {net_name} is driven by both ties"
    return None


# CHECK

def check(arguments):
    started = time.time()
    macros = read_lefs(arguments.lef)
    contents = read_set(arguments.set, macros)
    design = read_def(arguments.def_file, macros)

    masters = {}
    spares = []
    cells = []
    cell_area = spare_area = 0.0
    for name, master_name, centre in design["components"]:
        master = macros[master_name]
        masters[name] = master_name
        if FILL.match(master_name):
            continue
        spare = name.startswith(SPARE_PREFIX)
        if master["class"] != "CORE" and not spare:
            continue
        if centre is None:
            raise CannotRun(f"{arguments.def_file}: {name} is not placed")
        area = master["size"][0] * master["size"][1]
        if spare:
            spares.append((name, master_name, centre))
            spare_area += area
        else:
            cells.append((name, master_name, centre))
            cell_area += area
    if not cells:
        raise CannotRun(f"{arguments.def_file}: no standard cells outside the spares")

    spare_names = {name for name, _, _ in spares}
    unknown = [name for name in arguments.used if name not in spare_names]
    if unknown:
        raise CannotRun(f"used spare {unknown[0]} is not a spare of {arguments.def_file}")
    used = set(arguments.used)
    failures = []

    # CLUSTERS
    clusters, bad_names = sort_spares(spares)
    centres = {name: centre for name, _, centre in spares}
    whole = {}
    for cluster in sorted(clusters):
        faults = cluster_faults(clusters[cluster], contents)
        if faults:
            failures.append(f"cluster {cluster} incomplete: {'; '.join(faults)}")
        else:
            whole[cluster] = [centres[name] for name, _, _ in clusters[cluster]]
    failures += [f"spare name {name}" for name in bad_names]
    if len(whole) != arguments.clusters:
        failures.append(f"clusters {len(whole)}, expected {arguments.clusters}")

    # TIES AND OPEN OUTPUTS
    untied = 0
    cluster_of = {name: cluster for cluster, members in clusters.items() for name, _, _ in members}
    for name, master_name, _ in sorted(spares):
        if name in used:
            continue
        master = macros[master_name]
        if name in cluster_of:
            for pin in master["inputs"]:
                fault = tie_fault(name, pin, cluster_of[name], design, macros, masters)
                if fault:
                    untied += 1
                    failures.append(f"untied input {name}/{pin}: {fault}")
        if master["subclass"] not in ("TIEHIGH", "TIELOW"):
            for pin in sorted(master["outputs"]):
                net = design["pin_nets"].get((name, pin))
                if net is not None:
                    failures.append(f"spare output connected {name}/{pin} (net {net})")

    # DISTANCE
    limit = arguments.distance
    distances = farthest_distances([centre for _, _, centre in cells], whole) if whole else []
    worst = max(range(len(distances)), key=lambda index: distances[index][0]) if distances else None
    beyond = sum(1 for distance, _ in distances if distance > limit)

    # SHARE
    share = 100.0 * spare_area / cell_area
    low, high = arguments.share
    if not low <= share <= high:
        failures.append(f"share {share:.2f}% outside {low:g} to {high:g}%")

    die = design["die"]
    print(f"INFO {design['design']}: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(cells)} standard cells "
          f"(fill not counted), {len(spares)} spares in {len(clusters)} clusters, {len(whole)} whole")
    print(f"FIGURE clusters {len(whole)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_area_um2 {spare_area:.3f}")
    print(f"FIGURE standard_cell_area_um2 {cell_area:.3f}")
    print(f"FIGURE spare_share_pct {share:.3f}")
    if worst is None:
        print("FIGURE max_distance_um none")
        failures.append(f"distance: no whole cluster, so no standard cell is within {limit:g} um of one")
    else:
        distance, nearest = distances[worst]
        name, master_name, (x, y) = cells[worst]
        print(f"FIGURE max_distance_um {distance:.3f}")
        print(f"INFO worst cell {name} ({master_name}) at ({x:.3f}, {y:.3f}) um, {distance:.3f} um from cluster "
              f"{nearest}; {beyond} cells beyond {limit:g} um")
        if distance > limit:
            failures.append(f"distance {distance:.3f} um from {name} to the nearest whole cluster, limit {limit:g} um")
    print(f"FIGURE untied_inputs {untied}")
    print(f"FIGURE used_spares {len(used)}")
    for name in sorted(used):
        print(f"INFO used spare {name}")

    if arguments.list:
        try:
            with open(arguments.list, "w") as handle:
                handle.write("instance\tcell\tcluster\tx_um\ty_um\n")
                for name, master_name, (x, y) in sorted(spares):
                    handle.write(f"{name}\t{master_name}\t{cluster_of.get(name, '-')}\t{x:.3f}\t{y:.3f}\n")
        except OSError as error:
            raise CannotRun(f"cannot write {arguments.list}: {error.strerror}")

    print(f"INFO run time {time.time() - started:.1f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS spares")
    return 0


def main():
    parser = Parser(description="Judge the spare cell clusters of a final DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEF (repeatable)")
    parser.add_argument("--set", required=True, help="set file of one cluster (TSV)")
    parser.add_argument("--clusters", type=int, required=True, help="whole clusters expected")
    parser.add_argument("--distance", type=float, required=True, help="largest distance to a whole cluster, um")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="band of spare area over standard-cell area, percent")
    parser.add_argument("--used", action="append", default=[], help="spare consumed by a later ECO (repeatable)")
    parser.add_argument("--list", help="write the spare list to this TSV")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL cannot run: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
