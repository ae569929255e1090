#!/usr/bin/env python3
"""Derate the delay arcs of a timing model"""

import argparse
import re
import sys
from pathlib import Path

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


def scale_numbers(line, factor):
    def scale(match):
        return ",".join(f"{float(value) * factor:.2f}".rstrip("0").rstrip(".") for value in match.group(1).split(","))
    return re.sub(r'"([-0-9.eE,]+)"', lambda match: f'"{scale(match)}"', line)


def timing_groups(lines):
    """Yield the first and last line of each timing group with the pin that holds it."""
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            yield pin, index, end
            index = end
        index += 1


def derate(lines, late, early):
    """Scale the cell_rise and cell_fall tables of every delay arc in place, and count the arcs by side."""
    counts = {"early": 0, "late": 0}
    pins = {}
    for pin, first, last in timing_groups(lines):
        block = "\n".join(lines[first:last + 1])
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        kind = kind.group(1) if kind else "combinational"
        if kind in TREE_TYPES:
            side = TREE_TYPES[kind]
        elif kind in DELAY_TYPES:
            # The writer puts the early arc of each pair in the group with an sdf_cond.
            side = "early" if "sdf_cond" in block else "late"
            pins.setdefault(pin, set()).add(side)
        else:
            continue
        factor = late if side == "late" else early
        counts[side] += 1
        in_table = False
        for index in range(first, last + 1):
            if re.match(r"\s*cell_(rise|fall)\(", lines[index]):
                in_table = True
            elif in_table and lines[index].strip() == "}":
                in_table = False
            elif in_table:
                lines[index] = scale_numbers(lines[index], factor)
    lonely = sorted(pin for pin, sides in pins.items() if sides != {"early", "late"})
    if lonely:
        sys.exit(f"derate model: FAIL {len(lonely)} pins without both an early and a late arc, such as {lonely[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path, help="model as the timer wrote it")
    parser.add_argument("derated", type=Path)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    arguments = parser.parse_args()

    lines = arguments.model.read_text().splitlines()
    counts = derate(lines, arguments.late, arguments.early)
    if counts["late"] == 0:
        sys.exit(f"derate model: FAIL no delay arcs in {arguments.model}")

    # Say in the file what was scaled
    library = next(index for index, line in enumerate(lines) if line.startswith("library ("))
    lines.insert(library + 1, f"  /* Delay and clock tree arcs derated by {arguments.late} late and {arguments.early}"
                              " early, as the block's sign-off times them; the checks came derated from the timer. */")
    arguments.derated.write_text("\n".join(lines) + "\n")
    print(f"derate model: {counts['late']} late arcs times {arguments.late}, {counts['early']} early arcs times"
          f" {arguments.early}, written to {arguments.derated}")


if __name__ == "__main__":
    main()
