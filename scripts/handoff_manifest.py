#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file's size, sha1 and use, with the commit and run."""

import argparse
import hashlib
import re
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# first match wins
USES = [
    ("*.odb", "routed database (6_final.odb), read back by the layout tool only"),
    ("*.def", "routed layout as DEF, for OpenROAD and other tools"),
    ("*.gds", "layout for the chip's GDS merge"),
    ("zone_readout.lef", "black-box LEF abstract of the readout macro"),
    ("*.lef", "LEF abstract for placement and routing"),
    ("*_ss_budget.lib", "budget view at SS: each functional port arc equals its 1.2 GHz budget, for closing the top"),
    ("*_ff_budget.lib", "budget view at FF: each functional port arc equals its 1.2 GHz budget, for closing the top"),
    ("*_ss.lib", "Liberty model at the slow corner (SS)"),
    ("*_tt.lib", "Liberty model at the typical corner (TT)"),
    ("*_ff.lib", "Liberty model at the fast corner (FF)"),
    ("zone_readout.v", "Verilog stub of the readout macro, ports only"),
    ("*.v", "routed netlist, scan chains stitched"),
    ("*.spef", "parasitics extracted from the routed layout"),
    ("hacc_slice_shift.sdc", "constraints of the scan shift mode, both speed grades"),
    ("*_shift_1200.sdc", "constraints of the scan shift mode, 1.2 GHz grade"),
    ("*_shift.sdc", "constraints of the scan shift mode, 1.125 GHz grade"),
    ("*_1200.sdc", "constraints of the functional mode, 1.2 GHz grade"),
    ("*.sdc", "constraints of the functional mode, 1.125 GHz grade"),
    ("release_note.rst", "release note: what changed in this release, and its views"),
    ("*_budgets.txt", "slice port budgets of both grades against the slice's sign-off clock and the flat timing"),
    ("*_budgets.rst", "the same budgets as an RST table"),
    ("flat_summary.txt", "flat timing of both levels, slack by mode and corner"),
    ("flat_*_classes.txt", "flat timing by path class, worst slack, endpoints and worst paths"),
    ("flat_*_paths.rpt", "flat timing, full reports of the worst paths of each class"),
    ("flat_*_slice_pins.txt", "flat arrival and required times at the slice pins, worst copy"),
    ("ir_summary.txt", "static IR drop of both levels and at the readout macro's pins"),
    ("*_ir_*.png", "map of the top's static IR drop"),
]


def use_of(path):
    """The file's use by its name, and its speed grade by a grade folder (reports/1200MHz)."""
    use = next((use for pattern, use in USES if fnmatchcase(path.name, pattern)), "")
    grade = re.fullmatch(r"(\d+)MHz", path.parent.name)
    if use and grade:
        use += f", {int(grade.group(1)) / 1000:g} GHz grade"
    return use


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", default="unrecorded")
    args = parser.parse_args()

    folder = Path(args.folder)
    manifest = folder / "MANIFEST.txt"
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
    if not files:
        print(f"HANDOFF MANIFEST FAIL: nothing in {folder}")
        return 1
    unknown = [str(path.relative_to(folder)) for path in files if not use_of(path)]

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "clean tree" if not changed else f"dirty tree, {len(changed.splitlines())} tracked files changed"
    rows = [(str(path.relative_to(folder)), str(path.stat().st_size), sha1(path), use_of(path)) for path in files]
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = ["HACC hand-off", f"commit {commit} ({state})", f"run {args.run}", "",
             "  ".join(title.ljust(width) for title, width in zip(("file", "bytes", "sha1"), widths)) + "  use"]
    lines += ["  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2], row[3]]) for row in rows]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {len(rows)} files, commit {commit[:12]} ({state}), run {args.run}")
    if unknown:
        print("HANDOFF MANIFEST FAIL: no use known for " + ", ".join(unknown))
        return 1
    print("HANDOFF MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
