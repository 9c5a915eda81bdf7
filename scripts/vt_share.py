#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of placed DEFs or netlists, against a limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE)


def netlist_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", text, re.MULTILINE)


def count(path, blocks):
    text = Path(path).read_text()
    masters = def_masters(text) if path.lower().endswith(".def") else netlist_masters(text)
    flavours = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and not PHYSICAL_ONLY.match(match.group(1)):
            flavours[FLAVOURS[match.group(2)]] += 1
        elif master in blocks:
            flavours += blocks[master]
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", metavar="DEF_OR_NETLIST",
                        help="placed DEF (.def) or structural Verilog; several files are added up")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share allowed, in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="count the cells of FILE once for every instance of the block MASTER")
    args = parser.parse_args()

    blocks = {}
    for block in args.block:
        master, _, path = block.partition("=")
        try:
            blocks[master] = count(path, {})
        except (OSError, ValueError) as error:
            print(f"VT SHARE FAIL: {path}: {error}")
            return 1

    total = Counter()
    print(f"{'file':<48} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for path in args.files:
        try:
            flavours = count(path, blocks)
        except (OSError, ValueError) as error:
            print(f"VT SHARE FAIL: {path}: {error}")
            return 1
        total += flavours
        cells = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
        print(f"{path:<48} {cells:>8} {flavours['LVT']:>8} {flavours['RVT']:>8} {flavours['SLVT']:>8} {share:>7.2f}")

    cells = sum(total.values())
    if cells == 0:
        print("VT SHARE FAIL: no standard cells found")
        return 1
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {total['SLVT']} of {cells} standard cells, {share:.2f}% "
          f"against a limit of {args.limit:g}% (taps, fill and decap left out)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
