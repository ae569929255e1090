#!/usr/bin/env python3
"""Picture of an ECO's cells and nets over the release's layout and its track usage"""

import argparse
import re
import struct
import zlib

import numpy

from layout_files import LEF_DIR, read_lef

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def cell_sizes():
    masters = read_lef(sorted(LEF_DIR.glob("*.lef")))
    return {name: master["size"] for name, master in masters.items()}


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
    parser.add_argument("--usage", help="the release's track usage per tile (route_usage.py), shaded under the cells")
    parser.add_argument("--used", help="list of the spare cells that the ECO uses (CSV with an instance column)")
    parser.add_argument("--mark", nargs="*", default=[], help="release cells framed in orange, such as those rewired")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="region in um drawn enlarged beside the whole die, framed in the whole view")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = cell_sizes()
    die, release, release_wires = read_layout(args.release)
    _, eco, eco_wires = read_layout(args.eco)
    added = [name for name in eco if name not in release and not eco[name][0].startswith("FILLER")]
    removed = [name for name in release if name not in eco and not release[name][0].startswith("FILLER")]
    eco_nets = [net for net, segments in eco_wires.items() if release_wires.get(net) != segments]
    new_segments = {net: [segment for segment in eco_wires[net] if segment not in set(release_wires.get(net, []))]
                    for net in eco_nets}
    for name in args.mark:
        if name not in eco:
            raise SystemExit(f"eco picture: marked cell {name} is not in {args.eco}")
    used = []
    if args.used:
        for line in list(open(args.used))[1:]:
            name = line.strip().split(",")[0]
            if name not in eco:
                raise SystemExit(f"eco picture: used spare {name} is not in {args.eco}")
            used.append(name)
    usage = []
    if args.usage:
        for line in list(open(args.usage))[1:]:
            fields = line.strip().split(",")
            usage.append((float(fields[0]), float(fields[1]), float(fields[-1])))

    def render(x0, y0, x1, y1, width, frame=None):
        scale = width / (x1 - x0)
        height = int(round((y1 - y0) * scale))
        image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
        line = max(1.0 / scale, 0.05)

        def box(bx1, by1, bx2, by2, colour, blend=1.0):
            left = int((bx1 - x0) * scale)
            right = max(left + 1, int((bx2 - x0) * scale))
            bottom = height - int((by1 - y0) * scale)
            top = height - max(int((by1 - y0) * scale) + 1, int((by2 - y0) * scale))
            region = image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)]
            region[:] = (region * (1 - blend) + numpy.array(colour) * blend).astype(numpy.uint8)

        # Shade each tile by the release's track usage, white at none and orange at 0.6 or more
        for x, y, level in usage:
            share = min(level / 0.6, 1.0)
            box(x, y, x + 5.4, y + 5.4, (255, int(255 - 120 * share), int(255 - 220 * share)))

        # Draw the release's macros and cells, then the ECO's new wires and its cells
        for name, (master, x, y) in release.items():
            if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            if master.startswith("fake"):
                box(x, y, x + cell_width, y + cell_height, (150, 150, 150))
            elif name in eco:
                box(x, y, x + cell_width, y + cell_height, (120, 120, 120), 0.15)
        for net, segments in new_segments.items():
            for (ax, ay), (bx, by) in segments:
                box(min(ax, bx), min(ay, by), max(ax, bx) + line, max(ay, by) + line, (30, 80, 220), 0.9)
        for names, colour in ((removed, (0, 0, 0)), (added, (220, 0, 0)), (used, (220, 0, 0)),
                              (args.mark, (240, 140, 0))):
            for name in names:
                master, x, y = (release.get(name) or eco[name])
                cell_width, cell_height = sizes.get(master, (0.2, 0.27))
                pad = 2 * line
                box(x - pad, y - pad, x + cell_width + pad, y + cell_height + pad, colour)
                if name in used:
                    box(x, y, x + cell_width, y + cell_height, (255, 200, 200))
        if frame:
            fx1, fy1, fx2, fy2 = frame
            for edge in ((fx1, fy1, fx2, fy1 + 2 * line), (fx1, fy2 - 2 * line, fx2, fy2),
                         (fx1, fy1, fx1 + 2 * line, fy2), (fx2 - 2 * line, fy1, fx2, fy2)):
                box(*edge, (220, 0, 0))
        return image

    whole = render(0, 0, die[0], die[1], args.width, args.window)
    if args.window:
        x1, y1, x2, y2 = args.window
        zoom = render(x1, y1, x2, y2, int(round(whole.shape[0] * (x2 - x1) / (y2 - y1))))
        if zoom.shape[0] != whole.shape[0]:
            zoom = zoom[:whole.shape[0]] if zoom.shape[0] > whole.shape[0] else numpy.vstack(
                [zoom, numpy.full((whole.shape[0] - zoom.shape[0], zoom.shape[1], 3), 255, dtype=numpy.uint8)])
        gap = numpy.full((whole.shape[0], 12, 3), 255, dtype=numpy.uint8)
        whole = numpy.hstack([whole, gap, zoom])
    write_png(args.png, whole)
    wire_count = sum(len(segments) for segments in new_segments.values())
    print(f"eco picture: {len(added)} cells added, {len(removed)} removed, {len(used)} spares used (red), "
          f"{wire_count} new wire segments on {len(eco_nets)} nets (blue), {len(args.mark)} cells marked (orange)"
          + (f", window {args.window} enlarged on the right" if args.window else ""))


if __name__ == "__main__":
    main()
