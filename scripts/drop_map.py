#!/usr/bin/env python3
"""Static IR drop map of one rail"""

import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

FONT = "DejaVu-Sans"
TEXT_SIZE = 12
TITLE_SIZE = 15
MARGIN_LEFT = 64
MARGIN_TOP = 58
MARGIN_BOTTOM = 52
BAR_GAP = 22
BAR_WIDTH = 22
BAR_LABELS = 150
TICK = 5


def pick(header, names):
    for i, h in enumerate(header):
        if h.strip().lower() in names:
            return i
    return None


def colour(t):
    """Blue (no drop) to green, yellow and red (full scale) for t in 0..1"""
    stops = np.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], float)
    t = np.clip(t, 0, 1) * (len(stops) - 1)
    i = np.minimum(t.astype(int), len(stops) - 2)
    f = (t - i)[..., None]
    return (stops[i] * (1 - f) + stops[i + 1] * f).astype(np.uint8)


def ticks(low, high, count):
    """Round values between low and high, about count of them, 1, 2 or 5 times a power of ten apart"""
    raw = (high - low) / count
    power = 10 ** math.floor(math.log10(raw))
    step = next(factor * power for factor in (1, 2, 5, 10) if factor * power >= raw)
    first = math.ceil(low / step - 1e-9) * step
    return [first + i * step for i in range(int((high - first) / step + 1e-9) + 1)], step


def decimals(step):
    return max(0, -math.floor(math.log10(step) + 1e-9))


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"drop map: {path}: no such table")
    with open(path, newline="") as f:
        rows = list(csv.reader(f))
    if len(rows) < 2:
        sys.exit(f"drop map: {path}: no data rows")
    header = rows[0]
    ix = pick(header, {"x location", "x", "x_um", "x(um)", "xloc"})
    iy = pick(header, {"y location", "y", "y_um", "y(um)", "yloc"})
    iv = pick(header, {"v", "voltage", "volt", "voltage_v", "v(v)"})
    if ix is None or iy is None or iv is None:
        sys.exit(f"drop map: {path}: header {header} lacks x, y or voltage")
    points = []
    for n, r in enumerate(rows[1:], 2):
        try:
            points.append((float(r[ix]), float(r[iy]), float(r[iv])))
        except (ValueError, IndexError):
            sys.exit(f"drop map: {path}:{n}: unparsed row {r}")
    return np.array(points)


def ring(img, cx, cy, radius, rgb):
    h, w = img.shape[:2]
    yy, xx = np.mgrid[0:h, 0:w]
    img[np.abs(np.hypot(xx - cx, yy - cy) - radius) < 0.9] = rgb


class Text:
    """Labels for convert, placed by their anchor: left, centre or right edge, and top"""

    def __init__(self, width):
        self.width = width
        self.args = []

    def add(self, x, top, text, anchor="left", size=TEXT_SIZE, under=None):
        gravity = {"left": "NorthWest", "centre": "North", "right": "NorthEast"}[anchor]
        dx = {"left": x, "centre": x - self.width / 2, "right": self.width - x}[anchor]
        self.args += ["-gravity", gravity, "-pointsize", str(size)]
        self.args += ["-undercolor", under or "none"]
        # Percent signs are escapes to annotate, so they are doubled.
        self.args += ["-annotate", f"{round(dx):+d}{round(top):+d}", text.replace("%", "%%")]


def main():
    ap = argparse.ArgumentParser(description="Draw a rail's static IR drop from a sign-off voltage table "
                                 "(ir/NET.voltage.csv) as a PNG with a colour scale, axes in um and the peak marked. "
                                 "Fails on a missing or empty table, a table without position or voltage columns, "
                                 "and a row that does not parse.")
    ap.add_argument("csv", help="voltage table, one row a grid node with its x and y in um and its voltage")
    ap.add_argument("nominal", type=float, help="rail voltage (V); drop is given in %% of it")
    ap.add_argument("out", help="PNG to write")
    ap.add_argument("--title", required=True, help="title line, such as the run name and commit")
    ap.add_argument("--ground", action="store_true", help="ground rail: drop is V - 0, not nominal - V")
    ap.add_argument("--width", type=int, default=600, help="map width in pixels")
    ap.add_argument("--full-scale-mv", type=float,
                    help="drop at the top of the colour scale (default: the peak), to compare maps")
    a = ap.parse_args()

    # read the nodes and their drop
    p = read_table(a.csv)
    x, y, v = p[:, 0], p[:, 1], p[:, 2]
    drop = v if a.ground else a.nominal - v
    x0, x1, y0, y1 = x.min(), x.max(), y.min(), y.max()
    x1 = max(x1, x0 + 1)
    y1 = max(y1, y0 + 1)
    peak_node = int(np.argmax(drop))
    peak = float(drop[peak_node])
    full_scale = a.full_scale_mv / 1000 if a.full_scale_mv else peak
    if full_scale <= 0:
        full_scale = 1e-3
    print(f"drop map: {a.csv}: {len(p)} nodes, outline {x1 - x0:.1f} x {y1 - y0:.1f} um")

    # bin the worst drop of each pixel
    w = a.width
    h = max(1, int(round(w * (y1 - y0) / (x1 - x0))))
    cx = np.minimum(((x - x0) / (x1 - x0) * w).astype(int), w - 1)
    cy = np.minimum(((y1 - y) / (y1 - y0) * h).astype(int), h - 1)
    grid = np.full((h, w), -np.inf)
    np.maximum.at(grid, (cy, cx), drop)

    # fill single empty pixel rows between rails from the row above or below
    # The rails lie 0.54 um apart, so at about 0.4 um a pixel some rows get no node.
    empty = np.isinf(grid)
    neighbour = np.full_like(grid, -np.inf)
    neighbour[1:-1] = np.maximum(grid[:-2], grid[2:])
    grid[empty] = neighbour[empty]
    empty = np.isinf(grid)

    # draw the map, the colour bar and the frame
    canvas_w = MARGIN_LEFT + w + BAR_GAP + BAR_WIDTH + BAR_LABELS
    canvas_h = MARGIN_TOP + h + MARGIN_BOTTOM
    img = np.full((canvas_h, canvas_w, 3), 255, np.uint8)
    tile = colour(np.where(empty, 0.0, grid) / full_scale)
    tile[empty] = (255, 255, 255)
    img[MARGIN_TOP:MARGIN_TOP + h, MARGIN_LEFT:MARGIN_LEFT + w] = tile
    bar_x = MARGIN_LEFT + w + BAR_GAP
    bar = colour(np.linspace(1, 0, h))[:, None, :]
    img[MARGIN_TOP:MARGIN_TOP + h, bar_x:bar_x + BAR_WIDTH] = bar
    for left, right in ((MARGIN_LEFT, MARGIN_LEFT + w), (bar_x, bar_x + BAR_WIDTH)):
        img[MARGIN_TOP - 1, left - 1:right + 1] = 0
        img[MARGIN_TOP + h, left - 1:right + 1] = 0
        img[MARGIN_TOP - 1:MARGIN_TOP + h + 1, left - 1] = 0
        img[MARGIN_TOP - 1:MARGIN_TOP + h + 1, right] = 0
    labels = Text(canvas_w)
    labels.add(canvas_w / 2, 10, a.title, "centre", TITLE_SIZE)

    # x and y axes in um
    values, step = ticks(x0, x1, 6)
    for t in values:
        px = MARGIN_LEFT + int(round((t - x0) / (x1 - x0) * w))
        img[MARGIN_TOP + h + 1:MARGIN_TOP + h + 1 + TICK, px] = 0
        labels.add(px, MARGIN_TOP + h + TICK + 2, f"{t:.{decimals(step)}f}", "centre")
    labels.add(MARGIN_LEFT + w / 2, MARGIN_TOP + h + TICK + 20, "x (um)", "centre")
    values, step = ticks(y0, y1, 5)
    for t in values:
        py = MARGIN_TOP + int(round((y1 - t) / (y1 - y0) * h))
        img[py, MARGIN_LEFT - 1 - TICK:MARGIN_LEFT - 1] = 0
        labels.add(MARGIN_LEFT - TICK - 4, py - TEXT_SIZE * 0.6, f"{t:.{decimals(step)}f}", "right")
    labels.add(MARGIN_LEFT - TICK - 4, MARGIN_TOP - TEXT_SIZE - 6, "y (um)", "right")

    # colour scale in mV and in percent of the rail
    values, step = ticks(0, full_scale * 1000, 6)
    percent_decimals = decimals(step / 10 / a.nominal) + 1
    for t in values:
        py = MARGIN_TOP + int(round((1 - t / (full_scale * 1000)) * (h - 1)))
        img[py, bar_x + BAR_WIDTH + 1:bar_x + BAR_WIDTH + 1 + TICK] = 0
        percent = 100 * t / 1000 / a.nominal
        labels.add(bar_x + BAR_WIDTH + TICK + 4, py - TEXT_SIZE * 0.6,
                   f"{t:.{max(1, decimals(step))}f} mV  {percent:.{percent_decimals}f}%")
    labels.add(bar_x - 4, MARGIN_TOP - TEXT_SIZE - 6, f"drop, mV and % of {a.nominal:g} V")

    # mark the peak with its value and position
    px = MARGIN_LEFT + cx[peak_node]
    py = MARGIN_TOP + cy[peak_node]
    ring(img, px, py, 7.5, (255, 255, 255))
    ring(img, px, py, 6, (0, 0, 0))
    note = (f"peak {peak * 1000:.2f} mV ({100 * peak / a.nominal:.2f}%) "
            f"at ({x[peak_node]:.1f}, {y[peak_node]:.1f}) um")
    width = len(note) * TEXT_SIZE * 0.6
    left = px + 11 if px + 11 + width < MARGIN_LEFT + w else px - 11 - width
    top = py - TEXT_SIZE - 10 if py - TEXT_SIZE - 10 > MARGIN_TOP else py + 10
    labels.add(left, top, note, under="#ffffffd0")

    # write the picture
    with tempfile.NamedTemporaryFile(suffix=".ppm") as t:
        t.write(b"P6 %d %d 255\n" % (canvas_w, canvas_h) + img.tobytes())
        t.flush()
        subprocess.run(["convert", t.name, "-font", FONT, "-fill", "black"] + labels.args + ["-strip", a.out],
                       check=True)
    clipped = ", clipped at the top of the scale" if peak > full_scale else ""
    print(f"drop map: {a.out}: peak {peak * 1000:.2f} mV ({100 * peak / a.nominal:.2f}% of {a.nominal:g} V) "
          f"at ({x[peak_node]:.3f}, {y[peak_node]:.3f}) um; scale 0 to {full_scale * 1000:.2f} mV{clipped}")


if __name__ == "__main__":
    main()
