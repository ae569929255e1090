#!/usr/bin/env python3
"""Picture of an ECO's cells and nets over the release's layout and its track usage"""

import argparse
import glob
import re
import struct
import zlib

import numpy

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def cell_sizes():
    sizes = {}
    for path in glob.glob(f"{LEF_DIR}/*.lef"):
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_layout(path):
    """Die, placed cells and each signal net's wire segments of a DEF, in um"""
    die = None
    cells = {}
    wires = {}
    section = None
    statement = ""
    for line in open(path):
        if die is None:
            match = re.match(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                die = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(statement.replace("\n", " "))
            if match:
                name, master, x, y, _ = match.groups()
                cells[name] = (master, int(x) / 1000, int(y) / 1000)
        else:
            name = statement.split()[1]
            segments = []
            for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
                points = []
                for match in POINT.finditer(part.split("RECT")[0]):
                    x, y = match.groups()
                    x = points[-1][0] if x == "*" else int(x) / 1000
                    y = points[-1][1] if y == "*" else int(y) / 1000
                    points.append((x, y))
                segments += list(zip(points, points[1:]))
            wires[name] = segments
        statement = ""
    return die, cells, wires


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="the release's final DEF")
    parser.add_argument("eco", help="the ECO's final DEF")
    parser.add_argument("--usage", required=True, help="the release's track usage per tile (route_usage.py)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = cell_sizes()
    die, release, release_wires = read_layout(args.release)
    _, eco, eco_wires = read_layout(args.eco)
    scale = args.width / die[0]
    height = int(round(die[1] * scale))
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

    def box(x1, y1, x2, y2, colour, blend=1.0):
        left, right = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
        top, bottom = height - max(int(y1 * scale) + 1, int(y2 * scale)), height - int(y1 * scale)
        region = image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)]
        region[:] = (region * (1 - blend) + numpy.array(colour) * blend).astype(numpy.uint8)

    # Shade each tile by the release's track usage, white at none and orange at 0.6 or more
    for line in list(open(args.usage))[1:]:
        fields = line.strip().split(",")
        x, y, usage = float(fields[0]), float(fields[1]), float(fields[-1])
        share = min(usage / 0.6, 1.0)
        box(x, y, x + 5.4, y + 5.4, (255, int(255 - 120 * share), int(255 - 220 * share)))

    # Draw the release's macros and cells, then the ECO's nets and cells
    added = [name for name in eco if name not in release and not eco[name][0].startswith("FILLER")]
    removed = [name for name in release if name not in eco and not release[name][0].startswith("FILLER")]
    for name, (master, x, y) in release.items():
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, cell_height = sizes[master]
        if master.startswith("fake"):
            box(x, y, x + width, y + cell_height, (150, 150, 150))
        elif name in eco:
            box(x, y, x + width, y + cell_height, (120, 120, 120), 0.15)
    eco_nets = [net for net, segments in eco_wires.items()
                if release_wires.get(net) != segments]
    for net in eco_nets:
        for (x1, y1), (x2, y2) in eco_wires[net]:
            box(min(x1, x2), min(y1, y2), max(x1, x2) + 0.05, max(y1, y2) + 0.05, (30, 80, 220), 0.8)
    for name in removed:
        master, x, y = release[name]
        width, cell_height = sizes.get(master, (0.2, 0.27))
        box(x, y, x + width, y + cell_height, (0, 0, 0))
    for name in added:
        master, x, y = eco[name]
        width, cell_height = sizes.get(master, (0.2, 0.27))
        box(x - 0.1, y - 0.1, x + width + 0.1, y + cell_height + 0.1, (220, 0, 0))
    write_png(args.png, image)
    print(f"eco picture: {len(added)} cells added (red), {len(removed)} removed (black), "
          f"{len(eco_nets)} nets with new wires (blue), over the release's track usage (orange)")


if __name__ == "__main__":
    main()
