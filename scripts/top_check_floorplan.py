#!/usr/bin/env python3
"""Checks the placed top against its floorplan rules: readout macro, keep-out, slices, channels, ports, layers."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

KEEP_OUT = 8.0
CHANNEL_MAX = 12.0
SPINE = 80.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found[1] if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name = found[1].replace("\\", "")
            components[name] = (found[2], float(found[4]) / units, float(found[5]) / units, found[6])
    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not found or re.search(r"USE (POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        pins[found[1].replace("\\", "")] = None if not placed else (float(placed[1]) / units, float(placed[2]) / units)
    blockages = []
    for layer, x1, y1, x2, y2 in re.findall(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section("BLOCKAGES"), re.S):
        blockages.append((layer, float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units))
    wires = []
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[\d*-]+\s+[\d*-]+(?:\s+[\d-]+)?\s*\)\s*(?:\S+_VIA\S*|V\S+)?\s*)+)", section("NETS")):
        layer = route[1]
        x = y = None
        for point in re.findall(r"\(\s*([\d*-]+)\s+([\d*-]+)", route[2]):
            x = x if point[0] == "*" else float(point[0]) / units
            y = y if point[1] == "*" else float(point[1]) / units
            wires.append((layer, x, y))
    return die, components, pins, blockages, wires


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def config_value(path, name):
    found = re.search(r"^\s*(?:export\s+)?%s\s*\??=\s*(\S+)" % name, Path(path).read_text(), re.M)
    return found[1] if found else None


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beyond the kit's cells and the readout macro")
    args = parser.parse_args()

    lefs = sorted(glob.glob(flow_home + "/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += ["views/zone_readout/zone_readout.lef"] + args.lef
    slice_lef = config_value(args.config, "SLICE_LEF")
    if slice_lef:
        lefs.append(slice_lef.replace("$(TOP_ROOT)/", ""))
    sizes = read_sizes([path for path in lefs if Path(path).exists()])
    die, components, pins, blockages, wires = read_def(args.layout)
    centre = (die[0] + die[2]) / 2
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print("%s  %s: %s" % ("PASS" if ok else "FAIL", name, detail))

    # readout macro
    readout = components.get("u_readout")
    if readout is None or readout[0] not in sizes:
        check("readout", False, "no placed u_readout with a known size")
        return 1
    left, bottom, right, top = box(readout, sizes)
    check("readout orientation", readout[3] == "N", "u_readout is %s" % readout[3])
    check("readout on the north edge", die[3] - top <= 1.5, "top edge %.3f um below the die's" % (die[3] - top))
    check("readout centred on the spine", abs((left + right) / 2 - centre) <= 0.6,
          "centre %.3f um off the die's centre line" % ((left + right) / 2 - centre))

    # keep-out
    intruders = []
    for name, component in components.items():
        if name == "u_readout" or component[0] not in sizes:
            continue
        x1, y1, x2, y2 = box(component, sizes)
        if x2 > left - KEEP_OUT + 1e-3 and x1 < right + KEEP_OUT - 1e-3 and y2 > bottom - KEEP_OUT + 1e-3 and y1 < top:
            intruders.append(name)
    check("readout keep-out", not intruders, "%d cells within %.0f um%s" % (
        len(intruders), KEEP_OUT, (", first " + intruders[0]) if intruders else ""))

    # A routed DEF keeps no blockages, so there the signal wires themselves are checked: no wire
    # point may lie over the macro above its 0.6 um pin strip.
    if wires:
        over = [(layer, x, y) for layer, x, y in wires
                if left + 1e-3 < x < right - 1e-3 and bottom + 0.6 < y < top - 1e-3]
        check("no signal routing over readout", not over, "%d wire points, first %s at (%.3f, %.3f)" % (
            len(over), over[0][0], over[0][1], over[0][2]) if over else "none of %d wire points" % len(wires))
    else:
        covered = {layer for layer, x1, y1, x2, y2 in blockages
                   if x1 <= left + 1e-3 and x2 >= right - 1e-3 and y1 <= bottom + 0.6 and y2 >= top - 1e-3}
        missing = [layer for layer in SIGNAL_LAYERS if layer not in covered]
        check("routing blockage over readout", not missing, "missing on %s" % " ".join(missing) if missing else "M1 to M7")

    # slices
    slices = {}
    for name, component in components.items():
        found = re.fullmatch(r"g_slice\[(\d+)\]\.u_slice", name)
        if found:
            slices[int(found[1])] = component
    check("slice count", len(slices) == 8, "%d slices" % len(slices))
    columns = {"west": [], "east": []}
    for lane, component in sorted(slices.items()):
        side = "west" if lane < 4 else "east"
        wanted = "N" if side == "west" else "FN"
        x1, y1, x2, y2 = box(component, sizes) if component[0] in sizes else (component[1], component[2], component[1], component[2])
        actual_side = "west" if (x1 + x2) / 2 < centre else "east"
        check("slice %d" % lane, component[3] == wanted and actual_side == side,
              "%s column, %s (wants %s column, %s)" % (actual_side, component[3], side, wanted))
        columns[side].append((y1, y2, x1, x2))
    for side, boxes in columns.items():
        boxes.sort()
        gaps = [upper[0] - lower[1] for lower, upper in zip(boxes, boxes[1:])]
        check("%s channels" % side, bool(gaps) and max(gaps) <= CHANNEL_MAX and min(gaps) >= 0,
              "gaps %s um" % ", ".join("%.2f" % gap for gap in gaps))
    if columns["west"] and columns["east"]:
        spine = min(box[2] for box in columns["east"]) - max(box[3] for box in columns["west"])
        check("spine", abs(spine - SPINE) <= 2.0, "%.2f um between the columns" % spine)

    # ports
    off_south = [name for name, place in pins.items() if place is None or place[1] - die[1] > 0.5]
    check("ports on the south edge", bool(pins) and not off_south, "%d of %d off it%s" % (
        len(off_south), len(pins), (", first " + off_south[0]) if off_south else ""))

    # routing layers in the settings
    low, high = config_value(args.config, "MIN_ROUTING_LAYER"), config_value(args.config, "MAX_ROUTING_LAYER")
    check("routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "%s to %s" % (low, high))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
