#!/usr/bin/env python3
import re
import sys

USAGE = """usage: check_scan.py CHAINS.tsv
  CHAINS.tsv has the header line 'chain<TAB>instance<TAB>master<TAB>clock' and
  one row per element of a chain, in scan order from scan_in to scan_out: the
  chain's index, the instance name (backslash escapes are dropped), its master,
  and the clock port that reaches its clock pin (several joined by '+'). A
  hardened partition that the chain passes through is one row with its master
  and the clock '-'."""

CHAIN_COUNT = 8
LENGTH_RATIO_LIMIT = 1.05
PARTITION_MASTERS = {"rx_module"}
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+")

# The flow inserts DLLx1; repair may upsize it, so any drive of the DLL latch counts
LOCKUP_LATCH = re.compile(r"DLLx\d+_ASAP7_75t_\w+")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|.*/)stage_1(\[\d+\])?(\$.*)?")
HEADER = ["chain", "instance", "master", "clock"]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or "" in fields:
            raise ValueError(f"{path}:{number}: expected four fields, the first a chain index")
        chain, instance, master, clock = fields
        instance = re.sub(r"\\(.)", r"\1", instance)
        if SCAN_FLOP.fullmatch(master):
            kind = "flop"
        elif LOCKUP_LATCH.fullmatch(master):
            kind = "latch"
        elif master in PARTITION_MASTERS:
            kind = "partition"
        else:
            raise ValueError(f"{path}:{number}: {instance} ({master}) is neither a scan flop, a DLL latch nor a partition")
        chains.setdefault(int(chain), []).append((kind, instance, master, clock))
    return chains


# Each partition ends its own chains in a lockup latch, which its own run of
# this check holds, so a partition row counts as a latched end.
def lockup_problems(elements):
    problems = []
    changes = 0
    previous = None
    latched = False
    for kind, instance, master, clock in elements:
        if kind == "latch":
            if previous and previous[0] == "flop" and clock != previous[3]:
                problems.append(f"{instance} is clocked by {clock}, not by the launching {previous[3]}")
            latched = True
            continue
        if previous and previous[0] == "flop" and (kind == "partition" or clock != previous[3]):
            changes += 1
            if not latched:
                problems.append(f"no lockup latch from {previous[1]} ({previous[3]}) to {instance} ({clock})")
        previous = (kind, instance, master, clock)
        latched = kind == "partition"
    return changes, problems


def main(arguments):
    if len(arguments) != 1:
        print(USAGE)
        return 2
    try:
        chains = read_chains(arguments[0])
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        return 1

    results = []

    def report(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    report(sorted(chains) == list(range(CHAIN_COUNT)),
           f"chains: {len(chains)} numbered {', '.join(map(str, sorted(chains)))}; expected {CHAIN_COUNT} from 0")

    # LENGTH
    lengths = {chain: sum(kind == "flop" for kind, *_ in elements) for chain, elements in chains.items()}
    mean = sum(lengths.values()) / len(lengths) if lengths else 0.0
    for chain in sorted(chains):
        ratio = lengths[chain] / mean if mean else float("inf")
        report(ratio <= LENGTH_RATIO_LIMIT,
               f"chain {chain} length: {lengths[chain]} flops, {ratio:.3f} times the mean {mean:.2f}, "
               f"limit {LENGTH_RATIO_LIMIT}")

    # LOCKUP LATCHES
    for chain in sorted(chains):
        changes, problems = lockup_problems(chains[chain])
        text = f"chain {chain} lockups: {changes} clock change{'' if changes == 1 else 's'}"
        if problems:
            text += f", {len(problems)} wrong, first: {problems[0]}"
        elif changes:
            text += ", each behind a DLL latch on the launching clock"
        report(not problems, text)

    # CHAIN ENDS
    for chain in sorted(chains):
        elements = chains[chain]
        flops = [instance for kind, instance, *_ in elements if kind == "flop"]
        last_flop = flops[-1] if flops else "no flop"
        ends_in_latch = elements[-1][0] == "latch"
        on_first_stage = bool(SYNCHRONIZER_FIRST_STAGE.fullmatch(last_flop))
        report(bool(flops) and ends_in_latch and not on_first_stage,
               f"chain {chain} end: {elements[-1][1]} ({elements[-1][2]}) after {last_flop}; "
               f"a DLL latch must end it, and the last flop must not be a synchronizer's first stage")

    failed = results.count(False)
    print(f"scan {arguments[0]}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
