#!/usr/bin/env python3
"""Placement picture of a level"""

import argparse
import collections
import math
import os
import struct
import sys
import time
import zlib
from array import array

REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG")
HOLD_PREFIXES = ("hold",)
CLOCK_PREFIXES = ("clkbuf", "clkload", "cts", "delay")
SKIPPED_PREFIXES = {"FILLER": "fillers", "TAPCELL": "tap cells"}
ROTATED = {"R90", "R270", "W", "E", "FW", "FE", "MX90", "MY90", "MXR90", "MYR90"}
UPRIGHT = {"N", "S", "FN", "FS", "R0", "R180", "MX", "MY"}

KINDS = ("register", "hold", "clock", "other")
COLOURS = {
    "register": (50, 110, 255),
    "hold": (255, 30, 30),
    "clock": (255, 230, 0),
    "other": (190, 190, 180),
}
COLOUR_NAMES = {"register": "blue", "hold": "red", "clock": "yellow", "other": "grey-white"}
MACRO_FILL = (170, 240, 170)
MACRO_OUTLINE = (120, 255, 120)
MACRO_OPACITY = 0.45
DIE_OUTLINE = (128, 128, 128)

# Brighten thinly covered pixels by taking coverage to the power 0.5.
# Hold buffer strips and the top's channel are a tenth to a fifth covered
# and would be near black with a linear scale.
COVERAGE_GAMMA = 0.5


class Failure(Exception):
    pass


def statements(handle):
    """Yield DEF statements as token lists"""
    tokens = []
    for line in handle:
        if line.lstrip().startswith("#"):
            continue
        if ";" in line:
            line = line.replace(";", " ; ")
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
                continue
            tokens.append(token)

            # Close a section's END line, which has no semicolon
            if len(tokens) == 2 and tokens[0] == "END":
                yield tokens
                tokens = []
    if tokens:
        yield tokens


def read_lef(path, macros):
    """Add each macro's [width, height, class] in microns to macros"""
    found = 0
    name = None
    section = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue

            # Track the macro and its pin and obstruction sections
            if name is None:
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    macros[name] = [None, None, None]
                    found += 1
                continue
            if words[0] == "END":
                if len(words) >= 2 and words[1] == name:
                    name = None
                elif section is not None and (words[1:2] == [section] or section == "OBS" and len(words) == 1):
                    section = None
                continue
            if words[0] == "PIN" and len(words) >= 2:
                section = words[1]
                continue
            if words[0] == "OBS":
                section = "OBS"
                continue
            if section is not None:
                continue

            # Take the macro's own size and class
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"unparsed SIZE of {name} in {path}: {line.strip()!r}")
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif words[0] == "CLASS" and len(words) >= 2:
                macros[name][2] = words[1]
    if name is not None:
        raise Failure(f"{path} ends inside MACRO {name}")
    return found


def read_header(handle, path):
    """Read UNITS and DIEAREA up to the COMPONENTS line"""
    units = None
    die = None
    for tokens in statements(handle):
        if not tokens:
            continue
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [int(token) for token in tokens[1:] if token not in ("(", ")")]
            if len(numbers) < 4 or len(numbers) % 2:
                raise Failure(f"unparsed DIEAREA in {path}: {' '.join(tokens)}")
            xs = numbers[0::2]
            ys = numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
            if die[2] <= die[0] or die[3] <= die[1]:
                raise Failure(f"empty DIEAREA in {path}: {' '.join(tokens)}")
        elif tokens[0] == "COMPONENTS":
            if die is None:
                raise Failure(f"{path} has no DIEAREA before COMPONENTS")
            if units is None:
                raise Failure(f"{path} has no UNITS DISTANCE MICRONS before COMPONENTS")
            return units, die, int(tokens[1])
        elif tokens[0] == "END" and tokens[1:2] == ["DESIGN"]:
            break
    if die is None:
        raise Failure(f"{path} has no DIEAREA")
    raise Failure(f"{path} has no COMPONENTS")


def read_components(handle, path, macros, units):
    """Yield name, master and box in DEF units, or None for the box when unplaced"""
    for tokens in statements(handle):
        if tokens == ["END", "COMPONENTS"]:
            return
        if len(tokens) < 3 or tokens[0] != "-":
            raise Failure(f"unparsed component in {path}: {' '.join(tokens)[:200]}")
        name = tokens[1]
        master = tokens[2]
        size = macros.get(master)
        if size is None:
            raise Failure(f"component {name} in {path}: master {master} is in no LEF")
        if size[0] is None:
            raise Failure(f"component {name} in {path}: master {master} has no SIZE")

        # Find the placement status and point
        box = None
        for index in range(3, len(tokens)):
            if tokens[index] in ("PLACED", "FIXED", "COVER"):
                try:
                    x = int(tokens[index + 2])
                    y = int(tokens[index + 3])
                    orient = tokens[index + 5]
                except (IndexError, ValueError):
                    raise Failure(f"unparsed place of {name} in {path}: {' '.join(tokens)[:200]}")
                width = round(size[0] * units)
                height = round(size[1] * units)
                if orient in ROTATED:
                    width, height = height, width
                elif orient not in UPRIGHT:
                    raise Failure(f"unknown orientation {orient} of {name} in {path}")
                box = (x, y, x + width, y + height)
                break
        yield name, master, box
    raise Failure(f"{path} ends before END COMPONENTS")


def cell_kind(name, master):
    if master.startswith(REGISTER_PREFIXES) or "DFF" in master:
        return "register"
    if name.startswith(HOLD_PREFIXES):
        return "hold"
    if name.startswith(CLOCK_PREFIXES):
        return "clock"
    return "other"


def add_area(grid, width, height, left, top, right, bottom):
    """Add a box's coverage, in pixels, to each pixel it touches"""
    left = max(left, 0.0)
    top = max(top, 0.0)
    right = min(right, float(width))
    bottom = min(bottom, float(height))
    if right <= left or bottom <= top:
        return False
    first_column = int(left)
    last_column = min(math.ceil(right), width)
    for row in range(int(top), min(math.ceil(bottom), height)):
        span = min(bottom, row + 1) - max(top, row)
        base = row * width
        for column in range(first_column, last_column):
            grid[base + column] += span * (min(right, column + 1) - max(left, column))
    return True


def outline_pixels(width, height, left, top, right, bottom):
    """List the pixel indices on a box's edge"""
    first_column = max(int(left), 0)
    last_column = min(max(math.ceil(right) - 1, first_column), width - 1)
    first_row = max(int(top), 0)
    last_row = min(max(math.ceil(bottom) - 1, first_row), height - 1)
    pixels = set()
    for column in range(first_column, last_column + 1):
        pixels.add(first_row * width + column)
        pixels.add(last_row * width + column)
    for row in range(first_row, last_row + 1):
        pixels.add(row * width + first_column)
        pixels.add(row * width + last_column)
    return pixels


def write_png(path, width, height, pixels):
    """Write an 8-bit RGB PNG with filter 0 on every row"""
    raw = bytearray()
    stride = width * 3
    for row in range(height):
        raw.append(0)
        raw += pixels[row * stride:(row + 1) * stride]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()
    start = time.monotonic()

    # Check the inputs
    if args.height < 2:
        raise Failure(f"--height {args.height} is too small")
    for path in [args.def_file] + args.lefs:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")

    # Read macro sizes and classes
    macros = {}
    for path in args.lefs:
        found = read_lef(path, macros)
        print(f"read {path}: {found} macros", flush=True)

    # Read the die and the placed components
    # Reading stops at END COMPONENTS; the nets and wiring below it are of
    # no use here and are most of a routed DEF.
    print(f"reading {args.def_file}", flush=True)
    cells = []
    blocks = []
    unplaced = 0
    skipped = {label: 0 for label in SKIPPED_PREFIXES.values()}
    with open(args.def_file, encoding="utf-8", errors="replace") as handle:
        units, die, declared = read_header(handle, args.def_file)
        count = 0
        for name, master, box in read_components(handle, args.def_file, macros, units):
            count += 1
            skip = next((label for prefix, label in SKIPPED_PREFIXES.items() if master.startswith(prefix)), None)
            if box is None:
                unplaced += 1
            elif skip:
                skipped[skip] += 1
            elif macros[master][2] == "BLOCK":
                blocks.append((name, master, box))
            else:
                cells.append((cell_kind(name, master), box))
    if count != declared:
        raise Failure(f"{args.def_file} declares {declared} components and lists {count}")
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    print(f"read {count} components, die {die_width:.2f} x {die_height:.2f} um ({time.monotonic() - start:.1f} s)", flush=True)
    if not cells and not blocks:
        raise Failure(f"nothing to draw in {args.def_file}")

    # Size the picture to the die
    height = args.height
    scale = height / (die[3] - die[1])
    width = max(1, round((die[2] - die[0]) * scale))

    def pixel_box(box):
        return ((box[0] - die[0]) * scale, (die[3] - box[3]) * scale,
                (box[2] - die[0]) * scale, (die[3] - box[1]) * scale)

    # Accumulate each kind's coverage per pixel
    print(f"drawing {len(cells)} cells and {len(blocks)} macros on {width} x {height} pixels, {1 / (scale * units):.3f} um per pixel", flush=True)
    grids = {kind: array("d", bytes(8 * width * height)) for kind in KINDS}
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    drawn = 0
    for kind, box in cells:
        drawn += add_area(grids[kind], width, height, *pixel_box(box))
        counts[kind] += 1
        areas[kind] += (box[2] - box[0]) * (box[3] - box[1]) / units ** 2

    # Accumulate macro coverage and outlines
    macro_grid = array("d", bytes(8 * width * height))
    edges = set()
    for name, master, box in blocks:
        if add_area(macro_grid, width, height, *pixel_box(box)):
            drawn += 1
            edges |= outline_pixels(width, height, *pixel_box(box))
    if not drawn:
        raise Failure(f"no cell or macro of {args.def_file} lies on its die")
    if drawn < len(cells) + len(blocks):
        print(f"{len(cells) + len(blocks) - drawn} cells or macros lie off the die", flush=True)

    # Mix the kinds' colours by share, scaled by coverage
    pixels = bytearray(3 * width * height)
    kind_grids = [grids[kind] for kind in KINDS]
    kind_colours = [COLOURS[kind] for kind in KINDS]
    for index in range(width * height):
        red = green = blue = total = 0.0
        for grid, colour in zip(kind_grids, kind_colours):
            share = grid[index]
            if share:
                total += share
                red += share * colour[0]
                green += share * colour[1]
                blue += share * colour[2]
        if total:
            brightness = min(total, 1.0) ** COVERAGE_GAMMA / total
            red *= brightness
            green *= brightness
            blue *= brightness
        cover = min(macro_grid[index], 1.0) * MACRO_OPACITY
        if cover:
            red = red * (1 - cover) + MACRO_FILL[0] * cover
            green = green * (1 - cover) + MACRO_FILL[1] * cover
            blue = blue * (1 - cover) + MACRO_FILL[2] * cover
        pixels[3 * index:3 * index + 3] = bytes((round(red), round(green), round(blue)))

    # Draw the macro outlines and the die outline
    for index in edges:
        pixels[3 * index:3 * index + 3] = bytes(MACRO_OUTLINE)
    for index in outline_pixels(width, height, 0, 0, width, height):
        pixels[3 * index:3 * index + 3] = bytes(DIE_OUTLINE)

    # Write the picture
    directory = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(directory, exist_ok=True)
    print(f"writing {args.out}", flush=True)
    write_png(args.out, width, height, pixels)

    # Report the legend and counts
    print("legend and counts:")
    for kind in KINDS:
        colour = "#%02x%02x%02x" % COLOURS[kind]
        print(f"  {kind:<10} {COLOUR_NAMES[kind]:<11} {colour}  {counts[kind]:>8} cells  {areas[kind]:>12.2f} um2")
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in blocks) / units ** 2
    colour = "#%02x%02x%02x" % MACRO_FILL
    print(f"  {'macro':<10} {'pale green':<11} {colour}  {len(blocks):>8} macros {macro_area:>11.2f} um2")
    for master, number in sorted(collections.Counter(master for _, master, _ in blocks).items()):
        print(f"    {master}: {number}")
    print(f"  unplaced   {unplaced:>30}")
    for label, number in skipped.items():
        print(f"  {label:<10} {number:>30} not drawn")
    print(f"done in {time.monotonic() - start:.1f} s", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}", flush=True)
        sys.exit(1)
