#!/usr/bin/env python3
"""Parasitic extraction comparison"""

import argparse
import math
import os
import re
import sys
import time

C_TO_FF = {"FF": 1.0, "PF": 1e3}
R_TO_OHM = {"OHM": 1.0, "KOHM": 1e3}
SIZE_BINS = ((0.0, 1.0, "under 1 fF"), (1.0, 5.0, "1 to 5 fF"),
             (5.0, 15.0, "5 to 15 fF"), (15.0, math.inf, "over 15 fF"))
WIRING_KEYWORDS = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}
ORIENTATIONS = {b"N", b"S", b"E", b"W", b"FN", b"FS", b"FE", b"FW"}
ESCAPE = re.compile(r"\\(.)")
NO_WIRE = "none"


class Failure(Exception):
    pass


def progress(text):
    print(text, flush=True)


def plain_name(raw):
    name = raw.decode("utf-8", "replace") if isinstance(raw, bytes) else raw
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def spef_value(field):
    # Take the typical value of a best:typical:worst triplet
    if b":" in field:
        parts = field.split(b":")
        if len(parts) != 3:
            raise ValueError(field)
        field = parts[1]
    return float(field)


def spef_unit(fields, table, path, line_no):
    if len(fields) != 3 or fields[2].decode().upper() not in table:
        raise Failure(f"{path}:{line_no}: unit line cannot be read: {b' '.join(fields).decode()!r}")
    try:
        return float(fields[1]) * table[fields[2].decode().upper()]
    except ValueError:
        raise Failure(f"{path}:{line_no}: unit line cannot be read: {b' '.join(fields).decode()!r}") from None


def read_spef(path, label):
    progress(f"reading {label} SPEF {path}")
    started = time.time()
    if not os.path.isfile(path):
        raise Failure(f"{label} SPEF {path} is missing")

    # Collect totals per net
    divider = "/"
    c_scale = r_scale = None
    raw_nets = {}
    net = None
    section = None
    line_no = 0
    with open(path, "rb") as handle:
        for line_no, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # Fill or close the open net
            if net is not None:
                if key[:1] == b"*":
                    if key == b"*END":
                        raw_nets[net] = (total, coupling, resistance)
                        net = None
                    elif key in (b"*CONN", b"*CAP", b"*RES", b"*INDUC"):
                        section = key
                    elif key in (b"*D_NET", b"*R_NET", b"*D_PNET", b"*R_PNET"):
                        raise Failure(f"{path}:{line_no}: net {net.decode()} has no *END before the next net")
                    elif section != b"*CONN":
                        raise Failure(f"{path}:{line_no}: unexpected line in net {net.decode()}: {line.decode().strip()!r}")
                    continue
                try:
                    if section == b"*CAP":
                        if len(fields) == 4:
                            coupling += spef_value(fields[3])
                        elif len(fields) == 3:
                            spef_value(fields[2])
                        else:
                            raise ValueError(line)
                    elif section == b"*RES":
                        if len(fields) != 4:
                            raise ValueError(line)
                        resistance += spef_value(fields[3])
                    elif section != b"*INDUC":
                        raise ValueError(line)
                except ValueError:
                    raise Failure(f"{path}:{line_no}: cannot read line in net {net.decode()}: {line.decode().strip()!r}") from None
                continue

            # Open a net or read the header
            if key == b"*D_NET":
                if c_scale is None or r_scale is None:
                    raise Failure(f"{path}:{line_no}: *D_NET before the *C_UNIT and *R_UNIT lines")
                try:
                    if len(fields) != 3:
                        raise ValueError(line)
                    total = spef_value(fields[2])
                except ValueError:
                    raise Failure(f"{path}:{line_no}: cannot read *D_NET line: {line.decode().strip()!r}") from None
                net = fields[1]
                if net in raw_nets:
                    raise Failure(f"{path}:{line_no}: net {net.decode()} appears twice")
                section = None
                coupling = resistance = 0.0
            elif key in (b"*R_NET", b"*D_PNET", b"*R_PNET"):
                raise Failure(f"{path}:{line_no}: {key.decode()} blocks are not read by this script")
            elif key == b"*C_UNIT":
                c_scale = spef_unit(fields, C_TO_FF, path, line_no)
            elif key == b"*R_UNIT":
                r_scale = spef_unit(fields, R_TO_OHM, path, line_no)
            elif key == b"*DIVIDER" and len(fields) == 2:
                divider = fields[1].decode()

    # Reject a cut file
    if net is not None:
        raise Failure(f"{path}: file ends inside net {net.decode()} at line {line_no} (truncated)")
    if not raw_nets:
        raise Failure(f"{path}: no *D_NET blocks in {line_no} lines (truncated or not a SPEF)")
    if divider != "/":
        raise Failure(f"{path}: hierarchy divider {divider!r}, names would not match the DEF's '/'")

    # Resolve names from the map
    # Read the map a second time and keep only the nets' entries. It also names
    # every instance, about a million at the top, so a full copy would be large.
    wanted = {raw for raw in raw_nets if raw[:1] == b"*"}
    mapped = {}
    with open(path, "rb") as handle:
        for line in handle:
            if line[:1] != b"*":
                continue
            if line.startswith(b"*D_NET"):
                break
            if line[1:2].isdigit():
                fields = line.split(None, 1)
                if fields[0] in wanted and len(fields) == 2:
                    mapped[fields[0]] = fields[1].strip()
    missing = wanted - mapped.keys()
    if missing:
        example = sorted(missing)[0].decode()
        raise Failure(f"{path}: {len(missing)} *D_NET names have no *NAME_MAP entry, e.g. {example}")

    # Convert to fF and ohm
    nets = {}
    for raw, (total, coupling, resistance) in raw_nets.items():
        name = plain_name(mapped.get(raw, raw))
        if name in nets:
            raise Failure(f"{path}: two *D_NET blocks map to net {name}")
        nets[name] = (total * c_scale, coupling * c_scale, resistance * r_scale)
    progress(f"  {len(nets)} nets in {line_no} lines, {time.time() - started:.1f} s")
    return nets


def def_point(tokens, start, previous, path, name):
    close = tokens.index(b")", start)
    coords = tokens[start + 1:close]
    if len(coords) not in (2, 3):
        raise Failure(f"{path}: net {name}: cannot read point {b' '.join(tokens[start:close + 1]).decode()}")
    try:
        if b"*" in coords[:2] and previous is None:
            raise ValueError
        x = previous[0] if coords[0] == b"*" else int(coords[0])
        y = previous[1] if coords[1] == b"*" else int(coords[1])
    except ValueError:
        raise Failure(f"{path}: net {name}: cannot read point {b' '.join(tokens[start:close + 1]).decode()}") from None
    return (x, y), close + 1


def net_wiring(tokens, path, counts):
    if len(tokens) < 2 or tokens[0] != b"-":
        raise Failure(f"{path}: cannot read NETS statement starting {b' '.join(tokens[:6]).decode()!r}")
    name = plain_name(tokens[1])
    lengths = {}
    wiring = subnet = False
    layer = point = None
    after_via = False
    i = 2
    count = len(tokens)
    while i < count:
        token = tokens[i]

        # Start or leave wiring
        starts = None
        if token == b"+" and i + 1 < count:
            subnet = tokens[i + 1] == b"SUBNET"
            starts = tokens[i + 1] in WIRING_KEYWORDS
            i += 2
        elif subnet and not wiring and token in WIRING_KEYWORDS:
            starts = True
            i += 1
        if starts is not None:
            wiring = starts
            if wiring:
                if i >= count:
                    raise Failure(f"{path}: net {name}: wiring without a layer")
                layer, point, after_via = tokens[i], None, False
                i += 1
            continue
        if not wiring:
            i += 1
            continue

        # Walk one path's points
        if token == b"NEW":
            if i + 1 >= count:
                raise Failure(f"{path}: net {name}: NEW without a layer")
            layer, point, after_via = tokens[i + 1], None, False
            i += 2
        elif token == b"(":
            previous = point
            point, i = def_point(tokens, i, previous, path, name)
            if previous is None:
                continue
            # Count wire that continues past a via instead of measuring it,
            # since its layer is defined by the via in the LEF, which is not read.
            if after_via:
                counts["wire after a via"] += 1
            else:
                step = math.hypot(point[0] - previous[0], point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0) + step
        elif token == b"RECT":
            counts["RECT patch"] += 1
            i = tokens.index(b")", i) + 1
        elif token == b"VIRTUAL":
            counts["VIRTUAL step"] += 1
            point, i = def_point(tokens, i + 1, point, path, name)
        elif token in (b"MASK", b"TAPERRULE", b"STYLE"):
            i += 2
        elif token == b"TAPER":
            i += 1
        else:
            after_via = True
            i += 1
            if i < count and tokens[i] in ORIENTATIONS:
                i += 1
    return name, lengths


def read_def(path):
    progress(f"reading DEF {path}")
    started = time.time()
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} is missing")

    # Measure each NETS statement
    microns = None
    counts = {"RECT patch": 0, "VIRTUAL step": 0, "wire after a via": 0}
    nets = {}
    in_nets = finished = False
    tokens = []
    with open(path, "rb") as handle:
        for line in handle:
            fields = line.split()
            if not in_nets:
                if fields[:3] == [b"UNITS", b"DISTANCE", b"MICRONS"]:
                    try:
                        microns = int(fields[3])
                    except (IndexError, ValueError):
                        raise Failure(f"{path}: cannot read {line.decode().strip()!r}") from None
                elif fields[:1] == [b"DIVIDERCHAR"] and fields[1:2] != [b'"/"']:
                    raise Failure(f"{path}: divider {fields[1].decode()}, names would not match the SPEF's '/'")
                elif fields[:1] == [b"NETS"]:
                    if microns is None:
                        raise Failure(f"{path}: NETS before UNITS DISTANCE MICRONS")
                    in_nets = True
                continue
            if fields[:2] == [b"END", b"NETS"]:
                finished = True
                break
            for token in fields:
                if token == b";":
                    name, lengths = net_wiring(tokens, path, counts)
                    nets[name] = {layer.decode(): value / microns for layer, value in lengths.items()}
                    tokens = []
                else:
                    tokens.append(token)

    if not in_nets:
        raise Failure(f"{path}: no NETS section")
    if not finished or tokens:
        raise Failure(f"{path}: file ends inside the NETS section (truncated)")
    progress(f"  {len(nets)} nets, {sum(1 for lengths in nets.values() if lengths)} with wire, "
             f"{microns} units per um, {time.time() - started:.1f} s")
    return nets, counts


def percent(base, other):
    if base <= 0 or other <= 0:
        return None
    return (base / other - 1.0) * 100.0


def percentile(ordered, fraction):
    if not ordered:
        return None
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def dominant_layer(lengths):
    if not lengths:
        return NO_WIRE
    return max(sorted(lengths), key=lambda layer: lengths[layer])


def layer_order(layer):
    match = re.fullmatch(r"(\D*)(\d+)", layer)
    if layer == NO_WIRE:
        return (2, layer, 0)
    return (0, match.group(1), int(match.group(2))) if match else (1, layer, 0)


def size_bin(capacitance):
    for low, high, label in SIZE_BINS:
        if low <= capacitance < high:
            return label
    raise Failure(f"capacitance {capacitance} fF fits no bin")


def figure(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def aligned(rows, right_from):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [cell.ljust(width) if column < right_from else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def group_rows(title, groups, base_name, other_name):
    rows = [[title, "nets", "dC p10", "dC med", "dC p90", "dR p10", "dR med", "dR p90",
             f"C {base_name} fF", f"C {other_name} fF", f"Cc {base_name} fF", f"Cc {other_name} fF"]]
    for label, members in groups:
        c_diffs = sorted(member["dC"] for member in members if member["dC"] is not None)
        r_diffs = sorted(member["dR"] for member in members if member["dR"] is not None)
        rows.append([
            label, str(len(members)),
            figure(percentile(c_diffs, 0.1)), figure(percentile(c_diffs, 0.5)), figure(percentile(c_diffs, 0.9)),
            figure(percentile(r_diffs, 0.1)), figure(percentile(r_diffs, 0.5)), figure(percentile(r_diffs, 0.9)),
            f"{sum(member['C base'] for member in members):.1f}",
            f"{sum(member['C other'] for member in members):.1f}",
            f"{sum(member['Cc base'] for member in members):.1f}",
            f"{sum(member['Cc other'] for member in members):.1f}",
        ])
    return aligned(rows, 1)


def compare(args):
    started = time.time()
    base = read_spef(args.base, args.base_name)
    other = read_spef(args.other, args.other_name)
    wiring, def_counts = read_def(args.def_file)

    # Match nets across files
    progress("matching nets")
    for label, nets in ((args.base_name, base), (args.other_name, other)):
        absent = sorted(name for name in nets if name not in wiring)
        if absent:
            raise Failure(f"{len(absent)} nets of the {label} SPEF are not in the DEF's NETS, e.g. {', '.join(absent[:5])}")
    common = sorted(name for name in base if name in other)
    only_base = len(base) - len(common)
    only_other = len(other) - len(common)
    progress(f"  {len(common)} nets in both, {only_base} only in {args.base_name}, {only_other} only in {args.other_name}")
    if len(common) < 0.9 * len(base):
        raise Failure(f"only {len(common)} of the {len(base)} {args.base_name} nets are in the {args.other_name} SPEF (under 90%)")
    wired = [name for name, lengths in wiring.items() if lengths]
    extracted = sum(1 for name in wired if name in base)
    if extracted < 0.9 * len(wired):
        raise Failure(f"only {extracted} of the DEF's {len(wired)} wired nets are in the {args.base_name} SPEF (under 90%)")

    # Measure each common net
    records = []
    for name in common:
        c_base, cc_base, r_base = base[name]
        c_other, cc_other, r_other = other[name]
        records.append({
            "net": name, "bin": size_bin(c_base), "layer": dominant_layer(wiring[name]),
            "C base": c_base, "C other": c_other, "Cc base": cc_base, "Cc other": cc_other,
            "dC": percent(c_base, c_other), "dR": percent(r_base, r_other),
        })
    no_c = sum(1 for record in records if record["dC"] is None)
    no_r = sum(1 for record in records if record["dR"] is None)

    # Write summary and tables
    base_name, other_name = args.base_name, args.other_name
    report = [
        f"Parasitics of {base_name} against {other_name}",
        f"  {base_name:<12} {args.base}  {len(base)} nets",
        f"  {other_name:<12} {args.other}  {len(other)} nets",
        f"  {'DEF':<12} {args.def_file}  {len(wiring)} nets, {len(wired)} with wire",
        f"  compared {len(common)} nets; left out {only_base} only in {base_name}, {only_other} only in {other_name}, "
        f"{len(wired) - extracted} wired DEF nets not in {base_name}",
        f"  left out of dC: {no_c} nets with zero capacitance in either; of dR: {no_r} nets with zero resistance in either",
        f"  DEF wiring without length: {def_counts['RECT patch']} RECT patches, {def_counts['VIRTUAL step']} VIRTUAL steps, "
        f"{def_counts['wire after a via']} segments after a via in the same path",
        "",
        f"dC, dR in % = ({base_name} / {other_name} - 1) * 100; positive means {base_name} reads higher. "
        f"C total, Cc coupling, R sum of resistors",
        "",
    ]
    layers = sorted({record["layer"] for record in records}, key=layer_order)
    by_bin = [(label, [record for record in records if record["bin"] == label]) for _, _, label in SIZE_BINS]
    by_layer = [(layer, [record for record in records if record["layer"] == layer]) for layer in layers]
    crossed = [(f"{label} {layer}", [record for record in members if record["layer"] == layer])
               for label, members in by_bin for layer in layers]
    report += group_rows(f"size ({base_name} C)", by_bin + [("all", records)], base_name, other_name)
    report.append("")
    report += group_rows("dominant layer", by_layer, base_name, other_name)
    report.append("")
    report += group_rows("size and layer", [group for group in crossed if group[1]], base_name, other_name)
    report.append("")

    # List the largest differences
    ranked = sorted(records, key=lambda record: abs(record["C base"] - record["C other"]), reverse=True)[:10]
    rows = [["net", "size", "layer", f"C {base_name} fF", f"C {other_name} fF", "diff fF", "dC",
             f"Cc {base_name} fF", f"Cc {other_name} fF"]]
    for record in ranked:
        rows.append([record["net"], record["bin"], record["layer"], f"{record['C base']:.2f}", f"{record['C other']:.2f}",
                     f"{record['C base'] - record['C other']:+.2f}", figure(record["dC"]),
                     f"{record['Cc base']:.2f}", f"{record['Cc other']:.2f}"])
    report.append("Largest capacitance differences")
    report += aligned(rows, 3)
    report.append("")

    # Add routed length per layer
    totals = {}
    for lengths in wiring.values():
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0) + length
    rows = [["layer", "routed um", "dominant in"]]
    for layer in sorted(totals, key=layer_order):
        rows.append([layer, f"{totals[layer]:.0f}", str(sum(1 for record in records if record["layer"] == layer))])
    report.append("Routed length of the DEF's NETS")
    report += aligned(rows, 1)

    print()
    print("\n".join(report))
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
        progress(f"wrote {args.out}")
    progress(f"done in {time.time() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    parser.add_argument("--base-name", default="flow")
    parser.add_argument("--other-name", default="sign-off")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        compare(args)
    except Failure as failure:
        print(f"FAIL  {failure}", flush=True)
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
