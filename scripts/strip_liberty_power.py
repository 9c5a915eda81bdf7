#!/usr/bin/env python3
"""Copies a Liberty file without its power groups, for a macro whose power sign-off takes from its limits."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("leakage_power", "internal_power", "leakage_current", "dynamic_current")
ATTRIBUTES = ("cell_leakage_power",)


def strip(text):
    pieces = []
    position = 0
    opening = re.compile(r"[ \t]*\b(%s)\s*\([^)]*\)\s*\{" % "|".join(GROUPS))
    while True:
        match = opening.search(text, position)
        if not match:
            pieces.append(text[position:])
            break
        pieces.append(text[position:match.start()])
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        else:
            raise ValueError("unbalanced braces in %s group" % match[1])
        position = end + 1
        if text[position:position + 1] == "\n":
            position += 1
    result = "".join(pieces)
    return re.sub(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(ATTRIBUTES), "", result, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    text = args.source.read_text()
    try:
        stripped = strip(text)
    except ValueError as error:
        sys.exit("%s: %s" % (args.source, error))
    args.target.write_text(stripped)
    print("%s: %d lines of power removed" % (args.target, text.count("\n") - stripped.count("\n")))


if __name__ == "__main__":
    main()
