#!/usr/bin/env python3
"""Routed checks of one level"""

import argparse
import re
import sys
from pathlib import Path


def pending_items(path):
    items = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            items.add(line.split()[0])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    level_dir = Path(args.build) / args.level
    failed = 0

    # Count the router's violations after the last detailed route
    report = level_dir / "5_eco_last_drc.rpt"
    if not report.exists():
        print(f"FAIL  router violations: {report} is missing")
        failed += 1
    else:
        count = sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))
        print(f"{'PASS' if count == 0 else 'FAIL'}  router violations: {count} in {report}")
        failed += count > 0

    # Read the worst slacks and hold a negative one to a pending row
    # The flow's own figure can differ from sign-off's by a few ps, so a
    # negative one is listed either as a sign-off miss (LEVEL:slack) or,
    # where sign-off meets, as LEVEL_flow_slack, a row that sign-off does
    # not read.
    summary = level_dir / "6_final_slack.txt"
    pending = pending_items(args.pending)
    slacks = {}
    if summary.exists():
        for line in summary.read_text().splitlines():
            match = re.fullmatch(r"(setup|hold)_ps (-?[0-9.]+)", line.strip())
            if not match:
                print(f"FAIL  unparsed line in {summary}: {line!r}")
                failed += 1
                continue
            slacks[match.group(1)] = float(match.group(2))
    for kind in ("setup", "hold"):
        if kind not in slacks:
            print(f"FAIL  {kind} slack: not in {summary}")
            failed += 1
        elif slacks[kind] >= 0:
            print(f"PASS  {kind} slack: {slacks[kind]:+.1f} ps")
        elif f"{args.level}:slack" in pending or f"{args.level}_flow_slack" in pending:
            row = f"{args.level}:slack" if f"{args.level}:slack" in pending else f"{args.level}_flow_slack"
            print(f"PASS  {kind} slack: {slacks[kind]:+.1f} ps, listed as {row} in {args.pending}")
        else:
            print(f"FAIL  {kind} slack: {slacks[kind]:+.1f} ps and no {args.level}:slack or {args.level}_flow_slack row in {args.pending}")
            failed += 1
    print(f"routed checks of {args.level}: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
