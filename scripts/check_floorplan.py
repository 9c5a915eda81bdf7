#!/usr/bin/env python3
"""Checks a placed slice DEF against the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SRAM_MASTER = "fakeram_256x128"
CHAIN_COUNT = 4
SLVT_LIMIT = 25.0
UTILIZATION_TOLERANCE = 2.0
BEAT_BAND = (0.3, 0.7)
TOP_LAYER = "M6"
ROW_HEIGHT = 0.27
SPARE_PREFIX = "spare_"


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions


def sections(text, name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = [
        (int(x), int(y), int(count), int(step))
        for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    ]

    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = (master, "UNPLACED", 0, 0, "N")
    design["components"] = components

    pins = {}
    for entry in sections(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        special = "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        pins[name] = {
            "special": bool(special),
            "place": tuple(int(v) for v in place.groups()[:2]) if place else None,
            "orient": place.group(3) if place else None,
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for entry in sections(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    design["nets"] = nets
    return design


def pin_box(pin):
    """Pin shape in DEF units, turned by the pin's orientation."""
    x, y = pin["place"]
    x1, y1, x2, y2 = pin["shape"]
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
             "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
             "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    turn = turns[pin["orient"]]
    corners = [turn(a, b) for a, b in ((x1, y1), (x2, y2))]
    xs = [x + a for a, _ in corners]
    ys = [y + b for _, b in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def check_utilization(design, sizes, target, report):
    units = design["units"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + round(ROW_HEIGHT * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for master, *_ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    report.result(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{utilization:.1f}% of a {(core[2] - core[0]) / units:.3f} x "
                  f"{(core[3] - core[1]) / units:.3f} um core (target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f})")
    return core


def check_pins(design, report):
    units = design["units"]
    die = design["die"]
    height = die[3] - die[1]
    off_edge, unplaced, high_layer = [], [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if not pin["place"] or not pin["shape"]:
            unplaced.append(name)
            continue
        if pin_box(pin)[2] != die[2]:
            off_edge.append(name)
        if int(pin["layer"][1:]) > int(TOP_LAYER[1:]):
            high_layer.append(name)
    signal_pins = sum(not pin["special"] for pin in design["pins"].values())
    report.result(not off_edge and not unplaced, "pins on the east edge",
                  f"{signal_pins - len(off_edge) - len(unplaced)} of {signal_pins}"
                  + (f"; off the edge: {' '.join(sorted(off_edge)[:8])}" if off_edge else "")
                  + (f"; unplaced: {' '.join(sorted(unplaced)[:8])}" if unplaced else ""))
    report.result(not high_layer, f"pin layers up to {TOP_LAYER}",
                  "all" if not high_layer else " ".join(sorted(high_layer)[:8]))

    low, high = (die[1] + fraction * height for fraction in BEAT_BAND)
    beat = [(name, pin) for name, pin in design["pins"].items()
            if name.startswith("in_") and pin["place"]]
    outside = [name for name, pin in beat if not low <= pin["place"][1] <= high]
    ys = [pin["place"][1] for _, pin in beat]
    report.result(bool(beat) and not outside, "beat inputs at mid-height",
                  f"{len(beat)} pins from y {min(ys) / units:.1f} to {max(ys) / units:.1f} um, "
                  f"band {low / units:.1f} to {high / units:.1f} um"
                  + (f"; outside: {' '.join(sorted(outside)[:8])}" if outside else ""))


def check_srams(design, sizes, core, report):
    units = design["units"]
    srams = {name: value for name, value in design["components"].items() if value[0] == SRAM_MASTER}
    width, height = (round(v * units) for v in sizes[SRAM_MASTER])
    problems = []
    banks = defaultdict(dict)
    for name, (master, status, x, y, orient) in srams.items():
        match = re.search(r"u_bank(\d)_sram(\d)", name)
        if not match:
            problems.append(f"{name} names no bank")
            continue
        banks[int(match.group(1))][int(match.group(2))] = (x, y, orient, status)
        if orient != "FN":
            problems.append(f"{name} is {orient}, not FN (MY, pins east)")
        if status not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {status}")
    for bank, columns in banks.items():
        ys = {y for x, y, *_ in columns.values()}
        if len(ys) != 1:
            problems.append(f"bank {bank} is not one row")
            continue
        y = ys.pop()
        if bank == 0 and y + height != core[3]:
            problems.append(f"bank 0 top {(y + height) / units:.3f} is not the core top {core[3] / units:.3f}")
        if bank == 1 and y != core[1]:
            problems.append(f"bank 1 bottom {y / units:.3f} is not the core bottom {core[1] / units:.3f}")
        xs = sorted(x for x, *_ in columns.values())
        if xs[0] != core[0]:
            problems.append(f"bank {bank} starts at x {xs[0] / units:.3f}, not at the west core edge")
        gaps = [(b - a - width) / units for a, b in zip(xs, xs[1:])]
        if any(gap <= 0 for gap in gaps):
            problems.append(f"bank {bank} has no pin channels ({gaps})")
    count = sum(len(columns) for columns in banks.values())
    layout_ok = count == 6 and sorted(banks) == [0, 1] and all(len(c) == 3 for c in banks.values())
    report.result(layout_ok and not problems, "SRAM field",
                  f"{count} SRAMs, banks {sorted(banks)}" + ("; " + "; ".join(problems) if problems else
                                                             ", FN, flush west, bank 0 north, bank 1 south"))


def check_layers(settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.result(low in ("M1", "M2") and high == TOP_LAYER, "routing layers",
                  f"{low or 'unset'} to {high or 'unset'} (M1 to {TOP_LAYER} allowed)")


class Netlist:
    """Pin-level view of the DEF nets."""

    def __init__(self, design, directions):
        self.components = design["components"]
        self.pins = design["pins"]
        self.directions = directions
        self.net_of = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) in ("INPUT", "OUTPUT_PORT"):
                    self.loads[net].append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT_PORT" if self.pins[pin]["direction"] == "OUTPUT" else "INPUT_PORT"
        return self.directions.get(self.components[instance][0], {}).get(pin)

    def master(self, instance):
        return self.components[instance][0]

    def through_buffers(self, net):
        """Loads reached from a net through buffers and inverters."""
        reached, nets = [], [net]
        while nets:
            for instance, pin in self.loads[nets.pop()]:
                if instance != "PIN" and re.match(r"(BUF|INV|HB)", self.master(instance)):
                    output = self.net_of.get((instance, "Y"))
                    if output:
                        nets.append(output)
                else:
                    reached.append((instance, pin))
        return reached


def check_scan(design, directions, report):
    netlist = Netlist(design, directions)
    components = design["components"]
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    # Spare flops (spare_*) are left out: they hold no state of the design and wait, tied
    # and unconnected, for a metal-only fix, so they belong on no chain.
    flops = [name for name, value in components.items() if re.match(r"(DFF|ASYNC_DFF)", value[0])]
    spare_flops = [name for name in flops if name.startswith(SPARE_PREFIX)]
    plain_flops = sorted(name for name in flops if not name.startswith(SPARE_PREFIX))
    report.result(bool(scan_flops) and not plain_flops, "full scan",
                  f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops"
                  + (f" such as {' '.join(plain_flops[:4])}" if plain_flops else "")
                  + (f", {len(spare_flops)} spare flops left out" if spare_flops else ""))

    visited = set()
    for chain in range(CHAIN_COUNT):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = netlist.net_of.get(("PIN", start))
        length, problem = 0, None
        while net is not None:
            reached = netlist.through_buffers(net)
            if ("PIN", end) in reached:
                break
            shifts = [instance for instance, pin in reached if pin == "SI"]
            if len(shifts) != 1:
                problem = f"after {length} flops the chain reaches {len(shifts)} SI pins and not {end}"
                break
            flop = shifts[0]
            if flop in visited:
                problem = f"{flop} is on the chain twice"
                break
            visited.add(flop)
            length += 1
            net = netlist.net_of.get((flop, "QN"))
        else:
            problem = f"{start} is not connected"
        report.result(problem is None and length > 0, f"scan chain {chain}",
                      f"{start} to {end} through {length} flops" if problem is None else problem)
    missing = scan_flops - visited
    report.result(not missing, "every scan flop on a chain",
                  f"{len(visited)} of {len(scan_flops)}"
                  + (f", missing {' '.join(sorted(missing)[:4])}" if missing else ""))

    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = set(netlist.through_buffers(enable)) if enable else set()
    enabled = {instance for instance, pin in reached if pin == "SE"}
    gates = {name for name, value in components.items() if value[0].startswith("ICG")}
    direct = len(netlist.loads[enable]) if enable else 0
    tree = set()
    nets = [enable] if enable else []
    while nets:
        for instance, pin in netlist.loads[nets.pop()]:
            if instance != "PIN" and re.match(r"(BUF|INV|HB)", netlist.master(instance)):
                tree.add(instance)
                nets.append(netlist.net_of.get((instance, "Y")))
    report.result(enabled >= scan_flops | gates and direct <= 8, "scan_en buffer tree",
                  f"reaches {len(enabled & scan_flops)} of {len(scan_flops)} flops and "
                  f"{len(enabled & gates)} of {len(gates)} clock gates through {len(tree)} buffers; "
                  f"the port drives {direct} pin" + ("s" if direct != 1 else ""))


def check_slvt(design, report):
    cells = [value[0] for value in design["components"].values()
             if value[0] != SRAM_MASTER and not value[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(master.endswith("_SL") for master in cells)
    share = 100.0 * slvt / len(cells)
    report.result(share <= SLVT_LIMIT, "SLVT share",
                  f"{share:.1f}% ({slvt} of {len(cells)} cells, limit {SLVT_LIMIT:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of hacc_slice")
    parser.add_argument("--config", required=True, help="flow settings (flow/slice/config.mk)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
        lefs.append(os.path.join(args.lef_dir, SRAM_MASTER + ".lef"))
        sizes, directions = read_lefs(lefs)
        design = read_def(args.def_file)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL  inputs: {error}")
        return 2

    report = Report()
    core = check_utilization(design, sizes, float(settings.get("FLOORPLAN_UTILIZATION", "0")), report)
    check_pins(design, report)
    check_srams(design, sizes, core, report)
    check_layers(settings, report)
    check_scan(design, directions, report)
    check_slvt(design, report)
    print(f"{report.failed} checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
