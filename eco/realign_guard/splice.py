#!/usr/bin/env python3
"""Put the wiring of the ECO nets, routed in the scratch session, into the
layout's DEF in place of their unrouted entries."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def section(lines, name):
    starts = [index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line.strip())]
    ends = [index for index, line in enumerate(lines) if line.strip() == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SpliceError(f"no single {name} section")
    return starts[0], ends[0]


def entries(lines, first, last):
    found = {}
    index = first + 1
    while index < last:
        line = lines[index].strip()
        if not line:
            index += 1
            continue
        if not line.startswith("- "):
            raise SpliceError(f"line {index + 1}: cannot read '{line}'")
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise SpliceError(f"line {start + 1}: entry without its ';'")
        name = line.split()[1]
        found[name] = (start, index)
        index += 1
    return found


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF with the ECO's netlist and its nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("nets", help="names of the ECO's nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        layout = open(arguments.layout).read().splitlines()
        routed = open(arguments.routed).read().splitlines()
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        if not names:
            raise SpliceError(f"no nets in {arguments.nets}")

        layout_first, layout_last = section(layout, "NETS")
        routed_first, routed_last = section(routed, "NETS")
        layout_nets = entries(layout, layout_first, layout_last)
        routed_nets = entries(routed, routed_first, routed_last)

        # The scratch session's own vias that the new wiring uses
        via_first, via_last = section(routed, "VIAS")
        routed_vias = {}
        index = via_first + 1
        while index < via_last:
            if routed[index].strip().startswith("- "):
                start = index
                while not routed[index].rstrip().endswith(";"):
                    index += 1
                routed_vias[routed[start].split()[1]] = routed[start:index + 1]
            index += 1
        layout_via_first, layout_via_last = section(layout, "VIAS")
        layout_vias = {line.split()[1] for line in layout[layout_via_first + 1:layout_via_last]
                       if line.strip().startswith("- ")}

        replacements = {}
        needed_vias = []
        for name in names:
            if name not in layout_nets or name not in routed_nets:
                raise SpliceError(f"net {name} is missing from {'the layout' if name not in layout_nets else 'the routed DEF'}")
            start, end = layout_nets[name]
            old = "\n".join(layout[start:end + 1])
            routed_start, routed_end = routed_nets[name]
            new = routed[routed_start:routed_end + 1]
            if "ROUTED" in old:
                raise SpliceError(f"net {name} is still routed in {arguments.layout}")
            if "ROUTED" not in "\n".join(new):
                raise SpliceError(f"net {name} has no wiring in {arguments.routed}")
            if pins(old) != pins("\n".join(new)):
                raise SpliceError(f"net {name} connects other pins in the two DEF files")
            replacements[start] = (end, new)
            for token in " ".join(new).split():
                if token in routed_vias and token not in layout_vias and token not in needed_vias:
                    needed_vias.append(token)
    except (OSError, SpliceError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    output = []
    index = 0
    while index < len(layout):
        if index == layout_via_first and needed_vias:
            count = int(layout[index].split()[1]) + len(needed_vias)
            output.append(f"VIAS {count} ;")
        elif index == layout_via_last and needed_vias:
            for via in needed_vias:
                output.extend(routed_vias[via])
            output.append(layout[index])
        elif index in replacements:
            end, new = replacements[index]
            output.extend(new)
            index = end + 1
            continue
        else:
            output.append(layout[index])
        index += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"splice: {len(names)} nets routed anew, {len(needed_vias)} vias added from the scratch session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
