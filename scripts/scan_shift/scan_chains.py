#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and prepare its shift simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(BUF|HB)")
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(SL|L)\b")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None
        self.port_map = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        if self.port_map is None:
            self.port_map = {bit: port for port in self.ports for bit in self.bits(port)}
        return self.port_map


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} (token {self.position})")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.update(zip(target, source))
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names


class Design:
    def __init__(self, modules, directions, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.directions = directions
        self.top = top
        self.memo = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            port = re.sub(r"\[\d+\]$", "", pin)
            return self.modules[cell].direction.get(port)
        if cell not in self.directions:
            raise NetlistError(f"no LEF view of cell {cell}")
        return self.directions[cell].get(pin)

    def index(self, module):
        if module.drivers is not None:
            return
        module.drivers = {}
        for number, (cell, _, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                direction = self.pin_direction(cell, pin)
                if direction != "output":
                    continue
                for position, bit in enumerate(bits):
                    inner = self.modules[cell].bits(pin)[position] if cell in self.modules else pin
                    module.drivers.setdefault(bit, []).append((number, pin, inner))

    def driver(self, path, module, net):
        """What drives net inside module: ('port', bit), ('assign', bit), ('cell', number, pin, inner)."""
        self.index(module)
        if net in module.assigns:
            return ("assign", module.assigns[net])
        port = module.port_bits().get(net)
        if port and module.direction.get(port) == "input":
            return ("port", net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            where = ".".join(path + [net]) if path else net
            raise NetlistError(f"net {where} has {len(drivers)} drivers")
        return ("cell",) + drivers[0]

    def trace_back(self, net, stop, flops_too, stack=(), path=()):
        """Walk from a net back to a top input port through buffers, inverters and, if flops_too,
        scan flops (SI to QN). The net lies in the top, or below it along stack and path.
        Returns (port bit, flops from the output end, inverters, buffers)."""
        stack = list(stack)
        path = list(path)
        module = self.modules[stack[-1][0].instances[stack[-1][1]][0]] if stack else self.modules[self.top]
        start = (tuple(path), net)
        if not flops_too and start in self.memo:
            return self.memo[start]
        flops = []
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            key = (tuple(path), net)
            if key in seen:
                raise NetlistError(f"loop at {'.'.join(path + [net])}")
            seen.add(key)
            if net.startswith("1'b"):
                raise NetlistError(f"tied to a constant ({net})")

            kind = self.driver(path, module, net)
            if kind[0] == "assign":
                net = kind[1]
                continue
            if kind[0] == "port":
                if not stack:
                    if not stop(net):
                        raise NetlistError(f"reaches input port {net}")
                    result = (net, flops, inverters, buffers)
                    if not flops_too:
                        self.memo[start] = result
                    return result
                parent, instance = stack.pop()
                connections = parent.instances[instance][2]
                port = re.sub(r"\[\d+\]$", "", net)
                position = module.bits(port).index(net)
                net = connections[port][position]
                module = parent
                path = path[:-1]
                continue

            _, number, pin, inner = kind
            cell, name, connections = module.instances[number]
            if cell in self.modules:
                stack.append((module, number))
                module = self.modules[cell]
                path = path + [name.lstrip("\\")]
                net = inner
                continue
            full_name = ".".join(path + [name.lstrip("\\")])
            if flops_too and SCAN_FLOP.match(cell) and pin in ("QN", "Q"):
                flops.append((full_name, tuple(stack), tuple(path), module, number, pin))
                net = connections["SI"][0]
            elif INVERTER.match(cell):
                inverters += 1
                net = connections["A"][0]
            elif BUFFER.match(cell):
                buffers += 1
                net = connections["A"][0]
            else:
                raise NetlistError(f"driven by {cell} {full_name} pin {pin}")

    def scan_flops(self):
        result = []

        def walk(module, path):
            for cell, name, _ in module.instances:
                if cell in self.modules:
                    walk(self.modules[cell], path + [name.lstrip("\\")])
                elif SCAN_FLOP.match(cell):
                    result.append(".".join(path + [name.lstrip("\\")]))

        walk(self.modules[self.top], [])
        return result

    def enable_source(self, stack, path, module, number):
        """Trace a flop's SE pin back to a top port."""
        net = module.instances[number][2]["SE"][0]
        return self.trace_back(net, lambda port: True, False, stack, path)


def chain_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_wrapper(path, level, top, clocks, chains):
    lines = [
        f"// Shift-mode harness of {level}: clocks from shift_clk, test_mode high, other inputs 0",
        "module scan_shift_dut (",
        "  input  logic shift_clk,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {level} u_level (",
    ]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in clocks:
            source = "shift_clk"
        elif port in ("scan_en", "scan_in", "scan_out"):
            source = port
        elif port == "test_mode":
            source = "1'b1"
        elif direction == "output":
            source = ""
        else:
            source = "'0"
        connections.append(f"    .{port}({source})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_table(path, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    invert = ", ".join(str(chain["parity"]) for chain in chains)
    longest = max([chain["length"] for chain in chains] + [1])
    Path(path).write_text(
        "// Chain table written by scripts/scan_shift/scan_chains.py. A length of -1 marks a chain that did not trace.\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{invert}}};\n"
        f"localparam int LONGEST = {longest};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="structural Verilog; repeat for blocks placed inside the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF giving the pin directions of cells")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model file; every cell of the netlist must be defined in one")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port driven by the shift clock (default: clk and hclk where present)")
    parser.add_argument("--out", required=True, help="folder for the chain table, harness and netlist copy")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    try:
        modules = {}
        texts = []
        for netlist in args.netlist:
            text = Path(netlist).read_text()
            texts.append(text)
            modules.update(Parser(tokenize(text, netlist)).modules())
        design = Design(modules, read_lef_directions(args.lef), args.level)
    except (NetlistError, OSError) as error:
        print(f"SCAN TRACE ERROR: {error}")
        return 2

    top = modules[args.level]
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        print(f"SCAN TRACE ERROR: {args.level} has no scan_in or scan_out port")
        return 2
    clocks = args.clock or [port for port in ("clk", "hclk") if port in top.ports]

    # simulation copy: every Vt maps onto the kit's one set of models
    netlist_copy = "".join(VT_SUFFIX.sub(r"\1R", text) for text in texts)
    (out / "netlist.v").write_text(netlist_copy)
    if args.model:
        known = defined_modules(args.model) | set(modules)
        cells = {VT_SUFFIX.sub(r"\1R", cell) for module in modules.values() for cell, _, _ in module.instances}
        missing = sorted(cells - known)
        if missing:
            problems.append(f"no simulation model for {', '.join(missing[:8])}")

    # chains, from each scan output back to a scan input
    chains = []
    on_chain = {}
    for bit in top.bits("scan_out"):
        index = chain_index(bit)
        chain = {"index": index, "scan_out": bit, "length": -1, "inverters": 0, "buffers": 0, "parity": 0}
        try:
            port, flops, inverters, buffers = design.trace_back(bit, lambda port: port.startswith("scan_in"), True)
            if port != f"scan_in[{index}]" and port != "scan_in":
                raise NetlistError(f"comes from {port}, not scan_in[{index}]")
            if not flops:
                raise NetlistError("holds no scan flop")
            flop_inversions = sum(flop[5] == "QN" for flop in flops)
            chain.update(scan_in=port, length=len(flops), inverters=inverters, buffers=buffers,
                         parity=(flop_inversions + inverters) % 2, first=flops[-1][0], last=flops[0][0])
            for name, stack, path, module, number, _ in flops:
                if name in on_chain:
                    problems.append(f"{name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
                try:
                    source, _, se_inverters, _ = design.enable_source(stack, path, module, number)
                    if source != "scan_en" or se_inverters % 2:
                        problems.append(f"{name}: SE comes from {'inverted ' if se_inverters % 2 else ''}{source}")
                except NetlistError as error:
                    problems.append(f"{name}: SE {error}")
        except NetlistError as error:
            chain["error"] = str(error)
            problems.append(f"chain {index}: {error}")
        chains.append(chain)
    chains.sort(key=lambda chain: chain["index"])

    flops = design.scan_flops()
    unchained = [name for name in flops if name not in on_chain]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(unchained[:4])}")

    write_table(out / "scan_shift_chains.svh", chains)
    write_wrapper(out / "scan_shift_dut.sv", args.level, top, clocks, len(chains))
    (out / "chains.json").write_text(json.dumps(
        {"level": args.level, "netlists": args.netlist, "scan_flops": len(flops), "chains": chains,
         "unchained": unchained, "problems": problems}, indent=2) + "\n")

    print(f"{args.level}: {len(flops)} scan flops, {len(chains)} chains")
    print(f"{'chain':>5} {'length':>7} {'inverters':>9} {'buffers':>7} {'output':>8}  first flop")
    for chain in chains:
        polarity = "inverted" if chain["parity"] else "true"
        print(f"{chain['index']:>5} {chain['length']:>7} {chain['inverters']:>9} {chain['buffers']:>7} "
              f"{polarity:>8}  {chain.get('first', '-')}")
    for problem in problems:
        print(f"SCAN TRACE FAIL: {problem}")
    if problems:
        return 1
    print("SCAN TRACE PASS: every scan flop is on exactly one chain, every SE comes from scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
