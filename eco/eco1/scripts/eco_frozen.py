#!/usr/bin/env python3
"""Cells that an ECO added, resized, moved or removed"""

import argparse
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(?:\+\s*SOURCE\s+\S+\s*)?"
                       r"(?:\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    """Each placed cell's master and place, fillers and taps left out"""
    cells = {}
    inside = False
    pending = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if match is None:
                continue
            name, master, status, x, y, orient = match.groups()
            if PHYSICAL.match(master):
                continue
            cells[name] = (master, (x, y, orient) if status else None)
    return cells


def net_wiring(path):
    """Each signal net's pins and routing, as text"""
    nets = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                nets[name] = {"pins": [], "wires": []}
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if name is None:
                continue
            key = "wires" if nets[name]["wires"] or "ROUTED" in line else "pins"
            nets[name][key].append(line.strip())
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the release's final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"eco frozen: {len(names)} cells {kind}")
        for name in names:
            print(f"eco frozen: {kind} {name}")

    # Count the nets whose wires changed, and among them those whose pins stayed as they were
    start_nets = net_wiring(args.start)
    final_nets = net_wiring(args.final)
    rerouted = [name for name in final_nets if name in start_nets and final_nets[name] != start_nets[name]]
    detours = [name for name in rerouted if final_nets[name]["pins"] == start_nets[name]["pins"]]
    new_nets = [name for name in final_nets if name not in start_nets]
    print(f"eco frozen: {len(rerouted)} nets of the release rerouted, {len(detours)} of them with their pins unchanged")
    print(f"eco frozen: {len(new_nets)} nets added")
    for name in detours:
        print(f"eco frozen: detour {name}")


if __name__ == "__main__":
    main()
