#!/usr/bin/env python3
"""Bump map of the top and its supply source points on the M9 straps under each bump."""

import argparse
import re
import sys
from pathlib import Path

PAD = 16.0
FIELD_PITCH = 35.0
DENSE_PITCH = 20.0
POINT_STEP = 2.0
EDGE = PAD / 2
SOURCE_LAYER = "M9"
NETS = ("VDD", "VSS", "VDDA")

# The denser VDD/VSS field reaches this many 20 um steps past the readout macro on the west,
# east and south sides.
DENSE_REACH = 2

# Over the readout macro the bumps stand on an 18 um lattice, the closest that 16 um pads allow,
# in three rows from bottom to top. Each column takes the three supplies in turn, one place on
# from the column west of it, and the column on the macro's centre line has them in this order.
READOUT_NETS = ["VDDA", "VDD", "VSS"]


def read_macro(path):
    text = Path(path).read_text()
    return tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    placed = re.search(r"- u_readout zone_readout \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text)
    if not placed:
        sys.exit("no placed u_readout in %s" % path)
    readout = (float(placed[1]) / units, float(placed[2]) / units)
    specials = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", specials)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % SOURCE_LAYER
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            half = float(width) / units / 2
            x1, x2 = float(x1) / units, (float(x1) if x2 == "*" else float(x2)) / units
            y1, y2 = float(y1) / units, (float(y1) if y2 == "*" else float(y2)) / units
            if x1 == x2:
                straps[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            else:
                straps[net].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return die, readout, straps


def overlaps(site, sites):
    return any(abs(site[1] - other[1]) < PAD + 2 and abs(site[2] - other[2]) < PAD + 2 for other in sites)


def bump_sites(die, readout, size):
    left, bottom, right, top = die
    macro_x, macro_y = readout
    inside = lambda x, y: left + EDGE <= x <= right - EDGE and bottom + EDGE <= y <= top - EDGE

    # The grid analysis draws a macro's current at the middle of each of its supply stripes, so
    # every net gets a bump on the macro's centre line. The top row is held inside the die.
    pitch = PAD + 2
    centre_x = macro_x + size[0] / 2
    top_row = min(macro_y + size[1], top - EDGE)
    rows_y = [top_row - pitch * (2 - row) for row in range(3)]
    reach = int((size[0] / 2 - PAD / 2) // pitch)
    sites = []
    for row, y in enumerate(rows_y):
        for column in range(-reach, reach + 1):
            net = READOUT_NETS[(row + column) % len(READOUT_NETS)]
            sites.append((net, centre_x + pitch * column, y))

    # denser VDD/VSS field on a 20 um lattice round the macro's west, east and south sides,
    # VDD and VSS alternating along rows and columns
    west = centre_x - pitch * (reach + 1)
    east = centre_x + pitch * (reach + 1)
    side_columns = [west - DENSE_PITCH * step for step in range(DENSE_REACH)]
    side_columns += [east + DENSE_PITCH * step for step in range(DENSE_REACH)]
    south_rows = [rows_y[0] - pitch - DENSE_PITCH * step for step in range(DENSE_REACH)]
    south_columns = [centre_x + DENSE_PITCH * (step + 0.5) for step in range(-5, 5)]
    places = [(x, y) for x in side_columns for y in rows_y + south_rows]
    places += [(x, y) for x in south_columns for y in south_rows]
    dense = []
    for x, y in sorted(places):
        parity = int(round(x / DENSE_PITCH)) + int(round(y / DENSE_PITCH))
        site = ("VDD" if parity % 2 == 0 else "VSS", x, y)
        if inside(x, y) and not overlaps(site, sites + dense):
            dense.append(site)
    sites += dense

    # main field, VDD and VSS interleaved, symmetric about the spine
    centre = (left + right) / 2
    first_x = centre - FIELD_PITCH / 2 - FIELD_PITCH * int((centre - left - EDGE - FIELD_PITCH / 2) // FIELD_PITCH)
    field = []
    for column, x in enumerate(frange(first_x, right - EDGE, FIELD_PITCH)):
        for row, y in enumerate(frange(bottom + FIELD_PITCH / 2, top - EDGE, FIELD_PITCH)):
            site = ("VDD" if (row + column) % 2 == 0 else "VSS", x, y)
            if not overlaps(site, sites):
                field.append(site)
    return sites + field


def frange(start, stop, step):
    value = start
    while value <= stop + 1e-9:
        yield value
        value += step


def source_points(sites, straps):
    points = {net: [] for net in NETS}
    bare = []
    for net, x, y in sites:
        found = 0
        for x1, y1, x2, y2 in straps[net]:
            centre = (x1 + x2) / 2
            if abs(centre - x) > PAD / 2 or y2 < y - PAD / 2 or y1 > y + PAD / 2:
                continue
            low = max(y - PAD / 2, y1) + POINT_STEP / 2
            high = min(y + PAD / 2, y2) - POINT_STEP / 2 + 1e-6
            along = low
            while along <= high:
                points[net].append((round(centre, 3), round(along, 3)))
                found += 1
                along += POINT_STEP
        if not found:
            bare.append((net, x, y))
    return points, bare


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the power grid")
    parser.add_argument("--macro-lef", default="views/zone_readout/zone_readout.lef")
    parser.add_argument("--toml", type=Path, help="[power.sources] table for sign-off")
    parser.add_argument("--tcl", type=Path, help="source points for the flow's IR analysis")
    parser.add_argument("--map", type=Path, help="bump centres, one a line")
    args = parser.parse_args()

    die, readout, straps = read_def(args.layout)
    size = read_macro(args.macro_lef)
    sites = bump_sites(die, readout, size)
    points, bare = source_points(sites, straps)
    if bare:
        sys.exit("bumps with no %s strap of their net under them: %s" % (SOURCE_LAYER, bare[:5]))

    counts = ", ".join("%s %d bumps, %d points" % (net, sum(site[0] == net for site in sites), len(points[net])) for net in NETS)
    print(counts)
    header = "Generated by flow/top/bump_map.py from the top's power grid, do not edit"
    if args.toml:
        lines = ["# " + header, "[power.sources]"]
        for net in NETS:
            lines.append("%s = [" % net)
            lines += ['  ["%s", %.3f, %.3f],' % (SOURCE_LAYER, x, y) for x, y in points[net]]
            lines.append("]")
        args.toml.write_text("\n".join(lines) + "\n")
    if args.tcl:
        lines = ["# " + header, "set bump_sources {}"]
        for net in NETS:
            lines.append("dict set bump_sources %s {%s}" % (net, " ".join("{%s %.3f %.3f}" % (SOURCE_LAYER, x, y) for x, y in points[net])))
        args.tcl.write_text("\n".join(lines) + "\n")
    if args.map:
        lines = ["net,x_um,y_um"] + ["%s,%.3f,%.3f" % site for site in sites]
        args.map.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
