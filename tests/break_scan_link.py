#!/usr/bin/env python3
# Break one scan chain link

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")
INSTANCE = re.compile(r"\b(SDF\w+)\s+(\\\S+|\w+)\s*\(")


def instance_name(text, position):
    """Name of the cell instance whose connection list holds position."""
    header = None
    for match in INSTANCE.finditer(text, 0, position):
        header = match
    return header.group(2) if header else "?"


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the scan input of one flop moved onto the scan input net of the next.")
    parser.add_argument("--index", type=int, default=1000, help="scan input to move, counted in file order from 0")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the scan input to move and the one after it
    links = list(SCAN_INPUT.finditer(text))
    if len(links) < args.index + 2:
        sys.exit(f"break_scan_link: {args.netlist} has only {len(links)} scan inputs")
    moved, donor = links[args.index], links[args.index + 1]
    if moved.group(1).strip() == donor.group(1).strip():
        sys.exit("break_scan_link: both scan inputs are already on one net")

    # Reconnect it, so that two flops share one scan input net
    copy = text[:moved.start(1)] + donor.group(1) + text[moved.end(1):]
    with open(args.copy, "w") as target:
        target.write(copy)
    print(f"break_scan_link: SI of {instance_name(text, moved.start())} moved from "
          f"{moved.group(1).strip()} to {donor.group(1).strip()}, the SI net of "
          f"{instance_name(text, donor.start())}")


if __name__ == "__main__":
    main()
