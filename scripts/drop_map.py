#!/usr/bin/env python3
"""Draw the static IR drop map of one supply rail from a sign-off voltage table.

Reads the per-node voltage table that sign-off's IR analysis writes for a net
(ir/NET.voltage.csv: one row a grid node, with its x and y position and its
voltage), bins the nodes on a regular raster, and writes a PNG in which each
pixel shows the worst drop of its bin against the rail's nominal voltage. Drop
is VDD - V on the power rail and V - 0 on the ground rail. The image is written
as a binary PPM and turned into PNG by ImageMagick's convert.

Usage: drop_map.py CSV NOMINAL_V OUT.png [--ground] [--width N]

Fails when the table is missing, has no position or voltage column, holds a
row that does not parse, or is empty.
"""
import argparse
import csv
import subprocess
import sys
import tempfile

import numpy as np


def pick(header, names):
    for i, h in enumerate(header):
        if h.strip().lower() in names:
            return i
    return None


def colour(t):
    """Blue (no drop) to green, yellow and red (worst) for t in 0..1."""
    stops = np.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], float)
    t = np.clip(t, 0, 1) * (len(stops) - 1)
    i = np.minimum(t.astype(int), len(stops) - 2)
    f = (t - i)[..., None]
    return (stops[i] * (1 - f) + stops[i + 1] * f).astype(np.uint8)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("csv")
    ap.add_argument("nominal", type=float)
    ap.add_argument("out")
    ap.add_argument("--ground", action="store_true")
    ap.add_argument("--width", type=int, default=600)
    a = ap.parse_args()

    with open(a.csv, newline="") as f:
        rows = list(csv.reader(f))
    if len(rows) < 2:
        sys.exit(f"drop map: {a.csv}: no data rows")
    header = rows[0]
    ix = pick(header, {"x location", "x", "x_um", "x(um)", "xloc"})
    iy = pick(header, {"y location", "y", "y_um", "y(um)", "yloc"})
    iv = pick(header, {"v", "voltage", "volt", "voltage_v", "v(v)"})
    if ix is None or iy is None or iv is None:
        sys.exit(f"drop map: {a.csv}: header {header} lacks x, y or voltage")
    pts = []
    for n, r in enumerate(rows[1:], 2):
        try:
            pts.append((float(r[ix]), float(r[iy]), float(r[iv])))
        except (ValueError, IndexError):
            sys.exit(f"drop map: {a.csv}:{n}: unparsed row {r}")
    p = np.array(pts)
    x, y, v = p[:, 0], p[:, 1], p[:, 2]
    drop = v if a.ground else a.nominal - v
    x0, x1, y0, y1 = x.min(), x.max(), y.min(), y.max()
    w = a.width
    h = max(1, int(round(w * (y1 - y0) / max(x1 - x0, 1e-9))))
    cx = np.minimum(((x - x0) / max(x1 - x0, 1e-9) * w).astype(int), w - 1)
    cy = np.minimum(((y1 - y) / max(y1 - y0, 1e-9) * h).astype(int), h - 1)
    grid = np.full((h, w), np.nan)
    for gx, gy, d in zip(cx, cy, drop):
        if np.isnan(grid[gy, gx]) or d > grid[gy, gx]:
            grid[gy, gx] = d
    worst = float(np.nanmax(grid))
    img = colour(np.nan_to_num(grid, nan=0.0) / worst if worst > 0 else np.zeros_like(grid))
    img[np.isnan(grid)] = (255, 255, 255)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as t:
        t.write(b"P6 %d %d 255\n" % (w, h) + img.tobytes())
        t.flush()
        subprocess.run(["convert", t.name, "-strip", a.out], check=True)
    print(f"drop map: {a.out}: {len(pts)} nodes, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / a.nominal:.2f}% of {a.nominal} V), "
          f"outline {x1 - x0:.1f} x {y1 - y0:.1f} um; blue no drop, red {worst * 1000:.2f} mV")


if __name__ == "__main__":
    main()
