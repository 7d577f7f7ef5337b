#!/usr/bin/env python3
# Drop output ports from a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with some output ports of its top module turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop; repeat for more")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in module.group(1).split(",")]
    body = module.group(2)

    # Take each port off the header and declare it as a wire
    for name in args.port:
        if name not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {name} is not declared once as an output of its own")

    header = ",\n    ".join(ports)
    text = text[:module.start(1)] + header + text[module.end(1):module.start(2)] + body + text[module.end(2):]
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"drop_ports: {args.copy} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
