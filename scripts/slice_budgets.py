#!/usr/bin/env python3
"""Slice port budgets of each speed grade against the slice's own sign-off clock and the flat timing of the top."""

import argparse
import hashlib
import json
import re
import sys
import tkinter
from pathlib import Path

MODES = ["func", "shift"]

# The slice SDC is read in a Tcl interpreter of its own, with the timing commands replaced
# by procs that only record their arguments.
SDC_STUBS = r"""
set ::clocks {}
set ::delays {}
set ::uncertainty {}
proc source {args} {}
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    lappend ::clocks $name $period
}
proc set_clock_uncertainty {side value args} { dict set ::uncertainty $side $value }
proc get_ports {patterns} { return [list ports $patterns] }
proc get_clocks {name} { return $name }
proc get_lib_cells {args} { return {} }
proc all_inputs {} { return {ports *} }
proc all_outputs {} { return {ports *} }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc set_timing_derate {args} {}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc record_delay {direction arguments} {
    set side [expr {"-max" in $arguments ? "max" : "min"}]
    set value ""
    set ports ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-clock"} { incr index; continue }
        if {[string is double -strict $word]} { set value $word; continue }
        if {[string index $word 0] eq "-"} continue
        if {[lindex $word 0] eq "ports"} { set ports [lindex $word 1] } else { set value $word }
    }
    lappend ::delays [list $direction $ports $side $value]
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
"""


def read_sdc(path):
    tcl = tkinter.Tcl()
    tcl.eval(SDC_STUBS)
    tcl.eval(Path(path).read_text())
    clocks = tcl.splitlist(tcl.eval("set ::clocks"))
    uncertainty = dict(zip(*[iter(tcl.splitlist(tcl.eval("set ::uncertainty")))] * 2))
    groups = {}
    for entry in tcl.splitlist(tcl.eval("set ::delays")):
        direction, ports, side, value = tcl.splitlist(entry)
        key = (direction, " ".join(tcl.splitlist(ports)))
        groups.setdefault(key, {})[side] = float(value)
    return {"period": float(clocks[1]), "setup_uncertainty": float(uncertainty.get("-setup", 0)),
            "hold_uncertainty": float(uncertainty.get("-hold", 0)), "groups": groups}


def matches(pin, pattern):
    """Glob as get_ports reads it: * is a wildcard, and brackets are the bus index, not a set."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), pin) is not None


def group_of(pin, direction, groups):
    for key in groups:
        if key[0] == direction and any(matches(pin, pattern) for pattern in key[1].split()):
            return key
    return None


def untimed_at_top(mode, check, ports):
    """Why the top's functional SDC times no path to these ports, or None where it must.

    It holds scan_en at 0, and leaves the setup of the other scan ports to the shift mode.
    """
    names = ports.split()
    if mode != "func":
        return None
    if names == ["scan_en"]:
        return "whose SDC holds scan_en at 0"
    if check == "setup" and all(name.startswith("scan_") for name in names):
        return "whose SDC leaves scan port setup to the shift mode"
    return None


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def signoff_clock(signoff, mode, corner, groups):
    """Clock insertion delay at the registers behind each port group, from the sign-off timing run."""
    latency = {}
    slacks = []
    for line in (signoff / "timing" / mode / corner / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            latency[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1000
        elif fields[0] == "slack":
            slacks.append(fields)
    registers = {}
    worst = {}
    for fields in slacks:
        side, endpoint, startpoint, slack = fields[1], fields[5], fields[6], float(fields[4]) * 1000
        if "/" not in startpoint:
            key, register = group_of(startpoint, "input", groups), endpoint.rsplit("/", 1)[0]
        elif "/" not in endpoint:
            key, register = group_of(endpoint, "output", groups), startpoint.rsplit("/", 1)[0]
        else:
            continue
        if key is None:
            continue
        if register in latency:
            registers.setdefault(key, set()).add(register)
        check = "setup" if side == "max" else "hold"
        worst[key, check] = min(worst.get((key, check), slack), slack)
    found = {}
    for key, names in registers.items():
        times = [latency[name] for name in names]
        found[key] = {"registers": len(times), "mean": sum(times) / len(times), "skew": max(times) - min(times)}
    return found, worst


def flat_margins(folder, groups, sdc, check):
    """Per port group, worst over the copies: flat arrival and required, and the margin each side keeps."""
    clock = {row["copy"]: row for row in read_table(folder / "slice_clock.tsv")}
    if len(clock) != 8:
        raise ValueError(f"{len(clock)} slice copies in {folder / 'slice_clock.tsv'}")
    found = {}
    for row in read_table(folder / "slice_pins.tsv"):
        key = group_of(row["pin"], row["direction"], groups)
        if key is None or not row["slack"]:
            continue
        arrival, required, slack = float(row["arrival"]), float(row["required"]), float(row["slack"])
        mean = float(clock[row["copy"]]["mean_arrival"])
        budget = groups[key]["max" if check == "setup" else "min"]
        if row["direction"] == "input" and check == "setup":
            expected = mean + budget
            top, inner = expected - arrival, required - expected
        elif row["direction"] == "input":
            expected = mean + budget
            top, inner = arrival - expected, expected - required
        elif check == "setup":
            expected = sdc["period"] + mean - budget - sdc["setup_uncertainty"]
            inner, top = expected - arrival, required - expected
        else:
            expected = mean - budget + sdc["hold_uncertainty"]
            inner, top = arrival - expected, expected - required
        pin = f"{row['copy']}/{row['pin']}"
        entry = found.setdefault(key, {"pins": 0})
        entry["pins"] += 1
        if "top" not in entry or top < entry["top"]:
            entry.update(top=top, top_pin=pin)
        if "slice" not in entry or inner < entry["slice"]:
            entry.update(slice=inner, slice_pin=pin)
        if "slack" not in entry or slack < entry["slack"]:
            entry.update(slack=slack, arrival=arrival, required=required, slack_pin=pin)
    return found


def port_label(ports):
    """Bus bits listed one by one are shown as index ranges (rec_data[0:5])."""
    words, buses = [], {}
    for name in ports.split():
        base, _, index = name.partition("[")
        if index[:-1].isdigit():
            if base not in buses:
                buses[base] = []
                words.append(base)
            buses[base].append(int(index[:-1]))
        else:
            words.append(name)
    labels = []
    for word in words:
        if word not in buses:
            labels.append(word)
            continue
        indices = sorted(buses[word])
        runs, start = [], indices[0]
        for previous, index in zip(indices, indices[1:] + [None]):
            if index != previous + 1:
                runs.append(f"{start}" if start == previous else f"{start}:{previous}")
                start = index
        labels.append(f"{word}[{','.join(runs)}]")
    return " ".join(labels)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    return "-" if value is None else f"{value:.1f}"


def format_table(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(line, widths)).rstrip() for line in table)


def rst_table(table):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in table:
        for column, cell in enumerate(line):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return "\n".join(lines) + "\n"


def grade_of(sdc):
    """Speed grade in MHz from the clock period of a slice SDC."""
    return str(round(1e6 / read_sdc(sdc)["period"]))


def read_grades(args, parser):
    """Each grade's SDC by mode, slice sign-off folder and flat timing folder."""
    shared = dict(entry.split("=", 1) for entry in args.sdc or [])
    if not args.grade:
        if not (args.signoff and args.flat and set(MODES) <= shared.keys()):
            parser.error("give --grade, or --signoff, --flat and an --sdc for every mode")
        return [{"grade": grade_of(shared["func"]), "sdcs": shared, "signoff": Path(args.signoff),
                 "flat": Path(args.flat)}]
    if args.signoff or args.flat:
        parser.error("--signoff and --flat go inside each --grade")
    grades = []
    for name, *entries in args.grade:
        fields = dict(entry.split("=", 1) for entry in entries if "=" in entry)
        sdcs = {mode: fields.get(mode) or shared.get(mode) for mode in MODES}
        known = set(MODES) | {"signoff", "flat"}
        if (len(fields) != len(entries) or not fields.keys() <= known or not all(sdcs.values())
                or not {"signoff", "flat"} <= fields.keys()):
            parser.error(f"--grade {name} needs func=, shift= (or a shared --sdc), signoff= and flat=")
        grades.append({"grade": name, "sdcs": sdcs, "signoff": Path(fields["signoff"]), "flat": Path(fields["flat"])})
    return grades


def grade_rows(grade, gds, faults, notes):
    """The table's rows of one grade, and a line on its inputs."""
    label = grade["grade"]
    signoff, flat, sdcs = grade["signoff"], grade["flat"], grade["sdcs"]
    try:
        report = json.loads((signoff / "report.json").read_text())
    except (OSError, ValueError) as error:
        faults.append(f"{label} MHz: no sign-off report ({error})")
        return [], f"grade {label} MHz: no sign-off report in {signoff}"

    # The sign-off run must have judged the GDS that is handed off.
    judged = next((digest for name, digest in report.get("inputs", {}).items() if name.endswith("hacc_slice.gds")), None)
    if report.get("verdict") != "PASS":
        faults.append(f"{label} MHz: the slice's sign-off run says {report.get('verdict')}")
    if not Path(gds).is_file():
        faults.append(f"{label} MHz: no {gds}")
    elif judged != sha256(gds):
        faults.append(f"{label} MHz: the slice's sign-off run judged another GDS than {gds}")

    rows = []
    for mode in MODES:
        try:
            sdc = read_sdc(sdcs[mode])
        except (OSError, tkinter.TclError) as error:
            faults.append(f"{label} MHz {mode}: the SDC {sdcs[mode]} can't be read ({error})")
            continue
        groups = sdc["groups"]
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            where = f"{label} MHz {mode} {check}"
            try:
                clock, own = signoff_clock(signoff, mode, corner, groups)
                margins = flat_margins(flat / f"{mode}_{corner}", groups, sdc, check)
            except (OSError, KeyError, IndexError, ValueError) as error:
                faults.append(f"{where}: inputs missing or unreadable ({error})")
                continue
            mean = report.get("figures", {}).get(f"clock_arrival_clk_{mode}_{corner}_ns")
            for key, budget in groups.items():
                direction, ports = key
                side = budget["max" if check == "setup" else "min"]
                registers = clock.get(key, {})
                margin = margins.get(key)
                row = [label, port_label(ports), mode, f"{check} {corner}", f"{direction} {side:.1f}",
                       number(mean * 1000 if mean is not None else None), str(registers.get("registers", "-")),
                       number(registers.get("mean")), number(registers.get("skew"))]
                if margin:
                    row += [number(margin["arrival"]), number(margin["required"]), number(margin["slack"]),
                            number(margin["top"]), number(margin["slice"])]
                    if margin["slack"] < 0:
                        faults.append(f"{where}: {ports} {direction}s fail by {-margin['slack']:.1f} ps "
                                      f"at {margin['slack_pin']}")
                    for side_name in ("top", "slice"):
                        if margin[side_name] < 0:
                            faults.append(f"{where}: {ports} {direction}s exceed the budget by "
                                          f"{-margin[side_name]:.1f} ps on the {side_name} side "
                                          f"at {margin[side_name + '_pin']}")
                elif untimed_at_top(mode, check, ports):
                    row += ["-"] * 5
                    notes.append(f"{where}: {ports} {direction}s are not timed at the top in this mode, "
                                 + untimed_at_top(mode, check, ports))
                else:
                    row += ["-"] * 5
                    faults.append(f"{where}: {ports} {direction}s have no timed path in the flat run")
                slice_slack = own.get((key, check))
                if slice_slack is None:
                    faults.append(f"{where}: {ports} {direction}s have no path in the slice's sign-off run")
                elif slice_slack < 0:
                    faults.append(f"{where}: {ports} {direction}s miss the budget inside the slice by "
                                  f"{-slice_slack:.1f} ps (sign-off)")
                row.append(number(slice_slack))
                rows.append(row)

    gds_note = f"GDS sha256 {judged[:12]}" if judged else "no GDS named"
    source = (f"grade {label} MHz: SDC {', '.join(sdcs[mode] for mode in MODES)}, sign-off {signoff}\n"
              f"  (verdict {report.get('verdict')}, {gds_note}), flat {flat}")
    return rows, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs="+", action="append", metavar=("MHZ", "KEY=PATH"),
                        help="a speed grade and its func=SDC, shift=SDC, signoff=FOLDER and flat=FOLDER")
    parser.add_argument("--sdc", action="append", help="MODE=FILE, the slice's SDC of a mode that every grade shares, "
                        "or of each mode without --grade")
    parser.add_argument("--signoff", help="the slice's sign-off folder, without --grade")
    parser.add_argument("--flat", help="the flat timing folder, without --grade")
    parser.add_argument("--gds", required=True, help="the slice GDS that is handed off")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="also write the table as an RST list-table")
    args = parser.parse_args()

    faults = []
    notes = []
    table = [["grade (MHz)", "ports", "mode", "check", "budget (SDC)", "mean clock arrival (sign-off)",
              "port registers (sign-off)", "insertion (sign-off)", "skew (sign-off)", "arrival (flat)",
              "required (flat)", "slack (flat)", "top margin (flat)", "slice margin (flat)", "slice slack (sign-off)"]]
    sources = []
    for grade in read_grades(args, parser):
        rows, source = grade_rows(grade, args.gds, faults, notes)
        table += rows
        sources.append(source)

    text = "\n".join([
        "Slice port budgets, times in ps",
        ""] + sources + [
        "",
        "budget: input or output delay of the grade's slice SDC of the mode, against the mean clock",
        "  arrival at the slice's registers",
        "sign-off: the slice's sign-off run of the grade, the mean clock arrival, and the registers",
        "  behind each port group with their mean insertion delay and spread, and the group's worst slack there",
        "flat: the flat timing run of both levels at the grade, arrival, required time and slack at the",
        "  slice pin with the least slack over the eight copies",
        "  The margins are the least part of the flat slack left on each side of the budget, over",
        "  every pin and copy, each copy's budget counted from the mean clock arrival at its own registers",
        "  in the flat run. Every margin must be positive: a negative one is a budget that one side",
        "  exceeds, and the slice could not be changed against its own SDC.",
        "",
        format_table(table),
        ""] + [f"note: {note}" for note in notes])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text + "\n")
    if args.rst:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text(rst_table(table))
    print(text)
    for fault in faults:
        print("  " + fault)
    print("SLICE BUDGETS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
