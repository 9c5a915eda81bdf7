#!/usr/bin/env python3
"""Put the ECO's routed nets into the patched layout's DEF.

The router's scratch DEF holds every other net as a special net, so only the NETS
entries of the changed nets are taken from it. Each replaces the unrouted entry of
the same net in the patched DEF. A branch's wires are added to the wires of its tap,
which the patched DEF keeps. Everything else in that DEF stays byte for byte.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Map net name to (first, last) line index of its entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if re.match(r"NETS \d+ ;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- ") and start is None:
            start = index
            name = stripped.split()[1].replace("\\", "")
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit("no NETS section")
    return entries


SEGMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*;?\s*$")
VIA = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) (VIA(\d)(\d)\w*)\s*;?\s*$")


def segment(line):
    """Layer and end points of a plain two-point wire, or None."""
    match = SEGMENT.match(line)
    if not match:
        return None
    indent, keyword, layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return layer, (x1, y1), (x2, y2)


def branch_points(lines):
    """Points where a branch's wires and vias end, by layer."""
    points = set()
    for line in lines:
        wire = segment(line)
        if wire:
            layer, start, end = wire
            points.add((layer, start))
            points.add((layer, end))
            continue
        match = VIA.match(line)
        if match:
            layer, x, y, name, bottom, top = match.groups()
            points.add((f"M{bottom}", (int(x), int(y))))
            points.add((f"M{top}", (int(x), int(y))))
    return points


def inside(point, start, end):
    """True if point lies on the segment and is not one of its ends."""
    (x, y), (x1, y1), (x2, y2) = point, start, end
    if point in (start, end):
        return False
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def trimmed(line, old_wires):
    """A branch wire less the stretches where it runs along an old wire of the same layer,
    as the lines that remain."""
    wire = segment(line)
    if not wire:
        return [line]
    layer, start, end = wire
    axis = 0 if start[1] == end[1] else 1
    low, high = sorted((start[axis], end[axis]))
    pieces = [(low, high)]
    for old_layer, old_start, old_end in old_wires:
        if old_layer != layer or old_start[1 - axis] != start[1 - axis] or old_end[1 - axis] != start[1 - axis]:
            continue
        old_low, old_high = sorted((old_start[axis], old_end[axis]))
        pieces = [piece for low_end, high_end in pieces
                  for piece in ((low_end, min(high_end, old_low)), (max(low_end, old_high), high_end))
                  if piece[1] > piece[0]]
        pieces = [piece for piece in pieces if piece[1] > piece[0]]
    if pieces == [(low, high)]:
        return [line]
    match = SEGMENT.match(line)
    indent = match.group(1)
    out = []
    for low_end, high_end in pieces:
        if axis == 0:
            out.append(f"{indent}NEW {layer} ( {low_end} {start[1]} ) ( {high_end} * )\n")
        else:
            out.append(f"{indent}NEW {layer} ( {start[0]} {low_end} ) ( * {high_end} )\n")
    return out


def join(tap_lines, branch_lines):
    """The tap's wires split where the branch meets them, and the branch's wires that
    run along them dropped, so that every joint is an end of a wire."""
    old_wires = [wire for wire in map(segment, tap_lines) if wire]
    kept_branch = [piece for line in branch_lines for piece in trimmed(line, old_wires)]
    if kept_branch and not kept_branch[0].lstrip().startswith("NEW"):
        kept_branch[0] = kept_branch[0].replace("+ ROUTED", "NEW", 1)
    points = branch_points(kept_branch)
    out = []
    for line in tap_lines:
        wire = segment(line)
        if not wire:
            out.append(line)
            continue
        layer, start, end = wire
        cuts = sorted({point for point_layer, point in points if point_layer == layer and inside(point, start, end)})
        if not cuts:
            out.append(line)
            continue
        match = SEGMENT.match(line)
        indent, keyword = match.group(1), match.group(2)
        stops = sorted([start, end] + cuts)
        for index, (first, second) in enumerate(zip(stops, stops[1:])):
            word = keyword if index == 0 else "NEW"
            if first[0] == second[0]:
                text = f"{indent}{word} {layer} ( {first[0]} {first[1]} ) ( * {second[1]} )"
            else:
                text = f"{indent}{word} {layer} ( {first[0]} {first[1]} ) ( {second[0]} * )"
            out.append(text + "\n")
    return out, kept_branch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    with open(args.patched) as stream:
        patched = stream.readlines()
    with open(args.routed) as stream:
        routed = stream.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    with open(args.branches) as stream:
        branches = [line.split() for line in stream if line.strip()]

    replacements = {}
    for branch, tap in branches:
        tap = tap.replace("\\", "")
        if branch not in routed_entries or tap not in patched_entries:
            sys.exit(f"ECO SPLICE FAIL: branch {branch} or its tap {tap} is missing")
        first, last = routed_entries[branch]
        wires = []
        for line in routed[first:last + 1]:
            if wires or "+ ROUTED" in line:
                wires.append(line.replace("+ ROUTED", "NEW", 1))
        if not wires:
            sys.exit(f"ECO SPLICE FAIL: branch {branch} has no wires in the routed DEF")
        wires[-1] = wires[-1].rstrip().rstrip(";").rstrip() + "\n"
        tap_first, tap_last = patched_entries[tap]
        entry = patched[tap_first:tap_last + 1]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"ECO SPLICE FAIL: tap {tap} has no wires in the patched DEF")
        entry[-1] = entry[-1].rstrip().rstrip(";").rstrip() + "\n"
        entry, wires = join(entry, wires)
        entry = entry[:-1] + [entry[-1]] + wires[:-1] + [wires[-1].rstrip("\n") + " ;\n"]
        replacements[tap_first] = (tap_last, entry)

    for name in changed:
        name = name.replace("\\", "")
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"ECO SPLICE FAIL: net {name} is missing from the patched or the routed DEF")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"ECO SPLICE FAIL: net {name} has no wires in the routed DEF")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"ECO splice: {len(changed)} nets and {len(branches)} branches routed into {args.out}")


if __name__ == "__main__":
    main()
