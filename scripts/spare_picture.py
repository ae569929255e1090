#!/usr/bin/env python3
"""Picture of the spare clusters over the final layout"""

import argparse
import sys
from pathlib import Path

import numpy

from eco_picture import write_png
from layout_files import KIT_LEFS, Faults, read_def, read_lef, read_settings
from spare_check import NOT_LOGIC, read_plan, spare_names

NORMAL = (230, 120, 0)
DENSE = (200, 0, 0)
SPARE = (20, 60, 220)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--plan", type=Path, default=Path("flow/spare_cells.csv"))
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the layout
    masters = read_lef(KIT_LEFS)
    spare_name, _ = spare_names(read_settings(args.settings)["spare_prefix"])
    faults = Faults()
    normal = sum(row["normal"] for row in read_plan(args.plan, faults).values())
    print(f"spare picture: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file, faults)
    faults.close()
    if faults.items:
        for fault in faults.items:
            print(f"spare picture: FAIL {fault}")
        return 1
    units = layout["units"]
    die_width, die_height = (layout["die"][2] - layout["die"][0]) / units, (layout["die"][3] - layout["die"][1]) / units
    scale = args.width / die_width
    height = int(round(die_height * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def box(x1, y1, x2, y2, colour):
        left, right = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
        top, bottom = height - max(int(y1 * scale) + 1, int(y2 * scale)), height - int(y1 * scale)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    def outline(x1, y1, x2, y2, colour, thickness):
        line = thickness / scale
        box(x1 - line, y1 - line, x2 + line, y1, colour)
        box(x1 - line, y2, x2 + line, y2 + line, colour)
        box(x1 - line, y1, x1, y2, colour)
        box(x2, y1, x2 + line, y2, colour)

    # Draw macros and logic cells, and gather each cluster's extent
    clusters = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if component["x"] is None or NOT_LOGIC.match(master) or master not in masters:
            continue
        width, cell_height = masters[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        x, y = component["x"] / units, component["y"] / units
        match = spare_name.fullmatch(name)
        if match:
            extent = clusters.setdefault(int(match.group(1)), [x, y, x + width, y + cell_height, 0])
            extent[:4] = min(extent[0], x), min(extent[1], y), max(extent[2], x + width), max(extent[3], y + cell_height)
            extent[4] += match.group(2) != "tie"
            box(x, y, x + width, y + cell_height, SPARE)
        elif master.startswith("fake"):
            box(x, y, x + width, y + cell_height, (150, 150, 150))
        else:
            box(x, y, x + width, y + cell_height, (215, 215, 215))

    # Frame each cluster, the dense ones in red
    # The frame stands 1.5 um off the cells, so that a cluster of a few um still shows at this scale.
    for extent in clusters.values():
        x1, y1, x2, y2, count = extent
        colour = DENSE if count > normal else NORMAL
        outline(x1 - 1.5, y1 - 1.5, x2 + 1.5, y2 + 1.5, colour, 2)
    args.png.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.png, image)
    dense = sum(extent[4] > normal for extent in clusters.values())
    print(f"spare picture: {len(clusters)} clusters framed, {dense} dense (red), {len(clusters) - dense} normal "
          f"(orange), spare and tie cells in blue; {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
