#!/usr/bin/env python3
"""Rebuild ECO 1's read path fault in a netlist of the guard"""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "q"}
STATEMENT = re.compile(r"\n\s*(\\?\S+)\s+(\\?\S+)\s+\((.*?)\);", re.S)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*\{?\s*([^(){}\s]+)\s*\}?\s*\)")


def say(text):
    print(f"read fault: {text}", flush=True)


def is_register(cell):
    """Registers, latches, clock gates, macros and kept modules end a cone"""
    return cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC")) or not KIT_CELL.search(cell)


def plain(name):
    return re.sub(r"\W", "_", name.lstrip("\\"))


def connect(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a synthesized or final netlist")
    parser.add_argument("faulted", help="the copy to write")
    parser.add_argument("--gate", required=True, help="the gate that starts an access from the synchronised request")
    parser.add_argument("--pin", default="C", help="its input that reads the request")
    parser.add_argument("--registers", default="\\u_reg_ring.resp_", help="name prefix of the response registers")
    parser.add_argument("--sync", default="\\u_reg_ring.u_req_sync", help="the request synchroniser")
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = re.search(r"^module dsv_guard\s*\(", text, re.M)
    if found is None:
        sys.exit(f"read fault: no module dsv_guard in {args.netlist}")
    start = found.start()
    end = text.index("endmodule", start)
    top = text[start:end]

    # Read the top module's cells
    cells = {}
    for match in STATEMENT.finditer(top):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name] = (cell, dict(CONNECTION.findall(body)), match.start(), match.end())
    loads = collections.defaultdict(list)
    for name, (cell, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    say(f"{len(cells)} cells in the top module of {args.netlist}")

    # Find the request and its complement
    if args.sync not in cells:
        sys.exit(f"read fault: no instance {args.sync}")
    request = cells[args.sync][1]["q"]
    inverted = [cells[name][1]["Y"] for name, _ in loads[request] if cells[name][0].startswith("INV")]
    if not inverted:
        sys.exit(f"read fault: no inverter reads {request}")
    say(f"the request is {request} and its complement {inverted[0]}")
    if args.gate not in cells:
        sys.exit(f"read fault: no gate {args.gate}")
    if cells[args.gate][1].get(args.pin) != request:
        sys.exit(f"read fault: {args.gate}.{args.pin} does not read {request}")

    # Find where each gate's output ends, at the pins of registers
    sinks = {}

    def ends(name):
        if name not in sinks:
            sinks[name] = set()
            found = set()
            for pin, net in cells[name][1].items():
                if pin in OUTPUTS:
                    for load, load_pin in loads[net]:
                        if is_register(cells[load][0]):
                            found.add((load, load_pin))
                        else:
                            found |= ends(load)
            sinks[name] = found
        return sinks[name]

    registers = {name for name in cells if name.startswith(args.registers)}
    if not registers:
        sys.exit(f"read fault: no registers named {args.registers}*")

    def response_only(name):
        if is_register(cells[name][0]):
            return False
        return all(load in registers and pin == "D" for load, pin in ends(name))

    def reaches_response(name):
        return any(load in registers for load, _ in ends(name))

    # Copy the gates between the access start and the response registers that other logic reads too
    # The access start and the load enable also drive the core's handshake, so the fault goes into copies of them, as
    # ECO 1's patch copied its cone, and the handshake keeps the true request.
    copies = {}
    pending = [args.gate]
    while pending:
        name = pending.pop()
        if name in copies or not reaches_response(name) or response_only(name):
            continue
        copies[name] = "fault_" + plain(name)
        for pin, net in cells[name][1].items():
            if pin in OUTPUTS:
                pending += [load for load, _ in loads[net] if not is_register(cells[load][0])]
    if not copies:
        sys.exit(f"read fault: {args.gate} reaches no response register")
    renamed = {}
    for name in copies:
        for pin, net in cells[name][1].items():
            if pin in OUTPUTS:
                renamed[net] = "fault_" + plain(net)

    # Move the response registers' pins onto the copies
    moved = {}
    for net, copy_net in renamed.items():
        for load, pin in loads[net]:
            if load in registers and pin == "D" or load not in copies and response_only(load):
                moved.setdefault(load, {})[pin] = copy_net
    say(f"{len(copies)} gates copied, {sum(len(pins) for pins in moved.values())} pins of "
        f"{len(moved)} gates moved to them, {len(registers)} response registers")

    # Write the copy with the copied gate reading the complement
    edits = []
    for load, pins in moved.items():
        _, _, first, last = cells[load]
        statement = top[first:last]
        for pin, net in pins.items():
            statement = re.sub(r"(\." + pin + r"\(\s*\{?\s*)[^(){}\s]+", lambda m: m.group(1) + net, statement)
        edits.append((first, last, statement))
    added = []
    for name, copy in copies.items():
        cell, pins, _, _ = cells[name]
        wired = {pin: renamed.get(net, net) for pin, net in pins.items()}
        if name == args.gate:
            wired[args.pin] = inverted[0]
        connections = ", ".join(f".{pin}({connect(net)})" for pin, net in wired.items())
        added.append(f" {cell} {copy} ({connections});\n")
    for first, last, statement in sorted(edits, reverse=True):
        top = top[:first] + statement + top[last:]
    wires = "".join(f" wire {net};\n" for net in renamed.values())
    declared = top.index(";") + 2
    top = top[:declared] + wires + top[declared:] + "".join(added)
    with open(args.faulted, "w") as out:
        out.write(text[:start] + top + text[end:])
    say(f"{args.gate}.{args.pin} reads {inverted[0]} in its copy in {args.faulted}")


if __name__ == "__main__":
    main()
