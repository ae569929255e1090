#!/usr/bin/env python3
"""Static drop hot spots by region, with the cells at each peak"""

import argparse
import csv
import sys
from collections import Counter
from pathlib import Path

from layout_files import LEF_DIR, MACRO_LEFS, Faults, read_def, read_lef, read_settings

NOMINAL = 0.7
CORNER_SIZE = 30.0
PEAK_RADIUS = 3.0


def fail(message):
    print(f"hot spots: FAIL {message}", flush=True)
    sys.exit(1)


def read_drops(path, ground):
    """Drop in mV of every supply pin of the table, with its instance and place"""
    if not path.exists():
        fail(f"{path}: no such table")
    drops = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows, [])]
        try:
            columns = [header.index(name) for name in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            fail(f"{path}: header {header} lacks instance, x, y or voltage")
        for number, row in enumerate(rows, start=2):
            try:
                instance, x, y, volts = (row[i] for i in columns)
                instance = instance.replace("\\", "")
                volts = float(volts)
                drops.append((1000 * (volts if ground else NOMINAL - volts), float(x), float(y), instance))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed row {row}")
    if not drops:
        fail(f"{path}: no data rows")
    return drops


def read_layout(def_file, settings_file):
    """Die, instance masters, bank and secret table corners and sizes, and the settings that the regions need"""
    faults = Faults()
    layout = read_def(def_file, faults)
    faults.close()
    if faults.items:
        fail("; ".join(faults.items[:5]))
    units = layout["units"]
    sizes = {name: master["size"] for name, master in read_lef([LEF_DIR / name for name in MACRO_LEFS]).items()}
    settings = read_settings(settings_file)
    masters = {name: component["master"] for name, component in layout["components"].items()}
    banks = sorted((component["x"] / units, component["y"] / units) for component in layout["components"].values()
                   if component["master"] == "fakeram_256x128")
    tables = [(component["x"] / units, component["y"] / units) for component in layout["components"].values()
              if component["master"] == "fakeram7_64x256"]
    if len(banks) != 8 or len(tables) != 1:
        fail(f"{def_file}: {len(banks)} banks and {len(tables)} secret tables found, 8 and 1 expected")
    return {"die": [value / units for value in layout["die"]], "masters": masters, "banks": banks,
            "bank_size": sizes["fakeram_256x128"], "table": tables[0], "table_size": sizes["fakeram7_64x256"],
            "core_margin": float(settings["core_margin"]),
            "hash_region": [float(value) for value in settings["hash_region"].strip("{}").split()]}


def regions(layout):
    """Named boxes: the hash ring, the secret table's north-east corner, each bank pair's channel and the four core
    corners"""
    die, banks, table = layout["die"], layout["banks"], layout["table"]
    bank_size, table_size, hash_region = layout["bank_size"], layout["table_size"], layout["hash_region"]
    left, bottom = layout["core_margin"], layout["core_margin"]
    right, top = die[2] - left, die[3] - bottom
    width, height = right - left, top - bottom
    table_right, table_top = table[0] + table_size[0], table[1] + table_size[1]
    boxes = [("hash ring", (left + hash_region[0] * width, bottom + hash_region[1] * height,
                            left + hash_region[2] * width, bottom + hash_region[3] * height)),
             ("secret table corner", (table_right - 20.0, table_top, table_right + 4.0, table_top + 10.0))]
    for pair in range(len(banks) // 2):
        west = banks[2 * pair][0] + bank_size[0]
        east = banks[2 * pair + 1][0]
        boxes.append((f"bank channel {pair}", (west, top - bank_size[1], east, top)))
    for name, x, y in (("south-west", left, bottom), ("south-east", right - CORNER_SIZE, bottom),
                       ("north-west", left, top - CORNER_SIZE), ("north-east", right - CORNER_SIZE, top - CORNER_SIZE)):
        boxes.append((f"{name} corner", (x, y, x + CORNER_SIZE, y + CORNER_SIZE)))
    return boxes


def describe(cells, masters):
    """The kinds of cells at a peak, most common first, ties in the order of the cells given"""
    kinds = Counter()
    for instance in cells:
        master = masters.get(instance, "?")
        if instance.startswith("FILLER") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if "clkbuf" in instance or "clknet" in instance:
            kind = "clock buffer"
        elif master.startswith(("FA", "HA", "MAJ", "XOR", "XNOR")):
            kind = "adder"
        elif master.startswith(("SDFH", "DFF")):
            kind = "flop"
        else:
            kind = master.split("_")[0]
        unit = instance.split("/")[0].split(".")[0] if instance.startswith("u_") else "unnamed"
        kinds[f"{kind} ({unit})"] += 1
    return ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(4)) or "fill and taps only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", type=Path, help="sign-off IR folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    args = parser.parse_args()

    print(f"hot spots: reading {args.def_file}", flush=True)
    layout = read_layout(args.def_file, args.settings)
    masters = layout["masters"]
    boxes = regions(layout)
    for rail, ground in (("VDD", False), ("VSS", True)):
        table = args.ir_dir / f"{rail}.voltage.csv"
        print(f"hot spots: reading {table}", flush=True)
        drops = read_drops(table, ground)
        worst = max(drops)
        print(f"hot spots: {rail} worst {worst[0]:.2f} mV ({worst[0] / NOMINAL / 10:.2f}%) at "
              f"({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[3]} ({masters.get(worst[3], '?')})")
        for name, (x0, y0, x1, y1) in boxes:
            inside = [drop for drop in drops if x0 <= drop[1] <= x1 and y0 <= drop[2] <= y1]
            if not inside:
                fail(f"{rail}: no supply pin in the {name}")
            peak = max(inside)
            near = {drop[3] for drop in inside
                    if abs(drop[1] - peak[1]) <= PEAK_RADIUS and abs(drop[2] - peak[2]) <= PEAK_RADIUS}
            print(f"hot spots: {rail} {name}: peak {peak[0]:.2f} mV ({peak[0] / NOMINAL / 10:.2f}%) at "
                  f"({peak[1]:.1f}, {peak[2]:.1f}) um; within {PEAK_RADIUS:.0f} um: {describe(sorted(near), masters)}")


if __name__ == "__main__":
    main()
