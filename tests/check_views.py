#!/usr/bin/env python3
"""Hand-off view check"""

import mmap
import re
import sys
from pathlib import Path

GDS_HEADER = b"\x00\x06\x00\x02"
SIBLING_SOURCE = re.compile(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$")
PLAIN_SOURCE = re.compile(r"source (/\S+)$")


def check_gds(path, data):
    if data[:4] != GDS_HEADER:
        return "no GDS header record"
    return None


def check_lef(path, data):
    if not re.search(rb"^MACRO " + re.escape(path.stem.encode()) + rb"\s*$", data, re.M):
        return f"no MACRO {path.stem}"
    if b"END LIBRARY" not in data[-4096:]:
        return "no END LIBRARY at the end"
    return None


def check_lib(path, data):
    if not re.search(rb'library\s*\(\s*"?' + re.escape(path.stem.encode()) + rb'"?\s*\)', data[:4096]):
        return f"no library ({path.stem}) in the header"
    if data.find(b"cell (") < 0 and data.find(b"cell(") < 0:
        return "no cell"
    if not data[-4096:].rstrip().endswith(b"}"):
        return "does not end with the library's closing brace"
    return None


def check_spef(path, data):
    if data[:5] != b"*SPEF":
        return "no *SPEF header"
    if data.find(b"*D_NET") < 0:
        return "no *D_NET"
    if b"*END" not in data[-4096:]:
        return "last net has no *END"
    return None


def check_verilog(path, data):
    if not re.search(rb"^module " + re.escape(path.stem.encode()) + rb"\b", data, re.M):
        return f"no module {path.stem}"
    if b"endmodule" not in data[-4096:]:
        return "no endmodule at the end"
    return None


def check_sdc(path, data):
    for number, line in enumerate(data[:].decode().splitlines(), 1):
        line = line.strip()
        if not line.startswith("source"):
            continue
        sibling = SIBLING_SOURCE.match(line)
        plain = PLAIN_SOURCE.match(line)
        if sibling:
            target = path.parent / sibling.group(1)
        elif plain:
            target = Path(plain.group(1))
        else:
            return f"line {number}: source line not understood: {line}"
        if not target.is_file():
            return f"line {number}: sources {target}, which is missing"
    return None


CHECKS = {
    ".gds": check_gds,
    ".lef": check_lef,
    ".lib": check_lib,
    ".spef": check_spef,
    ".v": check_verilog,
    ".sdc": check_sdc,
}


def check(path):
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    kind = CHECKS.get(path.suffix)
    if kind is None:
        return f"no check for {path.suffix} files"
    with path.open("rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return kind(path, data)


def main(names):
    if not names:
        print("FAIL  no views named")
        return 1
    failed = 0
    for name in names:
        path = Path(name)
        try:
            fault = check(path)
        except (OSError, ValueError) as error:
            fault = f"unreadable: {error}"
        if fault:
            failed += 1
            print(f"FAIL  {path}  {fault}")
        else:
            print(f"PASS  {path}  {path.stat().st_size} bytes")
    print(f"views: {len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
