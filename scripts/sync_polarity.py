#!/usr/bin/env python3
"""Polarity of a kept synchroniser's output in a netlist"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

# A few words of patterns tell a net from its complement, and keep a whole netlist quick to walk.
eco_cones.PATTERNS = 256
eco_cones.MASK = (1 << eco_cones.PATTERNS) - 1


def stage_output(design, instance, stage):
    """The output pin and net of the named register inside the instance"""
    for name, cell in design.registers.items():
        if name.startswith(f"{instance}.{stage}"):
            pins = design.gates[name][1]
            pin = "Q" if "Q" in pins else "QN"
            return name, cell, pin, pins[pin][0]
    sys.exit(f"sync polarity: no register {stage} inside {instance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="NAME=PATH")
    parser.add_argument("--instance", default="u_reg_ring.u_req_sync")
    parser.add_argument("--stage", default="stable", help="the register that drives q")
    parser.add_argument("--top", default="dsv_guard")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--show", nargs="*", default=["eco1__069838_"], help="gates whose inputs are reported too")
    args = parser.parse_args()
    functions = eco_cones.read_functions(args.lib_dir)

    for item in args.netlists:
        label, path = item.split("=", 1)
        print(f"sync polarity: {label}: reading {path}", flush=True)
        design = eco_cones.flatten(eco_cones.Netlist(path), args.top)

        # Take the stage's output as q, or its complement where the flop has only QN
        flop, cell, pin, net = stage_output(design, args.instance, args.stage)
        seed = design.value(net, functions)
        q_value = seed ^ eco_cones.MASK if pin == "QN" else seed
        print(f"sync polarity: {label}: stage {flop} ({cell}) {pin} on {net}")

        # Follow the gates whose output carries q or its complement
        polarity = {net: "q" if pin == "Q" else "~q"}
        queue = [net]
        while queue:
            current = queue.pop(0)
            for load, _ in design.loads[current]:
                gate_cell, pins = design.gates[load]
                if eco_cones.REGISTER.match(gate_cell):
                    continue
                for out_pin, nets in pins.items():
                    if out_pin not in eco_cones.CELL_OUTPUTS or nets[0] in polarity:
                        continue
                    value = design.value(nets[0], functions)
                    if value in (q_value, q_value ^ eco_cones.MASK):
                        polarity[nets[0]] = "q" if value == q_value else "~q"
                        queue.append(nets[0])

        # Report each net with its driver and its loads
        for found in sorted(polarity, key=lambda name: ("/" in name, name)):
            where = "inside" if "/" in found else "outside"
            _, driver, _ = design.driver[found]
            loads = " ".join(f"{load}.{load_pin}" for load, load_pin in sorted(design.loads[found]))
            print(f"sync polarity: {label}: {where} {found} carries {polarity[found]}, "
                  f"driven by {driver} ({design.gates[driver][0]}), read by {loads or 'nothing'}")
        for gate in args.show:
            if gate not in design.gates:
                continue
            for gate_pin, nets in sorted(design.gates[gate][1].items()):
                if gate_pin in eco_cones.CELL_OUTPUTS:
                    continue
                print(f"sync polarity: {label}: {gate}.{gate_pin} reads {nets[0]}, "
                      f"which carries {polarity.get(nets[0], 'neither')}")


if __name__ == "__main__":
    main()
