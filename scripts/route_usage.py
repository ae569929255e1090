#!/usr/bin/env python3
"""Track usage of a routed layout, per tile and layer"""

import argparse
import re
from collections import defaultdict

# Routing direction and track pitch in nm of the signal layers
LAYERS = {"M2": ("x", 54), "M3": ("y", 36), "M4": ("x", 48), "M5": ("y", 48), "M6": ("x", 64), "M7": ("y", 64)}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def segments(path):
    """Each routed wire segment of the signal and special nets, as (special, layer, x1, y1, x2, y2, width)"""
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("NETS"):
                section = "signal"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            for part in re.split(r"\+\s*ROUTED|\+\s*FIXED|\bNEW\b", statement)[1:]:
                words = part.split()
                if not words or words[0] not in LAYERS:
                    continue
                layer = words[0]
                width = int(words[1]) if section == "special" and words[1].isdigit() else 0
                points = []
                for match in POINT.finditer(part.split("RECT")[0]):
                    x, y = match.groups()
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    yield section == "special", layer, x1, y1, x2, y2, width
            statement = ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed layout")
    parser.add_argument("--tile", type=float, default=5.4, help="tile size in um")
    parser.add_argument("--csv", required=True, help="usage per tile and layer")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="print the tiles of this window in um")
    args = parser.parse_args()

    tile = int(round(args.tile * 1000))
    used = defaultdict(float)
    blocked = defaultdict(float)
    die = None
    with open(args.def_file) as layout:
        for line in layout:
            match = re.match(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                die = int(match.group(1)), int(match.group(2))
                break
    if die is None:
        raise SystemExit("route usage: no die area in the layout")

    # Add each segment's length to the tiles that it crosses
    # A special net's strap along a layer's direction takes the tracks that its width covers.
    count = 0
    for special, layer, x1, y1, x2, y2, width in segments(args.def_file):
        direction, pitch = LAYERS[layer]
        if (direction == "x" and y1 != y2) or (direction == "y" and x1 != x2):
            continue
        low, high = sorted((x1, x2) if direction == "x" else (y1, y2))
        across = y1 if direction == "x" else x1
        position = low
        while position < high:
            end = min(high, (position // tile + 1) * tile)
            key = (position // tile, across // tile) if direction == "x" else (across // tile, position // tile)
            if special:
                blocked[key + (layer,)] += (end - position) * (width / pitch + 1)
            else:
                used[key + (layer,)] += end - position
            position = end
        count += 1
    print(f"route usage: {count} wire segments read", flush=True)

    # Divide by the tracks of each tile
    columns = -(-die[0] // tile)
    rows = -(-die[1] // tile)
    with open(args.csv, "w") as out:
        out.write("x_um,y_um," + ",".join(LAYERS) + ",lower\n")
        window = []
        for row in range(rows):
            for column in range(columns):
                width = min(tile, die[0] - column * tile)
                height = min(tile, die[1] - row * tile)
                ratios = []
                for layer, (direction, pitch) in LAYERS.items():
                    tracks = (height if direction == "x" else width) / pitch
                    length = width if direction == "x" else height
                    capacity = max(tracks * length - blocked[(column, row, layer)], 1.0)
                    ratios.append(used[(column, row, layer)] / capacity)
                lower = sum(ratios[:4]) / 4
                x_um = column * tile / 1000
                y_um = row * tile / 1000
                out.write(f"{x_um:.2f},{y_um:.2f}," + ",".join(f"{ratio:.3f}" for ratio in ratios)
                          + f",{lower:.3f}\n")
                if args.window and args.window[0] <= x_um + tile / 1000 and x_um <= args.window[2] \
                        and args.window[1] <= y_um + tile / 1000 and y_um <= args.window[3]:
                    window.append((x_um, y_um, ratios, lower))
    if args.window:
        print("route usage: tile (um)  " + " ".join(f"{layer:>5}" for layer in LAYERS) + "  M2-M5")
        for x_um, y_um, ratios, lower in window:
            print(f"route usage: {x_um:6.1f} {y_um:6.1f}  " + " ".join(f"{ratio:5.2f}" for ratio in ratios)
                  + f"  {lower:5.2f}")


if __name__ == "__main__":
    main()
