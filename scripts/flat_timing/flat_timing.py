#!/usr/bin/env python3
"""Flat timing of the top with its slices linked in, every mode at the slow and the fast corner."""

import argparse
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
# the top's SDCs of each speed grade, by mode
GRADES = {
    "1125": {"func": ["constraints/hacc_top.sdc"], "shift": ["constraints/hacc_top_shift.sdc"]},
    "1200": {"func": ["constraints/hacc_top_1200.sdc"], "shift": ["constraints/hacc_top_shift_1200.sdc"]},
}
CORNERS = ["SS", "FF"]
FIGURES = [
    ("setup_wns", "setup WNS"),
    ("setup_tns", "setup TNS"),
    ("hold_wns", "worst hold"),
    ("hold_tns", "hold TNS"),
    ("top_to_slice_setup", "top to slice setup"),
    ("top_to_slice_hold", "top to slice hold"),
    ("slice_to_top_setup", "slice to top setup"),
    ("slice_to_top_hold", "slice to top hold"),
]
CLASSES = [
    ("inside_slice", "inside a slice"),
    ("slice_to_slice", "slice to slice"),
    ("top_to_slice", "top to slice"),
    ("slice_to_top", "slice to top"),
    ("inside_top", "inside the top"),
    ("ports", "to and from ports"),
    ("readout_macro", "readout macro pins"),
]
WORST_SHOWN = 5


def run_session(session, script, environment, log):
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(session) + [str(script)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def read_summary(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    values = lines[1].split("\t")
    return dict(zip(header, values))


def format_table(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    return "\n".join("  ".join(cell.rjust(width) if column < len(widths) - 1 else cell
                                for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
                      for line in table)


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def bus_of(pin):
    return pin.split("[")[0]


def class_report(mode, corner, folder):
    """Worst slack and endpoint count for each path class, and the worst paths of each."""
    endpoints = read_table(folder / "endpoints.tsv")
    check = endpoints[0]["check"] if endpoints else ("setup" if corner == "SS" else "hold")
    by_class = {key: [] for key, _ in CLASSES}
    for row in endpoints:
        by_class.setdefault(row["class"], []).append(row)
    table = [["class", "endpoints", "worst slack", "worst endpoint"]]
    for key, label in CLASSES:
        rows = sorted(by_class[key], key=lambda row: float(row["slack"]))
        table.append([label, str(len(rows)), rows[0]["slack"] if rows else "-", rows[0]["endpoint"] if rows else "-"])
    lines = [f"Flat timing, mode {mode}, {check} at corner {corner}, slack in ps",
             "Each endpoint counts once, in the class of its worst path.", "", format_table(table)]
    for key, label in CLASSES:
        rows = sorted(by_class[key], key=lambda row: float(row["slack"]))[:WORST_SHOWN]
        if not rows:
            continue
        lines += ["", f"worst paths {label}",
                  format_table([["slack", "startpoint", "endpoint"]]
                               + [[row["slack"], row["startpoint"], row["endpoint"]] for row in rows])]
    return check, "\n".join(lines) + "\n"


def pin_report(mode, corner, folder):
    """Arrival and required time at each slice pin, worst over the copies, by port group."""
    pins = {}
    for row in read_table(folder / "slice_pins.tsv"):
        if not row["slack"]:
            pins.setdefault(row["pin"], row)
            continue
        known = pins.get(row["pin"])
        if known is None or not known["slack"] or float(row["slack"]) < float(known["slack"]):
            pins[row["pin"]] = row
    groups = {}
    for name, row in pins.items():
        groups.setdefault(bus_of(name), []).append(row)
    check = next(iter(pins.values()))["check"]
    summary = [["group", "direction", "pins", "untimed", "worst slack", "arrival", "required", "copy", "worst pin"]]
    detail = [["pin", "direction", "copy", "arrival", "required", "slack", "startpoint", "endpoint"]]
    for bus in sorted(groups):
        rows = groups[bus]
        timed = sorted((row for row in rows if row["slack"]), key=lambda row: float(row["slack"]))
        worst = timed[0] if timed else None
        summary.append([bus, rows[0]["direction"], str(len(rows)), str(len(rows) - len(timed)),
                        worst["slack"] if worst else "-", worst["arrival"] if worst else "-",
                        worst["required"] if worst else "-", worst["copy"] if worst else "-",
                        worst["pin"] if worst else "-"])
        for row in sorted(rows, key=lambda row: (float(row["slack"]) if row["slack"] else float("inf"), row["pin"])):
            detail.append([row["pin"], row["direction"], row["copy"], row["arrival"] or "-", row["required"] or "-",
                           row["slack"] or "-", row["startpoint"] or "-", row["endpoint"] or "-"])
    text = (f"Slice boundary pins, flat timing, mode {mode}, {check} at corner {corner}, times in ps\n"
            "Each pin is shown for the copy where it has the least slack. The times are taken at the pin's\n"
            "first cell inside the slice (an input) or at the slice's driver (an output).\n\n"
            + format_table(summary) + "\n\n" + format_table(detail) + "\n")
    return check, text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stale_parasitics(spef):
    """Faults of parasitics that lie in a sign-off run (RUN/parasitics/CORNER.spef): the run must
    have judged the DEF that stands at its path today, or the parasitics belong to another layout."""
    first = Path(spef.format(corner=CORNERS[0]))
    run = first.parent.parent
    if first.parent.name != "parasitics" or not (run / "report.json").is_file():
        return [], None
    try:
        inputs = json.loads((run / "report.json").read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return [f"{run}: no inputs in its report.json ({error})"], None
    layouts = sorted(name for name in inputs if name.endswith(".def"))
    if not layouts:
        return [f"{run}: its report.json names no DEF"], None
    faults = []
    for name in layouts:
        if not Path(name).is_file():
            faults.append(f"{run} judged {name}, which is gone")
        elif sha256(name) != inputs[name]:
            faults.append(f"{run} judged another layout than today's {name}, so its parasitics are stale")
    return faults, f"{run}, extracted from {', '.join(layouts)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True,
                        help="command line of one layout session, to which the Tcl script is appended")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--readout-views", default="views/zone_readout")
    parser.add_argument("--period-scale", type=float, default=1.0,
                        help="factor on every clock's period in every mode")
    parser.add_argument("--grade", choices=sorted(GRADES), default="1125",
                        help="speed grade in MHz, which picks the top's SDCs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # A parasitics path may hold {corner}, for files extracted at each corner.
    inputs = [args.top_netlist, args.slice_netlist]
    inputs += [spef.format(corner=corner) for spef in (args.top_spef, args.slice_spef) for corner in CORNERS]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print("FLAT TIMING FAIL: missing " + ", ".join(missing))
        return 1
    runs = []
    for spef in (args.top_spef, args.slice_spef):
        faults, run = stale_parasitics(spef)
        if faults:
            for fault in faults:
                print("  " + fault)
            print("FLAT TIMING FAIL: parasitics of another layout")
            return 1
        runs += [run] if run else []

    print("top:   " + args.top_netlist + ", " + args.top_spef)
    print("slice: " + args.slice_netlist + ", " + args.slice_spef)
    for run in runs:
        print("sign-off run: " + run)
    print(f"grade: {args.grade} MHz, " + ", ".join(sdc for mode in GRADES[args.grade].values() for sdc in mode))
    if args.period_scale != 1.0:
        print(f"every period scaled by {args.period_scale:g}")

    rows = []
    paths = []
    faults = []
    for mode, sdc in GRADES[args.grade].items():
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            environment = dict(os.environ,
                               FLAT_MODE=mode,
                               FLAT_CORNER=corner,
                               FLAT_SDC=" ".join(sdc),
                               FLAT_PERIOD_SCALE=f"{args.period_scale:g}",
                               FLAT_READOUT_LIB=f"{args.readout_views}/zone_readout_{corner.lower()}.lib",
                               FLAT_TOP_NETLIST=args.top_netlist,
                               FLAT_TOP_SPEF=args.top_spef.format(corner=corner),
                               FLAT_SLICE_NETLIST=args.slice_netlist,
                               FLAT_SLICE_SPEF=args.slice_spef.format(corner=corner),
                               FLAT_OUT=str(out / name))
            summary = out / name / "summary.tsv"
            summary.unlink(missing_ok=True)
            start = time.monotonic()
            code = run_session(args.session, HERE / "flat_timing.tcl", environment, out / f"{name}.log")
            seconds = time.monotonic() - start
            if code != 0 or not summary.is_file():
                faults.append(f"{name}: the session ended with {code} and no figures, see {out / name}.log")
                continue
            figures = read_summary(summary)
            figures["seconds"] = f"{seconds:.0f}"
            rows.append(figures)
            for line in (out / name / "boundary.tsv").read_text().splitlines():
                direction, side, slack, startpoint, endpoint = line.split("\t")
                paths.append([mode, corner, direction.replace("_", " "), side,
                              f"{float(slack):.1f}" if slack else "-",
                              f"{startpoint} -> {endpoint}"])
            for key, label in FIGURES:
                value = figures.get(key, "")
                if value in ("", "nan"):
                    faults.append(f"{name}: no path for {label}")
                elif float(value) < 0:
                    faults.append(f"{name}: {label} {value} ps")

    header = ["mode", "corner"] + [label for _, label in FIGURES] + ["seconds"]
    slacks = format_table([header] + [[row["mode"], row["corner"]] + [row.get(key, "") or "-" for key, _ in FIGURES]
                                      + [row["seconds"]] for row in rows])
    crossings = format_table([["mode", "corner", "direction", "check", "slack", "worst path"]] + paths)
    reports = out / "reports"
    reports.mkdir(exist_ok=True)
    for row in rows:
        folder = out / f"{row['mode']}_{row['corner']}"
        try:
            check, text = class_report(row["mode"], row["corner"], folder)
            (reports / f"flat_{row['mode']}_{check}_classes.txt").write_text(text)
            (reports / f"flat_{row['mode']}_{check}_paths.rpt").write_text((folder / "class_paths.rpt").read_text())
            check, text = pin_report(row["mode"], row["corner"], folder)
            (reports / f"flat_{row['mode']}_{check}_slice_pins.txt").write_text(text)
        except (OSError, KeyError, IndexError, ValueError) as error:
            faults.append(f"{row['mode']}_{row['corner']}: no class or slice pin report ({error})")

    text = "slack in ps\n" + slacks + "\n\nworst paths through the slice pins\n" + crossings
    print(text)
    (out / "summary.txt").write_text(text + "\n")

    for fault in faults:
        print("  " + fault)
    print("FLAT TIMING " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
