#!/usr/bin/env python3
"""Violating endpoints of a flat timing run, by path class: count, worst slack and total."""

import argparse
import re
import sys
from pathlib import Path

# slice register name prefixes by pipeline edge
STAGES = [
    ("s0_", "slice e3, input register S0"),
    ("s1_", "slice e4, fresh sums"),
    ("h1_", "slice e5, history register H1"),
    ("h2_", "slice e6, shifted history H2"),
    ("merge_", "slice e7, merged bins"),
    ("select_", "slice e8, occlusion and selection"),
    ("peak_", "slice e9, peak first half"),
    ("write_", "slice e10, write word and record"),
    ("rec_", "slice e10, write word and record"),
]
ORDER = [
    "crossings", "readout macro pins", "ports", "clock gate enables", "SRAM read", "SRAM write",
    *dict.fromkeys(label for _, label in STAGES), "slice, other", "spine (T1, T2, top to slice)",
    "record spine (slice to top)", "inside the top, other",
]
SLICE = re.compile(r"^g_slice\[\d+\]\.u_slice/")


def register_name(pin):
    return SLICE.sub("", pin).rsplit("/", 1)[0]


def is_sram(pin):
    return re.search(r"_sram\d+\.u_macro(/|$)", pin) is not None


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    start_clock, end_clock = row.get("start_clock", "-"), row.get("end_clock", "-")
    if "-" not in (start_clock, end_clock) and start_clock != end_clock:
        return "crossings"
    if row["class"] == "readout_macro":
        return "readout macro pins"
    if row["class"] == "ports":
        return "ports"
    if end.endswith("/ENA") or end.endswith("/SE"):
        return "clock gate enables"
    if is_sram(start):
        return "SRAM read"
    if is_sram(end):
        return "SRAM write"
    if row["class"] == "inside_slice":
        name = register_name(end)
        for prefix, label in STAGES:
            if name.startswith(prefix):
                return label
        return "slice, other"
    if row["class"] in ("top_to_slice",) or "capture" in end or "spine" in end and "record" not in end:
        return "spine (T1, T2, top to slice)"
    if row["class"] == "slice_to_top" or "u_record_spine" in end:
        return "record spine (slice to top)"
    return "inside the top, other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoints.tsv of one mode and corner of a flat timing run")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="count endpoints with slack below this figure, in ps")
    args = parser.parse_args()

    lines = Path(args.endpoints).read_text().splitlines()
    if len(lines) < 2:
        print(f"TIMING CLASSES FAIL: no endpoints in {args.endpoints}")
        return 1
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    classes = {}
    for row in rows:
        slack = float(row["slack"])
        label = path_class(row)
        entry = classes.setdefault(label, {"count": 0, "wns": None, "tns": 0.0, "worst": "", "endpoints": 0})
        entry["endpoints"] += 1
        if entry["wns"] is None or slack < entry["wns"]:
            entry["wns"] = slack
            entry["worst"] = f'{row["startpoint"]} -> {row["endpoint"]}'
        if slack < args.margin:
            entry["count"] += 1
            entry["tns"] += min(slack, 0.0)

    table = [["class", "endpoints", f"below {args.margin:g}", "WNS", "TNS", "worst path"]]
    for label in ORDER:
        if label not in classes:
            continue
        entry = classes[label]
        table.append([label, str(entry["endpoints"]), str(entry["count"]), f'{entry["wns"]:.1f}',
                      f'{entry["tns"]:.1f}', entry["worst"]])
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]) - 1)]
    for line in table:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))) + "  " + line[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
