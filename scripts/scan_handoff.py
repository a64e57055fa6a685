#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_doc import read_left_out, read_partition_order  # noqa: E402
from scan_netlist import SCAN_FLOP, storage_kind  # noqa: E402
from scan_shift import CheckError, read_report, shift_cycles  # noqa: E402


def element(instance, master, clock):
    kind = storage_kind(master)
    if kind is None:
        raise CheckError(f"{instance} ({master}) is neither a scan flop nor a latch")
    storage, sense = kind
    return {
        "instance": instance,
        "cell": master,
        "clock": clock,
        "kind": kind,
        "element": "flip-flop" if storage == "flop" else "lockup latch",
        "sense": sense if storage == "flop" else f"open {sense}",
        # The scan flops have a QN output only, so each one inverts
        "inverts": bool(SCAN_FLOP.match(master)),
    }


def split_level(item):
    name, _, paths = item.partition("=")
    tsv, _, rpt = paths.partition(",")
    if not name or not tsv or not rpt:
        raise CheckError(f"'{item}' is not NAME=TSV,RPT")
    return name, tsv, rpt


# PARTITION CLOCKS AT THE TOP
# Each partition instance's clock pins, with the top port that the RTL connects

def instance_clocks(rtl_path, partition, clocks):
    try:
        with open(rtl_path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {rtl_path}: {error.strerror}")
    found = {}
    for match in re.finditer(rf"^\s*{partition}\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        instance, body = match.group(1), match.group(2)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]+)\s*\)", body))
        missing = [clock for clock in clocks if clock not in pins]
        if missing:
            raise CheckError(f"{rtl_path}: {instance} connects no {', '.join(missing)}")
        found[instance] = {clock: pins[clock] for clock in clocks}
    if not found:
        raise CheckError(f"{rtl_path}: no instance of {partition}")
    return found


def partition_sequence(first, last):
    prefix = re.sub(r"\d+$", "", first)
    if prefix != re.sub(r"\d+$", "", last):
        raise CheckError(f"partitions {first} and {last} have different names")
    start, stop = int(first[len(prefix):]), int(last[len(prefix):])
    step = 1 if stop >= start else -1
    return [f"{prefix}{index}" for index in range(start, stop + step, step)]


# CHAINS

def flat_chains(arguments):
    """Every chain from scan_in to scan_out as (segment, elements)."""
    partition, partition_tsv, partition_rpt = split_level(arguments.partition)
    partition_chains = read_report(partition_tsv)
    if not arguments.top:
        chains = {index: [(partition, [element(*entry) for entry in entries])]
                  for index, entries in partition_chains.items()}
        return partition, chains, {partition: read_left_out(partition_rpt)}

    top, top_tsv, top_rpt = split_level(arguments.top)
    top_chains = read_report(top_tsv)
    if sorted(top_chains) != sorted(partition_chains):
        raise CheckError("the two levels have different chain numbers")
    orders = read_partition_order(top_rpt)
    clocks = sorted({clock for entries in partition_chains.values() for _, _, clock in entries})
    connections = instance_clocks(arguments.rtl, partition, clocks)
    chains = {}
    for index in sorted(top_chains):
        if index not in orders:
            raise CheckError(f"the top's report does not say which partitions chain {index} passes")
        segments = []
        for instance in partition_sequence(*orders[index]):
            if instance not in connections:
                raise CheckError(f"chain {index} passes {instance}, which the RTL does not place")
            segments.append((instance, [element(f"{instance}/{name}", master, connections[instance][clock])
                                        for name, master, clock in partition_chains[index]]))
        segments.append((top, [element(*entry) for entry in top_chains[index]]))
        chains[index] = segments
    left_out = {partition: read_left_out(partition_rpt), top: read_left_out(top_rpt)}
    return top, chains, left_out


def summary(segments):
    elements = [item for _, items in segments for item in items]
    cycles = shift_cycles([item["kind"] for item in elements])
    # Each segment ends on a lockup latch, so the segments add up
    parts = sum(shift_cycles([item["kind"] for item in items]) for _, items in segments)
    if cycles != parts:
        raise CheckError(f"{cycles} shift cycles through the whole chain, {parts} from its segments")
    flops = sum(1 for item in elements if item["element"] == "flip-flop")
    latches = len(elements) - flops
    inversions = sum(item["inverts"] for item in elements)
    return flops, latches, cycles, "inverted" if inversions % 2 else "true"


# OUTPUT

def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chain description of a level, from its chain reports.")
    parser.add_argument("--partition", required=True, help="NAME=scan_chains.tsv,scan_chains.rpt")
    parser.add_argument("--top", help="NAME=scan_chains.tsv,scan_chains.rpt, for the chains through the partitions")
    parser.add_argument("--rtl", help="RTL of the top, for the partitions' clock connections")
    parser.add_argument("--output", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    if arguments.top and not arguments.rtl:
        parser.error("--top needs --rtl")
    try:
        level, chains, left_out = flat_chains(arguments)
        os.makedirs(arguments.output, exist_ok=True)

        rows = []
        for index, segments in sorted(chains.items()):
            flops, latches, cycles, polarity = summary(segments)
            order = ", ".join(name for name, _ in segments)
            rows.append([index, f"scan_in[{index}]", f"scan_out[{index}]", flops, latches, cycles, polarity, order])
        write_tsv(os.path.join(arguments.output, f"{level}_scan_chains.tsv"),
                  ["chain", "input", "output", "flip_flops", "lockup_latches", "shift_cycles", "polarity",
                   "segments_in_shift_order"], rows)

        rows = []
        for index, segments in sorted(chains.items()):
            position = 0
            for segment, items in segments:
                for item in items:
                    position += 1
                    rows.append([index, position, segment, item["instance"], item["cell"], item["element"],
                                 item["clock"], item["sense"], "yes" if item["inverts"] else "no"])
        write_tsv(os.path.join(arguments.output, f"{level}_scan_order.tsv"),
                  ["chain", "position", "segment", "instance", "cell", "element", "clock", "sense", "inverts"], rows)

        rows = []
        for name, groups in left_out.items():
            for flops, cell, reason, count in groups:
                rows.append([name, flops, cell, count, reason])
        write_tsv(os.path.join(arguments.output, f"{level}_scan_excluded.tsv"),
                  ["level", "flip_flops", "cell", "count", "reason"], rows)
    except CheckError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    cycles = [summary(segments)[2] for segments in chains.values()]
    print(f"{level}: {len(chains)} chains of {min(cycles)} to {max(cycles)} shift cycles, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
