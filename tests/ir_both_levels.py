#!/usr/bin/env python3
"""Static IR drop of the slice plus the top, per rail.

Reads the ir check of each level's full sign-off report (report.json) and
adds the two levels' drops on each supply net, since a slice cell sees the
top's drop to the slice pins plus the slice's own. The specification allows
3% per rail in all. Prints one PASS or FAIL line per rail; a missing
report, a missing or unrun ir check, or an item whose drop cannot be read
fails.
"""

import json
import re
import sys

LIMIT_PCT = 3.0
PERCENT = re.compile(r"(-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?) ?%")


def level_drops(path):
    """Return {net: drop in percent} from one level's report, or raise."""
    with open(path, encoding="utf-8") as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check was run")
    drops = {}
    for item in check.get("items", []):
        match = PERCENT.search(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: ir item {item.get('name')!r} gives no drop in %: {item.get('text')!r}")
        net = item["name"].split("/")[-1]
        drops[net] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no items (status {check.get('status')})")
    return drops


def main(argv):
    if len(argv) != 3:
        print("usage: ir_both_levels.py SLICE_REPORT TOP_REPORT")
        return 2
    try:
        slice_drops = level_drops(argv[1])
        top_drops = level_drops(argv[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  ir_both_levels      {error}")
        return 1
    failures = 0
    for net in sorted(set(slice_drops) | set(top_drops)):
        if net not in slice_drops or net not in top_drops:
            print(f"FAIL  ir {net:<16} drop read at one level only")
            failures += 1
            continue
        total = slice_drops[net] + top_drops[net]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  ir {net:<16} {total:.3f}% = slice {slice_drops[net]:.3f}% + top {top_drops[net]:.3f}%, "
              f"limit {LIMIT_PCT:.1f}%")
    print(f"ir of both levels: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
