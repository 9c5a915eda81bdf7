#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"module {top} not found")
    end = text.find("endmodule", found.end())
    if end < 0:
        sys.exit(f"module {top} has no end")

    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    port_list = ",\n    ".join(name for name in names if name not in ports)

    # The net stays, since a scan flop drives it and functional logic may read it.
    body = text[found.end():end]
    for port in ports:
        declaration = re.compile(r"\boutput\b(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")

    head = text[:found.start(1)] + port_list + text[found.end(1):found.end()]
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port, once for each")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
