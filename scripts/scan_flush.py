#!/usr/bin/env python3
"""Scan flush of a stitched netlist"""

import argparse
import re
import sys

from layout_files import read_settings

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|([A-Za-z_$][\w$]*)|(\d+)|(.)", re.S)


def fail(message):
    print(f"scan flush: FAIL: {message}")
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif constant or name or number:
            yield constant or name or number
        elif symbol:
            yield symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_range(stream, position):
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def parse_expression(stream, position):
    """Return the expression up to the closing bracket as a token list"""
    depth = 0
    start = position
    while True:
        token = stream[position]
        if token in "({":
            depth += 1
        elif token in ")}":
            if depth == 0:
                return stream[start:position], position
            depth -= 1
        position += 1


def parse_netlist(text):
    stream = list(tokens(text))
    modules = {}
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            position += 1
            span = None
            if stream[position] == "[":
                span, position = parse_range(stream, position)
            while stream[position] != ";":
                if stream[position] != ",":
                    module.ranges[stream[position]] = span
                    if token != "wire":
                        module.ports.append(stream[position])
                position += 1
            position += 1
        elif token == "assign":
            end = stream.index("=", position)
            finish = stream.index(";", end)
            module.assigns.append((stream[position + 1:end], stream[end + 1:finish]))
            position = finish + 1
        else:
            cell = token
            position += 1
            if stream[position] == "#":
                _, position = parse_expression(stream, position + 2)
                position += 1
            name = stream[position]
            position += 2
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    expression, position = parse_expression(stream, position + 3)
                    pins[pin] = expression
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


class Design:
    """Flattened bit-level nets, joined across hierarchy and assigns"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.constants = 0
        self.top = modules[top]
        self.flatten(self.top, "")

    def find(self, node):
        root = node
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def bits(self, module, prefix, expression):
        """Expand an expression into one node per bit, most significant first"""
        nodes = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'", 1)
                for _ in range(int(width or 1)):
                    self.constants += 1
                    nodes.append(f"constant {self.constants}")
                position += 1
                continue
            if position + 1 < len(expression) and expression[position + 1] == "[":
                if expression[position + 3] == ":":
                    msb, lsb = int(expression[position + 2]), int(expression[position + 4])
                    step = -1 if msb >= lsb else 1
                    nodes += [f"{prefix}{token}[{bit}]" for bit in range(msb, lsb + step, step)]
                    position += 6
                else:
                    nodes.append(f"{prefix}{token}[{expression[position + 2]}]")
                    position += 4
                continue
            span = module.ranges.get(token)
            if span:
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                nodes += [f"{prefix}{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                nodes.append(f"{prefix}{token}")
            position += 1
        return nodes

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for first, second in zip(self.bits(module, prefix, left), self.bits(module, prefix, right)):
                self.join(first, second)
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            if child is None:
                nodes = {}
                for pin, expression in pins.items():
                    expanded = self.bits(module, prefix, expression)
                    if len(expanded) == 1:
                        nodes[pin] = expanded[0]
                self.cells.append((cell, prefix + name, nodes))
                continue
            inner = f"{prefix}{name}/"
            for pin, expression in pins.items():
                outer_bits = self.bits(module, prefix, expression)
                inner_bits = self.bits(child, inner, [pin])
                for first, second in zip(outer_bits, inner_bits):
                    self.join(first, second)
            self.flatten(child, inner)


def trace(design, flop_count):
    """Follow each chain from scan_in to scan_out through buffers and inverters"""
    loads = {}
    for cell, name, nodes in design.cells:
        for pin, node in nodes.items():
            loads.setdefault(design.find(node), []).append((cell, name, pin, nodes))
    outputs = {design.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains = []
    seen = set()
    for index in range(CHAINS):
        node = design.find(f"scan_in[{index}]")
        flops = []
        inverters = 0
        buffers = 0
        while True:
            # Walk the buffer tree of one scan link to its single scan load
            ends = []
            stack = [(node, 0, 0)]
            while stack:
                here, buffered, inverted = stack.pop()
                if here in outputs:
                    ends.append(("out", outputs[here], buffered, inverted, None))
                for cell, name, pin, nodes in loads.get(here, []):
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        ends.append(("flop", name, buffered, inverted, nodes))
                    elif pin == "A" and INVERTER.match(cell) and "Y" in nodes:
                        stack.append((design.find(nodes["Y"]), buffered, inverted + 1))
                    elif pin == "A" and BUFFER.match(cell) and "Y" in nodes:
                        stack.append((design.find(nodes["Y"]), buffered + 1, inverted))
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                found = ", ".join(f"{end[0]} {end[1]}" for end in ends) or "nothing"
                fail(f"chain {index} is broken after {where}: the link reaches {found}")
            kind, name, buffered, inverted, nodes = ends[0]
            buffers += buffered
            inverters += inverted
            if kind == "out":
                if name != index:
                    fail(f"chain {index} leaves on scan_out[{name}]")
                break
            if name in seen or len(flops) > flop_count:
                fail(f"chain {index} loops back at {name}")
            seen.add(name)
            flops.append(name)
            if "QN" not in nodes:
                fail(f"scan flop {name} has no QN net")
            node = design.find(nodes["QN"])
        chains.append({"flops": flops, "inverters": inverters, "buffers": buffers})
    return chains, seen


def recorded_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"scan stitch: chain (\d+) holds (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} records {len(lengths)} of {CHAINS} chains")
    return lengths


def prepare(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    print(f"scan flush: reading {arguments.netlist}")
    modules = parse_netlist(text)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    design = Design(modules, arguments.top)

    # Spare flops stay off the chains; the spare check holds them.
    prefix = read_settings(arguments.settings).get("spare_prefix")
    if not prefix:
        fail(f"{arguments.settings} sets no spare_prefix")
    spares = {name for cell, name, _ in design.cells if SCAN_FLOP.match(cell) and name.startswith(prefix)}
    scan_flops = {name for cell, name, _ in design.cells if SCAN_FLOP.match(cell)} - spares
    print(f"scan flush: {len(design.cells)} cells, {len(scan_flops)} scan flops, {len(spares)} spare flops left out")

    # Check the traced chains against the stitching record
    lengths = recorded_lengths(arguments.stitch_log)
    chains, chained = trace(design, len(scan_flops))
    if chained != scan_flops:
        fail(f"{len(scan_flops - chained)} scan flops are on no chain")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        print(f"scan flush: chain {index} traced through {length} flops, "
              f"{chain['buffers']} buffers, {chain['inverters']} inverters")
        if length != lengths[index]:
            fail(f"chain {index} holds {length} flops, but stitching recorded {lengths[index]}")

    # Write the chain table for the testbench
    # Every scan flop drives its successor from QN, so a chain inverts once per flop, and once more for each
    # inverter that later steps put on a link.
    with open(arguments.table, "w") as table:
        table.write("// Scan chains, generated by scripts/scan_flush.py\n")
        table.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(lengths[index]) for index in range(CHAINS))}}};\n")
        table.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(str((lengths[index] + chains[index]['inverters']) % 2) for index in range(CHAINS))}}};\n")

    # Map every threshold flavour onto the RVT cells, the only ones the kit models
    with open(arguments.simulated, "w") as simulated:
        simulated.write(THRESHOLD.sub(r"\1_R", text))
    print(f"scan flush: wrote {arguments.table} and {arguments.simulated}")


def check(arguments):
    try:
        with open(arguments.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")
    results = {}
    for line in lines:
        match = re.match(r"scan flush: chain (\d+): (\d+) bits compared, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    for line in lines:
        if "(mismatch)" in line or "FAIL" in line:
            print(line)
    if sorted(results) != list(range(CHAINS)):
        fail(f"the simulation reported {len(results)} of {CHAINS} chains (see {arguments.log})")
    if "scan flush: shift done" not in lines:
        fail(f"the simulation did not finish (see {arguments.log})")
    # Every chain sees the whole pattern, which is longer than any chain
    longest = max(compared for compared, _ in results.values())
    bad = [index for index, (compared, mismatches) in results.items() if mismatches or compared != longest]
    if bad:
        fail(f"chains {', '.join(map(str, bad))} shifted wrong")
    print(f"scan flush: pass, {CHAINS} chains, {sum(compared for compared, _ in results.values())} bits compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare", help="trace the chains and write the chain table")
    preparing.add_argument("--netlist", required=True)
    preparing.add_argument("--stitch-log", required=True)
    preparing.add_argument("--top", default="dsv_guard")
    preparing.add_argument("--settings", default="flow/settings.tcl")
    preparing.add_argument("--table", required=True)
    preparing.add_argument("--simulated", required=True)
    checking = commands.add_parser("check", help="read the simulation log")
    checking.add_argument("--log", required=True)
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else check(arguments)


if __name__ == "__main__":
    main()
