#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import LATCH, SCAN_FLOP, plain_name, storage_kind  # noqa: E402
from scan_shift import CheckError, read_report, shift_cycles  # noqa: E402

BEGIN = ".. Scan chain tables, written by scripts/scan_doc.py from the chain reports."
END = ".. End of the scan chain tables."


def edge_of(master):
    flop = SCAN_FLOP.match(master)
    return "rise" if flop and flop.group(1) == "H" else "fall"


# CHAINS

def describe_chain(entries):
    """Flop count, shift cycles, runs of one clock and edge, lockup latches."""
    runs = []
    latches = []
    flops = 0
    previous = None
    pending = None
    for name, master, clock in entries:
        if LATCH.match(master):
            pending = name
            continue
        if not SCAN_FLOP.match(master):
            raise CheckError(f"{name} ({master}) is neither a scan flop nor a latch")
        group = (clock, edge_of(master))
        if pending is not None:
            before = f"{previous[0]} {previous[1]}" if previous else "scan_in"
            latches.append((pending, flops, f"{before} to {group[0]} {group[1]}"))
            pending = None
        if runs and runs[-1][0] == group:
            runs[-1][1] += 1
        else:
            runs.append([group, 1])
        flops += 1
        previous = group
    if pending is not None:
        latches.append((pending, flops, f"end of chain, {previous[0]} {previous[1]}"))
    cycles = shift_cycles([storage_kind(master) for _, master, _ in entries])
    order = ", ".join(f"{clock} {edge} {count}" for (clock, edge), count in runs)
    return flops, cycles, order, latches


def read_left_out(path):
    groups = {}
    order = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if "left out of the chains:" not in lines:
        raise CheckError(f"{path}: no list of the flops left out")
    entry = re.compile(r"^  (\S+) \((\S+)\): (.+)$")
    for line in lines[lines.index("left out of the chains:") + 1:]:
        if not line.startswith("  "):
            break
        match = entry.match(line)
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        name = re.sub(r"\[\d+\]", "[*]", plain_name(match.group(1)))
        name = re.sub(r"\$_\w+$", "", name)
        key = (name, match.group(2), match.group(3))
        if key not in groups:
            order.append(key)
        groups[key] = groups.get(key, 0) + 1
    return [(name, cell, reason, groups[(name, cell, reason)]) for name, cell, reason in order]


def read_partition_order(path):
    orders = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s+chain (\d+): scan_in\[\d+\], (\w+) to (\w+),", line)
            if match:
                orders[int(match.group(1))] = (match.group(2), match.group(3))
    return orders


# TABLES

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def sentences(text):
    """Report text as sentences, with signal names set as literals."""
    text = re.sub(r"\b(\w+_\w+)\b", r"``\1``", text)
    parts = [part.strip() for part in text.split(";") if part.strip()]
    return " ".join((part if part.startswith("``") else part[0].upper() + part[1:]) + "." for part in parts)


def literal(name):
    return f"``{name}``"


def level_section(level, chains, left_out):
    flops_all = sum(describe_chain(entries)[0] for entries in chains.values())
    latch_all = sum(len(describe_chain(entries)[3]) for entries in chains.values())
    rows = []
    latch_rows = []
    for index in sorted(chains):
        flops, cycles, order, latches = describe_chain(chains[index])
        rows.append([str(index), str(flops), str(cycles), "inverted" if flops % 2 else "true", order])
        for name, after, where in latches:
            latch_rows.append([str(index), literal(name), str(after), where])
    lengths = [describe_chain(entries)[0] for entries in chains.values()]
    mean = flops_all / len(lengths)
    lines = [f"``{level}`` has {len(chains)} chains of {flops_all:,} flip-flops with {latch_all} lockup latches. "
             f"The longest chain has {max(lengths)} flip-flops, {max(lengths) / mean:.3f} times the mean "
             f"of {mean:.1f}.", ""]
    lines += table(f"Chains of {level}", ["chain", "flip-flops", "shift cycles", "polarity",
                                           "clock domains in shift order (flip-flops)"], rows, [8, 12, 12, 12, 56])
    lines += table(f"Lockup latches of {level}", ["chain", "latch", "after flip-flop", "between"],
                   latch_rows, [8, 30, 14, 48])
    left_rows = [[literal(name), literal(cell), str(count), sentences(reason)] for name, cell, reason, count in left_out]
    lines += table(f"Flip-flops of {level} left out of the chains", ["flip-flops", "cell", "count", "reason"],
                   left_rows, [36, 24, 8, 32])
    return lines


def top_section(top, partition, top_chains, partition_chains, orders):
    rows = []
    for index in sorted(top_chains):
        top_flops, top_cycles, _, _ = describe_chain(top_chains[index])
        part_flops, part_cycles, _, _ = describe_chain(partition_chains[index])
        if index not in orders:
            raise CheckError(f"the top's report does not say which partitions chain {index} passes")
        first, last = orders[index]
        count = abs(int(re.sub(r"\D", "", first)) - int(re.sub(r"\D", "", last))) + 1
        total_flops = count * part_flops + top_flops
        total = count * part_cycles + top_cycles
        rows.append([str(index), f"``{first}`` to ``{last}``", str(part_flops), str(top_flops),
                     f"{total:,}", "inverted" if total_flops % 2 else "true"])
    return table(f"Chains from scan_in to scan_out of {top}",
                 ["chain", "partitions in shift order", f"flip-flops in each {partition}",
                  "top's own flip-flops", "shift cycles", "polarity"], rows, [8, 28, 16, 16, 16, 16])


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chain tables into a document.")
    parser.add_argument("--partition", required=True, help="NAME=scan_chains.tsv,scan_chains.rpt")
    parser.add_argument("--top", required=True, help="NAME=scan_chains.tsv,scan_chains.rpt")
    parser.add_argument("--doc", required=True, help="document that holds the marked tables")
    arguments = parser.parse_args()
    try:
        levels = []
        for item in (arguments.partition, arguments.top):
            name, _, paths = item.partition("=")
            tsv, _, rpt = paths.partition(",")
            if not tsv or not rpt:
                raise CheckError(f"'{item}' is not NAME=TSV,RPT")
            levels.append((name, read_report(tsv), read_left_out(rpt), rpt))
        (partition, partition_chains, partition_left, _), (top, top_chains, top_left, top_rpt) = levels
        if sorted(partition_chains) != sorted(top_chains):
            raise CheckError("the two levels have different chain numbers")

        lines = [BEGIN, "", "Partition", "^^^^^^^^^", ""]
        lines += level_section(partition, partition_chains, partition_left)
        lines += ["Top", "^^^", ""]
        lines += level_section(top, top_chains, top_left)
        lines += top_section(top, partition, top_chains, partition_chains, read_partition_order(top_rpt))
        lines += [END]

        with open(arguments.doc) as handle:
            text = handle.read()
        if BEGIN not in text or END not in text:
            raise CheckError(f"{arguments.doc} has no marked place for the tables")
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END) + len(END):]
        with open(arguments.doc, "w") as handle:
            handle.write(head + "\n".join(lines) + tail)
    except CheckError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    print(f"scan chain tables written to {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
