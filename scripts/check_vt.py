#!/usr/bin/env python3
import re
import sys

USAGE = "usage: check_vt.py PLACED.def"
SLVT_LIMIT_PCT = 28.0

# Standard cells end in _ASAP7_75t_ and their threshold flavour (L, SL, R,
# SRAM). Fill, decap and tap cells carry no logic and are left out, and so are
# macros and hardened partitions, which have no such suffix.
CELL = re.compile(r".*_ASAP7_75t_(\w+)")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")


def main(arguments):
    if len(arguments) != 1:
        print(USAGE)
        return 2
    try:
        with open(arguments[0]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        return 1
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("FAIL cannot run: the DEF has no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print(f"FAIL cannot run: {len(masters)} components read, {section.group(1)} declared")
        return 1

    flavours = [match.group(1) for match in map(CELL.fullmatch, masters) if match and not NOT_LOGIC.match(match.group(0))]
    if not flavours:
        print("FAIL cannot run: no standard cells in the DEF")
        return 1
    slvt = flavours.count("SL")
    share = 100.0 * slvt / len(flavours)
    passed = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.2f}% ({slvt} of {len(flavours)} cells; "
          f"fill, decap, tap cells and macros left out), limit {SLVT_LIMIT_PCT:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
