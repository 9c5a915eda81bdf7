#!/usr/bin/env python3
"""Compare two LEF abstracts of one block, pin by pin.

A layout read back from DEF lists its pins in another order, so the abstracts are
compared as their header, each PIN block and the OBS block, whatever their order.
"""
import argparse
import sys


def blocks(path):
    """Header lines, pin blocks by name, and the OBS block of a LEF file."""
    with open(path) as stream:
        lines = [line.rstrip() for line in stream]
    header, pins, obstruction = [], {}, []
    current = None
    name = None
    for line in lines:
        words = line.split()
        if current is None and words[:1] == ["PIN"]:
            name = words[1]
            current = pins.setdefault(name, [])
        elif current is None and words[:1] == ["OBS"]:
            current = obstruction
            name = "OBS"
        if current is None:
            header.append(line)
            continue
        current.append(line)
        if (name != "OBS" and words == ["END", name]) or (name == "OBS" and words == ["END"]):
            current = None
    return header, pins, obstruction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("release")
    args = parser.parse_args()
    base = blocks(args.base)
    release = blocks(args.release)
    faults = []
    if base[0] != release[0]:
        faults.append("the header differs")
    for name in sorted(set(base[1]) | set(release[1])):
        if base[1].get(name) != release[1].get(name):
            faults.append(f"pin {name} differs")
    if base[2] != release[2]:
        faults.append("the obstructions differ")
    if not base[1] or not base[2]:
        faults.append("no pins or no obstructions were read")
    if faults:
        print("ABSTRACT DIFFERS: " + "; ".join(faults[:10]))
        sys.exit(1)
    print(f"ABSTRACT SAME: {len(base[1])} pins and the obstructions equal, in {args.base} and {args.release}")


if __name__ == "__main__":
    main()
