#!/usr/bin/env python3
"""Budget view of the slice for the top's implementation: the slice's own Liberty with every
functional port arc moved to the slice's SDC budget."""

# The top is synthesized, placed, clocked and repaired against this view, so that the top's
# side of every slice port path meets the slice's budget whatever room the slice itself leaves.
# Sign-off and flat timing read the real views. Each arc is shifted by one amount, so that its
# value at the reference clock slew, data slew and load equals the budget, and its slew and load
# dependence stays that of the slice:
#   output, slow view:     clock to output  = L + T - setup uncertainty - output budget
#   output, fast view:     clock to output  = L - minimum output budget + hold uncertainty
#   input, setup:          setup constraint = T - setup uncertainty - L - input budget
#   input, hold:           hold constraint  = L + minimum input budget - hold uncertainty
# L is the mean clock arrival at the slice's registers behind its clock pin, which the session that
# wrote the view puts beside it, and T the period. The scan ports keep their real arcs, because their budgets
# belong to shift mode, which the top's flow does not time.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slice_budgets import group_of, read_sdc  # noqa: E402

REFERENCE_SLEW = 20.0
REFERENCE_LOAD = 10.0
TABLE = re.compile(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{")


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+);", body))
        indices = {key: numbers(value) for key, value in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = [(variables[key], indices[key]) for key in sorted(variables)]
    return templates


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])
    return values[-1]


def reference_value(template, rows):
    points = [REFERENCE_LOAD if "capacitance" in variable else REFERENCE_SLEW for variable, _ in template]
    if len(template) == 1:
        return interpolate(template[0][1], rows[0], points[0])
    column = [interpolate(template[1][1], row, points[1]) for row in rows]
    return interpolate(template[0][1], column, points[0])


def format_rows(rows, indent):
    lines = [",".join(f"{value:.2f}" for value in row) for row in rows]
    body = "\",\\\n".join(f"{indent}\"{line}" for line in lines)
    return f"{indent}values({body[len(indent):]}\");"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the slice's Liberty view of one corner")
    parser.add_argument("--insertion", required=True, help="the mean clock arrival at the slice's registers, in ps, "
                        "written beside the view")
    parser.add_argument("--sdc", required=True, help="the slice's functional SDC")
    parser.add_argument("--role", choices=["slow", "fast"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    try:
        arrival = float(Path(args.insertion).read_text())
    except (OSError, ValueError) as error:
        print(f"BUDGET VIEW FAIL: no mean clock arrival in {args.insertion} ({error})")
        return 1
    sdc = read_sdc(args.sdc)
    period, setup_margin, hold_margin = sdc["period"], sdc["setup_uncertainty"], sdc["hold_uncertainty"]
    templates = read_templates(text)

    def target(pin, kind):
        direction = "output" if kind == "rising_edge" else "input"
        key = group_of(pin, direction, sdc["groups"])
        if key is None or all(name.startswith("scan_") for name in key[1].split()):
            return None
        budget = sdc["groups"][key]
        if kind == "rising_edge" and args.role == "slow":
            return arrival + period - setup_margin - budget["max"]
        if kind == "rising_edge":
            return arrival - budget["min"] + hold_margin
        if kind == "setup_rising":
            return period - setup_margin - arrival - budget["max"]
        if kind == "hold_rising":
            return arrival + budget["min"] - hold_margin
        return None

    output, pin, kind = [], None, None
    lines = text.splitlines()
    shifted, pins = 0, set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
            kind = match.group(1)
        elif "timing()" in line:
            kind = None
        match = TABLE.match(line)
        goal = target(pin, kind) if match and pin else None
        if goal is None:
            output.append(line)
            index += 1
            continue
        output.append(line)
        index += 1
        block = []
        while lines[index].strip() != "}":
            block.append(lines[index])
            index += 1
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', " ".join(block))]
        offset = goal - reference_value(templates[match.group(2)], rows)
        output.append(format_rows([[value + offset for value in row] for row in rows], " "))
        shifted += 1
        pins.add(pin)

    output.insert(1, f"/* Budget view generated by scripts/budget_views.py from {Path(args.lib).name}: "
                     f"{shifted} arcs of {len(pins)} ports moved to the budgets of {Path(args.sdc).name}, "
                     f"mean clock arrival {arrival:.1f} ps */")
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"budget view {args.out}: {shifted} arcs of {len(pins)} ports, mean clock arrival {arrival:.1f} ps")
    if not shifted:
        print("BUDGET VIEW FAIL: no arc matched a budget")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
