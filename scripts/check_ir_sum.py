#!/usr/bin/env python3
import json
import sys

USAGE = "usage: check_ir_sum.py [PARTITION_REPORT.json TOP_REPORT.json]"
REPORTS = ["build/signoff/rx_module/report.json", "build/signoff/rxdk_top/report.json"]

# A partition's rails hang below the top's grid, so the two static drops add.
# The rail limit of 3% holds at 1.25 times the workload's power, which leaves
# 2.4% for the sum at the workload's power.
SUM_LIMIT_PCT = 3.0 / 1.25


def ir_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    figure = report.get("figures", {}).get("ir_drop_pct") if isinstance(report, dict) else None
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        return None, f"{path} has no figure ir_drop_pct"
    return float(figure), None


def main(arguments):
    if len(arguments) not in (0, 2):
        print(USAGE)
        return 2
    drops = []
    for path in arguments or REPORTS:
        drop, problem = ir_drop(path)
        if problem:
            print(f"FAIL cannot run: {problem}")
            return 1
        drops.append(drop)
    total = sum(drops)
    passed = total <= SUM_LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} static IR drop, partition {drops[0]:.3f}% plus top {drops[1]:.3f}% "
          f"= {total:.3f}%, limit {SUM_LIMIT_PCT:.1f}% (3% at 1.25 times the workload's power)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
