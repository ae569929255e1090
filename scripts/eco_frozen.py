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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the release's final DEF")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("--toml", required=True, help="the frozen placement's exceptions, for sign-off")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][0] == final[name][0] and start[name][1] != final[name][1])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"eco frozen: {len(names)} cells {kind}")
        for name in names:
            print(f"eco frozen: {kind} {name}")

    # Write the exceptions
    # Sign-off counts a removed cell as moved, so the swept gates are listed with the resized and moved ones.
    with open(args.toml, "w") as output:
        output.write(f"# Written by scripts/eco_frozen.py from {args.start} and {args.final}\n")
        output.write("[frozen]\nexcept = [\n")
        for name in removed + resized + moved:
            output.write(f'    "{name.replace(chr(92), chr(92) * 2)}",\n')
        output.write("]\n")


if __name__ == "__main__":
    main()
