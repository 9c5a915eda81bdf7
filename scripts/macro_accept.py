#!/usr/bin/env python3
"""Checks delivered readout macro views against the drop-in contract of doc/integration.rst."""

import argparse
import re
import sys
from pathlib import Path

MACRO = "zone_readout"
CORNERS = ("ss", "tt", "ff")

# budgets of the specification; the period and power are the 1.125 GHz grade's, which
# --period-ps and --power-mw replace for another grade
PERIOD_PS = 888.9
CLOCK_TO_OUTPUT_PS = 580.0
SETUP_PS = 580.0
POWER_MW = {"VDD": 40.0, "VDDA": 15.0}
RETURN_CYCLES = 2

# floorplan and grid rules that the views must fit
PIN_STRIP = 0.5
STRAP_GAP_CENTRES = [10.0 + 20.0 * lane for lane in range(8)]
STRAP_GAP_WIDTH = 2.4
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
OPEN_PIN_LAYERS = {"M3", "M5", "M7"}
SUPPLY_LAYER = "M8"
ABOVE_SUPPLY = {"V8", "M9", "V9", "Pad"}
X_STEP = 0.576
TOLERANCE = 0.0005

SUPPLY_USE = {"VDD": "POWER", "VDDA": "POWER", "VSS": "GROUND"}
OUTPUTS = ("readout_valid", "readout_data")
INPUTS = ("burst_req", "pixel_addr")


class Unreadable(Exception):
    pass


# LEF

def read_lef(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    busbits = "[]"
    macro = None
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens) and tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    def shapes(stop):
        nonlocal position
        found = []
        layer = None
        while position < len(tokens) and tokens[position] != stop:
            words = statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if not word.startswith("MASK")
                           and re.fullmatch(r"-?[\d.]+", word)]
                x1, y1, x2, y2 = numbers[-4:]
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "POLYGON":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            if position < len(tokens) and tokens[position] == "END":
                break
        position += 1
        return found

    while position < len(tokens):
        word = tokens[position]
        if word == "BUSBITCHARS":
            busbits = tokens[position + 1].strip('"')
        if word == "MACRO" and tokens[position + 1] == MACRO:
            position += 2
            macro = {"pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0), "class": None}
            while position < len(tokens):
                word = tokens[position]
                if word == "END" and tokens[position + 1] == MACRO:
                    break
                if word == "PIN":
                    name = tokens[position + 1]
                    position += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while position < len(tokens) and not (tokens[position] == "END" and tokens[position + 1] == name):
                        if tokens[position] == "PORT":
                            position += 1
                            pin["shapes"] += shapes("END")
                            continue
                        words = statement()
                        if words and words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words and words[0] == "USE":
                            pin["use"] = words[1]
                    position += 2
                    if busbits != "[]":
                        name = name.replace(busbits[0], "[").replace(busbits[1], "]")
                    macro["pins"][name] = pin
                    continue
                if word == "OBS":
                    position += 1
                    macro["obs"] += shapes("END")
                    continue
                words = statement()
                if words and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words and words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words and words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
            break
        position += 1
    if macro is None:
        raise Unreadable("no MACRO %s in %s" % (MACRO, path))
    if macro["size"] is None:
        raise Unreadable("no SIZE for %s in %s" % (MACRO, path))
    return macro


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def touch(first, second):
    return (min(first[2], second[2]) >= max(first[0], second[0]) - TOLERANCE
            and min(first[3], second[3]) >= max(first[1], second[1]) - TOLERANCE)


def covered(area, boxes):
    """True if the union of boxes covers area, tested on the grid of all their edges."""
    xs = sorted({area[0], area[2]} | {min(max(b[0], area[0]), area[2]) for b in boxes}
                | {min(max(b[2], area[0]), area[2]) for b in boxes})
    ys = sorted({area[1], area[3]} | {min(max(b[1], area[1]), area[3]) for b in boxes}
                | {min(max(b[3], area[1]), area[3]) for b in boxes})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if x2 - x1 <= TOLERANCE or y2 - y1 <= TOLERANCE:
                continue
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes):
                return False
    return True


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# Verilog stub

def read_stub(path):
    """Direction and range of every port of the stub's module."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % MACRO, text, re.S)
    if not found:
        raise Unreadable("no module %s in %s" % (MACRO, path))
    module = found[1]
    start = module.find("(")
    depth, end = 0, -1
    for position in range(start, len(module)):
        depth += {"(": 1, ")": -1}.get(module[position], 0)
        if depth == 0:
            end = position
            break
    if start < 0 or end < 0:
        raise Unreadable("%s: port list of %s not understood" % (path, MACRO))
    declaration = re.compile(r"^\s*(input|output|inout)?\s*(?:wire|logic|reg|tri)?\s*(?:signed)?\s*"
                             r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([\w\s,]*?)\s*$")
    ports = {}
    listed = []
    direction, bits = None, None
    for piece in module[start + 1:end].split(","):
        match = declaration.match(piece)
        if not match or not match[4]:
            raise Unreadable("%s: port '%s' not understood" % (path, piece.strip()))
        if match[1]:
            direction, bits = match[1], (int(match[2]), int(match[3])) if match[2] else None
        listed.append(match[4])
        if direction:
            ports[match[4]] = (direction, bits)
    for statement in module[end + 1:].split(";"):
        match = declaration.match(statement)
        if match and match[1]:
            for name in re.split(r"[\s,]+", match[4].strip()):
                ports[name] = (match[1], (int(match[2]), int(match[3])) if match[2] else None)
    missing = [name for name in listed if name not in ports]
    if missing:
        raise Unreadable("%s: no direction for %s" % (path, short(missing)))
    return {name: ports[name] for name in listed}


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]

    def number(self, key):
        value = self.attributes.get(key)
        try:
            return float(value)
        except (TypeError, ValueError):
            return None


def read_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = re.findall(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(group, outermost=False):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            if token == ";":
                position += 1
                continue
            key = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    words.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[key] = " ".join(words)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(key, arguments)))
                else:
                    group.complex.setdefault(key, []).append(arguments)
            else:
                raise Unreadable("%s: cannot parse near '%s'" % (path, key))
        if outermost:
            return group
        raise Unreadable("%s: unbalanced braces" % path)

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 1 >= len(tokens):
        raise Unreadable("no library group in %s" % path)
    root = Group("root", [])
    parse_group(root, outermost=True)
    libraries = root.find("library")
    if not libraries:
        raise Unreadable("no library group in %s" % path)
    return libraries[0]


def unit(text, table, what, path):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match[2].lower() not in table:
        raise Unreadable("%s: %s '%s' not understood" % (path, what, text))
    return float(match[1]) * table[match[2].lower()]


class Corner:
    """One Liberty view, with every figure in ps, fF, V and mW."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.library = library
        self.time = unit(library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1000.0}, "time_unit", path)
        self.volt = unit(library.attributes.get("voltage_unit"), {"v": 1.0, "mv": 0.001}, "voltage_unit", path)
        capacitance = library.complex.get("capacitive_load_unit")
        if not capacitance or len(capacitance[0]) != 2:
            raise Unreadable("%s: no capacitive_load_unit" % path)
        self.farad = float(capacitance[0][0]) * {"ff": 1.0, "pf": 1000.0}.get(capacitance[0][1].lower(), 0.0)
        if not self.farad:
            raise Unreadable("%s: capacitive_load_unit not understood" % path)
        self.leakage = unit(library.attributes.get("leakage_power_unit"),
                            {"pw": 1e-9, "nw": 1e-6, "uw": 1e-3, "mw": 1.0}, "leakage_power_unit", path)
        self.voltages = {}
        for arguments in library.complex.get("voltage_map", []):
            self.voltages[arguments[0]] = float(arguments[1]) * self.volt
        self.templates = {group.name(): group for group in library.groups if group.kind.endswith("_template")}
        self.types = {group.name(): group for group in library.find("type")}
        cells = library.find("cell", MACRO)
        if not cells:
            raise Unreadable("%s: no cell %s" % (path, MACRO))
        self.cell = cells[0]
        self.pins = self.expand()

    def expand(self):
        """Every bit of every pin and bus, with the groups that describe it."""
        pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                for name in group.arguments:
                    pins[name] = [group]
            elif group.kind == "bus":
                kind = self.types.get(group.attributes.get("bus_type"))
                if kind is None:
                    raise Unreadable("%s: bus %s has no known bus_type" % (self.path, group.name()))
                first, last = int(kind.number("bit_from")), int(kind.number("bit_to"))
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    pins["%s[%d]" % (group.name(), bit)] = [group]
                for member in group.find("pin"):
                    for name in member.arguments:
                        match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", name)
                        if not match:
                            continue
                        low, high = sorted((int(match[2]), int(match[3] or match[2])))
                        for bit in range(low, high + 1):
                            pins.setdefault("%s[%d]" % (group.name(), bit), [group]).append(member)
        return pins

    def attribute(self, pin, key):
        value = None
        for group in self.pins[pin]:
            if key in group.attributes:
                value = group.attributes[key]
        return value

    def timings(self, pin, kinds):
        arcs = []
        for group in self.pins[pin]:
            for timing in group.find("timing"):
                if timing.attributes.get("related_pin", "").split() == ["clk"] \
                        and timing.attributes.get("timing_type", "combinational") in kinds:
                    arcs.append(timing)
        return arcs

    def table(self, group):
        """Axes and values of a table group, with the load axis in fF and values raw."""
        rows = [[float(value) for value in re.split(r"[\s,]+", row.strip()) if value]
                for row in sum(group.complex.get("values", []), [])]
        if not rows:
            raise Unreadable("%s: %s table without values" % (self.path, group.kind))
        template = self.templates.get(group.name())
        axes = []
        for index in (1, 2, 3):
            key = "index_%d" % index
            source = group.complex.get(key) or (template.complex.get(key) if template else None)
            variable = template.attributes.get("variable_%d" % index) if template else None
            if source is None:
                break
            numbers = [float(value) for value in re.split(r"[\s,]+", source[0][0].strip()) if value]
            axes.append((variable, numbers))
        return axes, rows

    def at_loads(self, group, loads):
        """The table's worst value over its other axes, at each load, in the library's units."""
        axes, rows = self.table(group)
        values = [value for row in rows for value in row]
        if not axes:
            return [max(values)] * len(loads)
        names = [name for name, _ in axes]
        if "total_output_net_capacitance" not in names:
            return [max(values)] * len(loads)
        load_axis = names.index("total_output_net_capacitance")
        load_index = [value * self.farad for value in axes[load_axis][1]]
        if len(axes) == 1:
            lines = [rows[0] if len(rows) == 1 else [row[0] for row in rows]]
        elif load_axis == 1:
            lines = rows
        else:
            lines = [list(column) for column in zip(*rows)]
        return [max(interpolate(load_index, line, load) for line in lines) for load in loads]


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if at <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (at - low) / (high - low)
    return values[-1]


def worst(corner, groups, kinds, pick=max):
    numbers = []
    for group in groups:
        for kind in kinds:
            for table in group.find(kind):
                _, rows = corner.table(table)
                numbers.append(pick(value for row in rows for value in row))
    return pick(numbers) if numbers else None


# checks

class Report:
    def __init__(self):
        self.results = []

    def item(self, name, function):
        try:
            passed, detail = function()
        except Unreadable as error:
            passed, detail = False, str(error)
        except (KeyError, IndexError, ValueError, TypeError, ZeroDivisionError) as error:
            passed, detail = False, "cannot evaluate (%s: %s)" % (type(error).__name__, error)
        self.results.append((name, passed))
        print("%-12s %s  %s" % (name, {True: "PASS", False: "FAIL", None: "MANUAL"}[passed], detail))


def short(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (" and %d more" % (len(names) - count) if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the delivered LEF and Liberty")
    parser.add_argument("--reference", type=Path, default=Path("views/zone_readout"))
    parser.add_argument("--floorplan", type=Path, default=Path("flow/top/config.mk"))
    parser.add_argument("--bumps", type=Path, default=Path("signoff/hacc_top_bumps.toml"))
    parser.add_argument("--power-views", type=Path, help="folder of the Liberty that the power items read, by default --views")
    parser.add_argument("--latency", type=int, help="return latency in cycles, as read from the datasheet or bench model")
    parser.add_argument("--period-ps", type=float, default=PERIOD_PS, help="clock period of the speed grade")
    parser.add_argument("--power-mw", action="append", default=[], metavar="NET=MW",
                        help="power limit of a supply net at that period (default VDD=40 VDDA=15)")
    args = parser.parse_args()
    report = Report()

    power_limits = dict(POWER_MW)
    for entry in args.power_mw:
        net, _, milliwatts = entry.partition("=")
        if net not in power_limits:
            parser.error("--power-mw names %s, not one of %s" % (net, ", ".join(power_limits)))
        try:
            power_limits[net] = float(milliwatts)
        except ValueError:
            parser.error("--power-mw %s has no figure" % entry)

    def load(function, *arguments):
        try:
            return function(*arguments), None
        except Unreadable as error:
            return None, str(error)

    lef, lef_error = load(read_lef, args.views / ("%s.lef" % MACRO))
    reference_lef, reference_lef_error = load(read_lef, args.reference / ("%s.lef" % MACRO))
    libs, lib_errors = {}, []
    references, reference_errors = {}, []
    for corner in CORNERS:
        view, error = load(Corner, args.views / ("%s_%s.lib" % (MACRO, corner)))
        libs[corner] = view
        lib_errors += [error] if error else []
        view, error = load(Corner, args.reference / ("%s_%s.lib" % (MACRO, corner)))
        references[corner] = view
        reference_errors += [error] if error else []

    def need_lef():
        for error in (lef_error, reference_lef_error):
            if error:
                raise Unreadable(error)

    def need_libs():
        for error in lib_errors + reference_errors:
            raise Unreadable(error)

    power_libs, power_errors = libs, []
    if args.power_views and args.power_views.resolve() != args.views.resolve():
        power_libs = {}
        for corner in CORNERS:
            view, error = load(Corner, args.power_views / ("%s_%s.lib" % (MACRO, corner)))
            power_libs[corner] = view
            power_errors += [error] if error else []

    stub, stub_error = load(read_stub, args.views / ("%s.v" % MACRO))
    reference_stub, reference_stub_error = load(read_stub, args.reference / ("%s.v" % MACRO))

    print("views: %s, reference: %s, period %g ps" % (args.views, args.reference, args.period_ps))

    # abstract

    def outline():
        need_lef()
        width, height = lef["size"]
        good = (same_box((0, 0, width, height), (0, 0) + reference_lef["size"])
                and lef["origin"] == (0.0, 0.0) and lef["class"] == "BLOCK")
        return good, "%.3f x %.3f um, origin %g %g, class %s (reference %.3f x %.3f)" % (
            width, height, lef["origin"][0], lef["origin"][1], lef["class"], *reference_lef["size"])

    def pin_names():
        need_lef()
        need_libs()
        expected = {name: pin["direction"] for name, pin in signal_pins(reference_lef).items()}
        found = {name: pin["direction"] for name, pin in signal_pins(lef).items()}
        problems = []
        missing = set(expected) - set(found)
        extra = set(found) - set(expected)
        turned = {name for name in set(expected) & set(found) if expected[name] != found[name]}
        if missing:
            problems.append("LEF lacks %s" % short(missing))
        if extra:
            problems.append("LEF adds %s" % short(extra))
        if turned:
            problems.append("LEF direction differs on %s" % short(turned))
        supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        if supplies != set(SUPPLY_USE):
            problems.append("LEF supply pins %s" % short(supplies))
        for corner, view in libs.items():
            directions = {name: view.attribute(name, "direction") for name in view.pins}
            lib_missing = set(expected) - set(directions)
            lib_extra = set(directions) - set(expected)
            lib_turned = {name for name in set(expected) & set(directions)
                          if (directions[name] or "").upper() != expected[name]}
            if lib_missing or lib_extra or lib_turned:
                problems.append("%s Liberty: %d missing, %d extra, %d turned" % (
                    corner, len(lib_missing), len(lib_extra), len(lib_turned)))
            if view.attribute("clk", "clock") != "true":
                problems.append("%s Liberty: clk is not a clock pin" % corner)
        return not problems, "; ".join(problems) or "%d signal pins and VDD, VDDA, VSS, as the reference" % len(expected)

    def pin_geometry():
        need_lef()
        reference = signal_pins(reference_lef)
        moved = []
        for name, pin in reference.items():
            delivered = lef["pins"].get(name)
            if delivered is None:
                moved.append(name)
                continue
            want = sorted(pin["shapes"])
            have = sorted(delivered["shapes"])
            if len(want) != len(have) or any(a[0] != b[0] or not same_box(a[1], b[1]) for a, b in zip(want, have)):
                moved.append(name)
        layers = sorted({shape[0] for pin in reference.values() for shape in pin["shapes"]})
        if moved:
            name = sorted(moved)[0]

            def place(pin):
                return " ".join("%s %.3f %.3f %.3f %.3f" % (layer, *box) for layer, box in pin["shapes"]) if pin else "none"

            return False, "%d of %d pins differ from the reference, %s at %s (reference %s)" % (
                len(moved), len(reference), name, place(lef["pins"].get(name)), place(reference[name]))
        return True, "every signal pin on its reference layer (%s) and rectangle" % ", ".join(layers)

    def stub_ports():
        for error in (stub_error, reference_stub_error):
            if error:
                raise Unreadable(error)

        def written(name, port):
            return "%s %s%s" % (port[0], name, "[%d:%d]" % port[1] if port[1] else "")

        problems = ["%s (reference %s)" % (written(name, stub[name]) if name in stub else "no " + name,
                                           written(name, port))
                    for name, port in reference_stub.items() if stub.get(name) != port]
        problems += ["extra %s" % written(name, port) for name, port in stub.items() if name not in reference_stub]
        return not problems, "; ".join(problems) or "%s, as the reference" % ", ".join(
            written(name, port) for name, port in stub.items())

    def face():
        need_lef()
        off_face, in_gap = [], []
        for name, pin in signal_pins(lef).items():
            for layer, box in pin["shapes"]:
                if abs(box[1]) > TOLERANCE or box[3] > PIN_STRIP + TOLERANCE:
                    off_face.append(name)
                if any(box[2] > centre - STRAP_GAP_WIDTH / 2 + TOLERANCE and box[0] < centre + STRAP_GAP_WIDTH / 2 - TOLERANCE
                       for centre in STRAP_GAP_CENTRES):
                    in_gap.append(name)
        problems = []
        if off_face:
            problems.append("%d pins off the south face's %.1f um strip (%s)" % (len(off_face), PIN_STRIP, short(off_face)))
        if in_gap:
            problems.append("%d pins in the M7 strap gaps (%s)" % (len(in_gap), short(in_gap)))
        return not problems, "; ".join(problems) or "south face, within %.1f um of the edge, strap gaps free" % PIN_STRIP

    def keep_out():
        need_lef()
        width, height = lef["size"]
        shapes = lef["obs"] + [shape for pin in lef["pins"].values() for shape in pin["shapes"]]
        outside = [shape for shape in shapes if not inside(shape[1], (0, 0, width, height))]
        return not outside, ("%d shapes outside the outline, first %s" % (len(outside), outside[0]) if outside
                             else "every shape inside the outline, so the top's 8 um keep-out holds")

    def routing():
        need_lef()
        width, height = lef["size"]
        problems = []
        for layer in BLOCKED_LAYERS:
            bottom = PIN_STRIP if layer in OPEN_PIN_LAYERS else 0.0
            boxes = [box for name, box in lef["obs"] if name == layer]
            if not covered((0, bottom, width, height), boxes):
                problems.append("%s not obstructed over the body" % layer)
        high = [layer for layer, _ in lef["obs"] if layer in ABOVE_SUPPLY]
        high += [layer for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer in ABOVE_SUPPLY]
        if high:
            problems.append("shapes on %s" % ", ".join(sorted(set(high))))
        stripes = [box for name in SUPPLY_USE for layer, box in reference_lef["pins"][name]["shapes"] if layer == SUPPLY_LAYER]
        blocked = [box for layer, box in lef["obs"] if layer == SUPPLY_LAYER and any(overlap(box, s) for s in stripes)]
        if blocked:
            problems.append("%d M8 obstructions over the supply stripes" % len(blocked))
        signal_high = [name for name, pin in signal_pins(lef).items()
                       if any(layer not in BLOCKED_LAYERS for layer, _ in pin["shapes"])]
        if signal_high:
            problems.append("signal pins above M7 (%s)" % short(signal_high))
        return not problems, "; ".join(problems) or "M1 to M7 obstructed, M8 only supply pins, nothing on V8 or M9"

    def supply():
        need_lef()
        problems = []
        for name, use in SUPPLY_USE.items():
            pin = lef["pins"].get(name)
            if pin is None:
                problems.append("no %s pin" % name)
                continue
            if pin["use"] != use:
                problems.append("%s is USE %s" % (name, pin["use"]))
            have = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
            want = [box for layer, box in reference_lef["pins"][name]["shapes"] if layer == SUPPLY_LAYER]
            lost = [box for box in want if not any(inside(box, other) for other in have)]
            if lost:
                problems.append("%s lacks %d of its %d reference M8 stripes" % (name, len(lost), len(want)))
        return not problems, "; ".join(problems) or "VDD, VDDA, VSS on M8 over every reference stripe"

    def quiet():
        need_lef()
        need_libs()
        problems = []
        quiet_shapes = lef["pins"].get("VDDA", {"shapes": []})["shapes"]
        if not quiet_shapes:
            problems.append("LEF has no VDDA shapes")
        for name in ("VDD", "VSS"):
            other = lef["pins"].get(name, {"shapes": []})["shapes"]
            if any(a[0] == b[0] and touch(a[1], b[1]) for a in quiet_shapes for b in other):
                problems.append("VDDA touches %s in the LEF" % name)
        for corner, view in libs.items():
            pg = {group.name(): group for group in view.cell.find("pg_pin")}
            if "VDDA" not in pg or "power" not in pg["VDDA"].attributes.get("pg_type", ""):
                problems.append("%s Liberty: no VDDA power pg_pin" % corner)
                continue
            names = {pin: pg[pin].attributes.get("voltage_name") for pin in pg}
            if names.get("VDDA") in (None, names.get("VDD")) or names["VDDA"] not in view.voltages:
                problems.append("%s Liberty: VDDA has no voltage of its own" % corner)
        return not problems, "; ".join(problems) or "VDDA a pin and pg_pin of its own, touching no other supply"

    def bumps():
        need_lef()
        text = args.bumps.read_text() if args.bumps.is_file() else None
        floorplan = args.floorplan.read_text() if args.floorplan.is_file() else None
        if text is None or floorplan is None:
            raise Unreadable("cannot read %s" % (args.bumps if text is None else args.floorplan))
        die = [float(value) for value in re.search(r"DIE_AREA\s*=\s*([\d.\s]+)", floorplan)[1].split()]
        core = [float(value) for value in re.search(r"CORE_AREA\s*=\s*([\d.\s]+)", floorplan)[1].split()]
        width, height = lef["size"]
        origin_x = X_STEP * round(((die[0] + die[2]) / 2 - width / 2) / X_STEP)
        origin_y = core[3] - height
        points = {}
        for net, body in re.findall(r"^(\w+)\s*=\s*\[(.*?)^\]", text, re.M | re.S):
            points[net] = [(float(x) - origin_x, float(y) - origin_y)
                           for x, y in re.findall(r'\["\w+",\s*([\d.]+),\s*([\d.]+)\]', body)]
        problems = []
        quiet = [box for layer, box in lef["pins"].get("VDDA", {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        if not points.get("VDDA") or not quiet:
            problems.append("no VDDA bump points or stripes")
        else:
            span = (max(b[0] for b in quiet), min(b[1] for b in quiet), min(b[2] for b in quiet), max(b[3] for b in quiet))
            astray = [point for point in points["VDDA"]
                      if not (span[0] <= point[0] <= span[2] and span[1] <= point[1] <= span[3])]
            if astray:
                problems.append("%d of %d VDDA points off the VDDA stripes" % (len(astray), len(points["VDDA"])))
        over = {net: sum(0 <= x <= width and 0 <= y <= height for x, y in points.get(net, [])) for net in SUPPLY_USE}
        for net in ("VDD", "VSS"):
            if not over[net]:
                problems.append("no %s points over the macro" % net)
        return not problems, "; ".join(problems) or "origin %.3f %.3f, points over the macro: %s" % (
            origin_x, origin_y, ", ".join("%s %d" % item for item in over.items()))

    # timing views

    def corners():
        need_libs()
        problems = []
        for corner in CORNERS:
            view, reference = libs[corner], references[corner]
            for key in ("nom_voltage", "nom_temperature"):
                if view.library.number(key) != reference.library.number(key):
                    problems.append("%s %s %s" % (corner, key, view.library.attributes.get(key)))
            for net in SUPPLY_USE:
                if abs(view.voltages.get(net, -1) - reference.voltages[net]) > 1e-6:
                    problems.append("%s voltage of %s" % (corner, net))
        return not problems, "; ".join(problems) or ", ".join(
            "%s %.2f V %g C" % (c, libs[c].library.number("nom_voltage"), libs[c].library.number("nom_temperature"))
            for c in CORNERS)

    def output_bits(view):
        return [name for name in view.pins if name.split("[")[0] in OUTPUTS]

    def input_bits(view):
        return [name for name in view.pins if name.split("[")[0] in INPUTS]

    def reference_loads(corner):
        arc = references[corner].timings("readout_valid", ("rising_edge",))[0]
        axes, _ = references[corner].table(arc.find("cell_rise")[0])
        return [value * references[corner].farad for value in axes[0][1]]

    def arcs(view, pin, kinds):
        found = view.timings(pin, kinds)
        if not found:
            raise Unreadable("%s: no %s arc from clk on %s" % (view.path, "/".join(kinds), pin))
        return found

    def output_tables(view, pin, kinds, loads):
        values = []
        for arc in arcs(view, pin, ("rising_edge",)):
            for kind in kinds:
                for table in arc.find(kind):
                    values.append([value * view.time for value in view.at_loads(table, loads)])
        if not values:
            raise Unreadable("%s: no %s on %s" % (view.path, "/".join(kinds), pin))
        return [max(column) for column in zip(*values)]

    def clock_to_output():
        need_libs()
        figures = []
        passed = True
        for corner in CORNERS:
            view = libs[corner]
            light = reference_loads(corner)[0]
            delay = max(output_tables(view, pin, ("cell_rise", "cell_fall"), [light])[0] for pin in output_bits(view))
            passed &= delay <= CLOCK_TO_OUTPUT_PS + 0.05
            figures.append("%s %.1f" % (corner, delay))
        return passed, "%s ps at %g fF (limit %g)" % (", ".join(figures), reference_loads("ss")[0], CLOCK_TO_OUTPUT_PS)

    def clock_to_output_load():
        need_libs()
        margins = []
        for corner in CORNERS:
            view, reference = libs[corner], references[corner]
            loads = reference_loads(corner)
            base = output_tables(reference, "readout_valid", ("cell_rise", "cell_fall"), loads)
            slews = output_tables(reference, "readout_valid", ("rise_transition", "fall_transition"), loads)
            limit_delay = [CLOCK_TO_OUTPUT_PS + value - base[0] for value in base]
            margin = None
            for pin in output_bits(view):
                delay = output_tables(view, pin, ("cell_rise", "cell_fall"), loads)
                slew = output_tables(view, pin, ("rise_transition", "fall_transition"), loads)
                worst_here = min(min(a - b for a, b in zip(limit_delay, delay)), min(a - b for a, b in zip(slews, slew)))
                margin = worst_here if margin is None else min(margin, worst_here)
            margins.append((corner, margin))
        passed = all(margin >= -0.05 for _, margin in margins)
        return passed, "worst margin on delay (580 ps plus the reference's rise with load) and transition, %s ps at %s fF" % (
            ", ".join("%s %+.1f" % item for item in margins), ", ".join("%g" % load for load in reference_loads("ss")))

    def fastest_output(view):
        fastest = None
        for pin in output_bits(view):
            value = worst(view, arcs(view, pin, ("rising_edge",)), ("cell_rise", "cell_fall"), min)
            if value is None:
                raise Unreadable("%s: no delay table on %s" % (view.path, pin))
            fastest = value * view.time if fastest is None else min(fastest, value * view.time)
        return fastest

    # The top's hold into T1 was closed against the stand-in's own fastest output at each
    # corner, so that figure is the floor and not the budget's 50 ps.
    def clock_to_output_min():
        need_libs()
        figures = []
        passed = True
        for corner in CORNERS:
            fastest, floor = fastest_output(libs[corner]), fastest_output(references[corner])
            passed &= fastest >= floor - 0.05
            figures.append("%s %.1f (at least %.1f)" % (corner, fastest, floor))
        return passed, "fastest %s ps, the floor being the reference's own" % ", ".join(figures)

    def constraint(kind, limit_of):
        need_libs()
        figures = []
        passed = True
        for corner in CORNERS:
            view = libs[corner]
            figure = None
            for pin in input_bits(view):
                value = worst(view, arcs(view, pin, (kind,)), ("rise_constraint", "fall_constraint"))
                if value is None:
                    raise Unreadable("%s: no %s constraint on %s" % (view.path, kind, pin))
                figure = value * view.time if figure is None else max(figure, value * view.time)
            limit = limit_of(corner)
            passed &= figure <= limit + 0.05
            figures.append("%s %.1f (limit %g)" % (corner, figure, limit))
        return passed, "worst %s ps" % ", ".join(figures)

    def reference_hold(corner):
        return worst(references[corner], references[corner].timings("burst_req", ("hold_rising",)),
                     ("rise_constraint", "fall_constraint")) * references[corner].time

    def pin_figure(view, pin, keys):
        values = [float(view.attribute(pin, key)) for key in keys if view.attribute(pin, key) is not None]
        return max(values) if values else None

    def compare_pins(key_sets, pins_of, unit_of, better):
        need_libs()
        worst_seen = {}
        problems = []
        for corner in CORNERS:
            view, reference = libs[corner], references[corner]
            for pin in pins_of(view):
                value = pin_figure(view, pin, key_sets)
                limit = pin_figure(reference, pin, key_sets[:1])
                if value is None:
                    problems.append("%s: no %s on %s" % (corner, key_sets[0], pin))
                    continue
                value *= unit_of(view)
                limit *= unit_of(reference)
                base = pin.split("[")[0]
                if base not in worst_seen or not better(worst_seen[base][0], value):
                    worst_seen[base] = (value, limit)
                if not better(value, limit) and abs(value - limit) > 1e-6:
                    problems.append("%s %s %g against %g" % (corner, pin, value, limit))
        detail = ", ".join("%s %g (%g)" % (base, *figures) for base, figures in sorted(worst_seen.items()))
        return not problems, ("; ".join(problems[:3]) + ("" if len(problems) <= 3 else "; %d more" % (len(problems) - 3))
                              if problems else detail)

    def input_capacitance():
        passed, detail = compare_pins(["capacitance", "rise_capacitance", "fall_capacitance"],
                                      lambda view: input_bits(view) + ["clk"], lambda view: view.farad,
                                      lambda value, limit: value <= limit)
        return passed, detail + (" fF, at most the reference's" if passed else "")

    def output_capacitance():
        passed, detail = compare_pins(["max_capacitance"], output_bits, lambda view: view.farad,
                                      lambda value, limit: value >= limit)
        return passed, detail + (" fF, at least the reference's" if passed else "")

    def input_transition():
        passed, detail = compare_pins(["max_transition"], lambda view: input_bits(view) + ["clk"],
                                      lambda view: view.time, lambda value, limit: value >= limit)
        return passed, detail + (" ps, at least the reference's" if passed else "")

    def net_power(view, net):
        """The net's power in mW at the grade's period, or None if the view has no figure for it."""
        known = False
        leakage = 0.0
        for group in view.cell.find("leakage_power"):
            if group.attributes.get("related_pg_pin") == net:
                leakage = max(leakage, float(group.attributes["value"]) * view.leakage)
                known = True
        if not known and "cell_leakage_power" in view.cell.attributes:
            leakage = float(view.cell.attributes["cell_leakage_power"]) * view.leakage
            known = True
        energy = 0.0
        for pin in view.pins:
            for group in view.pins[pin][-1:]:
                for internal in group.find("internal_power"):
                    if internal.attributes.get("related_pg_pin", net) != net:
                        continue
                    known = True
                    rise = worst(view, [internal], ("rise_power", "power")) or 0.0
                    fall = worst(view, [internal], ("fall_power",)) or 0.0
                    per_cycle = rise + fall if pin == "clk" else max(rise, fall)
                    energy += per_cycle * view.farad * view.volt ** 2
        return leakage + energy / args.period_ps if known else None

    # With the power read from the delivered original, the views themselves are the copy
    # that sign-off reads, and any power left in them would count beside the limits' figure.
    def power(net):
        need_libs()
        for error in power_errors:
            raise Unreadable(error)
        figures = []
        passed = True
        left = []
        for corner in CORNERS:
            total = net_power(power_libs[corner], net)
            if total is None:
                raise Unreadable("%s: no power figure for %s" % (power_libs[corner].path, net))
            passed &= total <= power_limits[net] + 1e-6
            figures.append("%s %.2f" % (corner, total))
            if power_libs is not libs and (net_power(libs[corner], net) or 0.0) > 1e-6:
                left.append(corner)
        detail = "%s mW at %g ps (at most %g)" % (", ".join(figures), args.period_ps, power_limits[net])
        if power_libs is not libs:
            detail += " from %s" % args.power_views
            if left:
                passed = False
                detail += "; %s Liberty in %s still carries power" % (", ".join(left), args.views)
        return passed, detail

    # No view carries the return latency, so it is taken from the datasheet or the bench model
    # and stated on the command line. Without it the item stays open and the verdict fails.
    def latency():
        if args.latency is None:
            return None, ("return latency and order not in the views; confirm %d cycles after capture (%.2f ns at "
                          "%g ps), in request order, from the datasheet or bench model and give MACRO_LATENCY=%d"
                          % (RETURN_CYCLES, RETURN_CYCLES * args.period_ps / 1000, args.period_ps, RETURN_CYCLES))
        if args.latency != RETURN_CYCLES:
            detail = "%d cycles given, HACC needs exactly %d, in request order" % (args.latency, RETURN_CYCLES)
            if args.latency > RETURN_CYCLES:
                detail += ("; the longer credit loop needs %d FIFO entries against 20, so a burst takes more "
                           "than 512 cycles" % (20 + args.latency - RETURN_CYCLES))
            return False, detail
        return True, ("%d cycles after capture (%.2f ns at %g ps), in request order, as stated from the datasheet "
                      "or bench model" % (args.latency, args.latency * args.period_ps / 1000, args.period_ps))

    report.item("OUTLINE", outline)
    report.item("PINS", pin_names)
    report.item("PIN-GEOM", pin_geometry)
    report.item("STUB", stub_ports)
    report.item("FACE", face)
    report.item("KEEP-OUT", keep_out)
    report.item("ROUTING", routing)
    report.item("SUPPLY", supply)
    report.item("QUIET", quiet)
    report.item("BUMPS", bumps)
    report.item("CORNERS", corners)
    report.item("CLK-Q", clock_to_output)
    report.item("CLK-Q-LOAD", clock_to_output_load)
    report.item("CLK-Q-MIN", clock_to_output_min)
    report.item("SETUP", lambda: constraint("setup_rising", lambda corner: SETUP_PS))
    report.item("HOLD", lambda: constraint("hold_rising", reference_hold))
    report.item("CAP-IN", input_capacitance)
    report.item("CAP-OUT", output_capacitance)
    report.item("SLEW-IN", input_transition)
    report.item("POWER-VDD", lambda: power("VDD"))
    report.item("POWER-VDDA", lambda: power("VDDA"))
    report.item("LATENCY", latency)

    failed = [name + (" unchecked" if passed is None else "") for name, passed in report.results if not passed]
    if failed:
        print("MACRO ACCEPT FAIL: %d of %d items failed (%s)" % (len(failed), len(report.results), ", ".join(failed)))
        return 1
    print("MACRO ACCEPT PASS: %d of %d items passed" % (len(report.results), len(report.results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
