#!/usr/bin/env python3
"""Spare wired into copies of a final DEF and netlist"""

import argparse
import re
import sys
from pathlib import Path

ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


def fail(message):
    print(f"spare rewire: FAIL {message}", flush=True)
    sys.exit(1)


def verilog_name(name):
    """A DEF name as the netlist writes it, escaped where it is no plain identifier"""
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def pin_pairs(text, flag):
    pairs = []
    for item in text or []:
        name, _, value = item.partition(flag)
        if not name or not value:
            fail(f"{item} is not of the form A{flag}B")
        pairs.append((name, value))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--spare", required=True, help="spare instance to wire")
    parser.add_argument("--input", action="append", help="PIN=NET, an input moved from its tie net onto NET")
    parser.add_argument("--output", help="PIN=NET, the output on a new net NET")
    parser.add_argument("--load", action="append", help="INSTANCE:PIN, a load moved onto the output's new net")
    parser.add_argument("--def-out", type=Path, required=True)
    parser.add_argument("--netlist-out", type=Path, required=True)
    args = parser.parse_args()
    inputs = pin_pairs(args.input, "=")
    output = pin_pairs([args.output], "=")[0] if args.output else None
    loads = pin_pairs(args.load, ":")
    if loads and not output:
        fail("a load needs an output")

    # Find the net statements of the DEF
    print(f"spare rewire: reading {args.def_file}", flush=True)
    lines = args.def_file.read_text().splitlines(keepends=True)
    heads = {}
    owner = {}
    section = False
    routing = False
    current = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            section, nets_line = True, index
            continue
        if text == "END NETS":
            section, end_line = False, index
            continue
        if not section:
            continue
        if text.startswith("- "):
            current, routing = text.split()[1], False
            heads[current] = index
        elif text.startswith(ROUTING):
            routing = True
        if not routing:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                owner[(instance, pin)] = (current, index)

    # Move one pin from its net onto another
    def move(instance, pin, net):
        if (instance, pin) not in owner:
            fail(f"{instance} {pin} is on no net of {args.def_file}")
        old, index = owner[(instance, pin)]
        token = f" ( {instance} {pin} )"
        if lines[index].count(token) != 1:
            fail(f"{instance} {pin} is not found once on its line of net {old}")
        lines[index] = lines[index].replace(token, "")
        if net is not None:
            head = heads[net]
            name_end = lines[head].index(f"- {net}") + len(f"- {net}")
            lines[head] = lines[head][:name_end] + token + lines[head][name_end:]
        print(f"spare rewire: {instance} {pin} moved from {old} to {net or 'a new net'}", flush=True)

    for pin, net in inputs:
        if net not in heads:
            fail(f"no net {net} in {args.def_file}")
        move(args.spare, pin, net)
    if output:
        pin, net = output
        if net in heads:
            fail(f"net {net} is in {args.def_file} already")
        if (args.spare, pin) in owner:
            fail(f"{args.spare} {pin} is on net {owner[(args.spare, pin)][0]} already")
        for instance, load_pin in loads:
            move(instance, load_pin, None)
        members = "".join(f" ( {instance} {load_pin} )" for instance, load_pin in [(args.spare, pin)] + loads)
        lines.insert(end_line, f"    - {net}{members} + USE SIGNAL ;\n")
        count = int(lines[nets_line].split()[1])
        lines[nets_line] = lines[nets_line].replace(f"NETS {count} ;", f"NETS {count + 1} ;")
    args.def_out.parent.mkdir(parents=True, exist_ok=True)
    args.def_out.write_text("".join(lines))

    # Make the same change in the netlist
    print(f"spare rewire: reading {args.netlist}", flush=True)
    text = args.netlist.read_text()

    def reconnect(text, instance, pin, net):
        match = re.search(rf"^\s*\S+\s+{re.escape(verilog_name(instance))}\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            fail(f"no instance {instance} in {args.netlist}")
        body = match.group(1)
        connection = re.search(rf"\.{pin}\(\s*[^()]*?\s*\)", body)
        if connection:
            body = body[:connection.start()] + f".{pin}({verilog_name(net)})" + body[connection.end():]
        else:
            body = f"{body},\n    .{pin}({verilog_name(net)})"
        return text[:match.start(1)] + body + text[match.end(1):]

    for (instance, pin), net in [((args.spare, pin), net) for pin, net in inputs]:
        text = reconnect(text, instance, pin, net)
    if output:
        pin, net = output
        text = reconnect(text, args.spare, pin, net)
        for instance, load_pin in loads:
            text = reconnect(text, instance, load_pin, net)
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        if not first_wire:
            fail(f"no wire in {args.netlist}")
        text = text[:first_wire.start()] + f"\n wire {verilog_name(net)};" + text[first_wire.start():]
    args.netlist_out.parent.mkdir(parents=True, exist_ok=True)
    args.netlist_out.write_text(text)
    print(f"spare rewire: wrote {args.def_out} and {args.netlist_out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
