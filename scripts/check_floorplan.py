#!/usr/bin/env python3
"""Floorplan and scan check of a placed dsv_guard DEF."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from layout_files import KIT_LEFS, Faults, read_def, read_lef, read_settings

PLANNED_PINS = {"west": 297, "east": 596, "south": 137, "north": 0}
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
SLVT_LIMIT = 35.0
CORE_CHAINS = 15
RING_CHAINS = 1


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}: {text}", flush=True)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/dsv_guard.limits.toml"))
    parser.add_argument("--routed", action="store_true",
                        help="report the utilization of a routed layout instead of checking it against the target")
    args = parser.parse_args()
    report = Report()

    # Read the layout, the libraries and the settings
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    faults = Faults()
    layout = read_def(args.def_file, faults)
    faults.close()
    for fault in faults.items:
        print(f"check_floorplan: FAIL: {fault}", flush=True)
    if faults.items:
        print(f"check_floorplan: {len(faults.items)} failed", flush=True)
        return 1
    masters = read_lef(KIT_LEFS)
    settings = read_settings(args.settings)
    limits = tomllib.loads(args.limits.read_text())

    # Places in um
    units = layout["units"]
    components = {name: dict(component, x=component["x"] / units if component["x"] is not None else None,
                             y=component["y"] / units if component["y"] is not None else None)
                  for name, component in layout["components"].items()}
    die_width, die_height = layout["die"][2] / units, layout["die"][3] / units
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    core = (margin, margin, die_width - margin, die_height - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    report.check(abs(die_width / die_height - 1.5) < 0.01,
                 f"outline {die_width:.2f} x {die_height:.2f} um is 3:2, long west to east")

    # Utilization of cells, taps and macros
    missing = {c["master"] for c in components.values() if c["master"] not in masters}
    report.check(not missing, f"every master has a LEF view ({len(missing)} missing)")
    used = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master and not master["class"].startswith("CORE SPACER"):
            used += master["size"][0] * master["size"][1]
    utilization = 100 * used / core_area
    if args.routed:
        print(f"check_floorplan: utilization {utilization:.2f}% of the core, routed, without fill "
              f"(the outline was sized at {UTILIZATION_TARGET}%)", flush=True)
    else:
        report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.2f}% within {UTILIZATION_TOLERANCE} points of {UTILIZATION_TARGET}%")

    # Macros: orientation, pairs and edges
    def macro_box(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    banks = {}
    buffers = {}
    tables = []
    for name, component in macros.items():
        index = re.search(r"\[(\d+)\\?\]", name)
        if component["master"] == "fakeram_256x128" and index:
            banks[int(index.group(1))] = name
        elif component["master"] == "fakeregfile_64x64" and index:
            buffers[int(index.group(1))] = name
        elif component["master"] == "fakeram7_64x256":
            tables.append(name)
    report.check(len(banks) == 8 and len(buffers) == 4 and len(tables) == 1,
                 f"macros found: {len(banks)} banks, {len(buffers)} buffers, {len(tables)} secret table")
    for name, component in sorted(macros.items()):
        box = macro_box(name)
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.check(component["status"] in ("FIXED", "FIRM") and inside, f"{name} fixed inside the core")
    for group, kind in ((banks, "bank"), (buffers, "buffer")):
        for pair in range(len(group) // 2):
            west, east = group.get(2 * pair), group.get(2 * pair + 1)
            if west is None or east is None:
                continue
            facing = (components[west]["orient"] == "FN" and components[east]["orient"] == "N"
                      and macro_box(west)[2] < macro_box(east)[0])
            report.check(facing, f"{kind} pair {pair}: {west} mirrored west of {east}, pin edges facing "
                         f"({components[west]['orient']}, {components[east]['orient']})")
    for name in banks.values():
        report.check(core[3] - macro_box(name)[3] < 0.3, f"{name} on the north edge")
    for name in tables:
        report.check(components[name]["orient"] == "FN", f"{name} mirrored, pins east ({components[name]['orient']})")

    # Keep-outs around the macros
    boxes = [macro_box(name) for name in macros]
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if not master or name in macros or component["x"] is None:
            continue
        left, bottom = component["x"], component["y"]
        right, top = left + master["size"][0], bottom + master["size"][1]
        for box in boxes:
            if (left < box[2] + halo - 0.01 and box[0] - halo + 0.01 < right
                    and bottom < box[3] + halo - 0.01 and box[1] - halo + 0.01 < top):
                intruders.append(name)
                break
    report.check(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} found"
                 + (f", such as {intruders[0]})" if intruders else ")"))

    # Pins by edge
    def edge(pin):
        distances = {"west": pin["x"], "east": die_width - pin["x"], "south": pin["y"], "north": die_height - pin["y"]}
        return min(distances, key=distances.get)

    def planned_edge(name):
        if name.startswith("s_axis_"):
            return "west"
        if name.startswith(("pass_axis_", "reply_axis_")):
            return "east"
        return "south"

    pins = {name: {"net": pin["net"], "x": pin["x"] / units, "y": pin["y"] / units}
            for name, pin in layout["pins"].items() if not pin["special"] and pin["x"] is not None}
    counts = defaultdict(int)
    wrong = []
    for name, pin in pins.items():
        side = edge(pin)
        counts[side] += 1
        if side != planned_edge(name):
            wrong.append(name)
    report.check(not wrong, f"every pin on its planned edge ({len(wrong)} elsewhere)")
    for side, planned in PLANNED_PINS.items():
        report.check(counts[side] == planned, f"{side} edge holds {counts[side]} pins, planned {planned}")

    # Layers
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report.check(signal_top == limits["routing"]["top_layer"] and clock_top == limits["routing"]["top_layer"],
                 f"signals and clocks route up to {signal_top} and {clock_top}, limit {limits['routing']['top_layer']}")
    report.check({"M8", "M9"} <= layout["special_layers"], "the supply mesh reaches M8 and M9")

    # Threshold voltage share
    cells = [c for c in components.values()
             if masters.get(c["master"], {}).get("class") == "CORE" and c["master"].endswith(("_R", "_L", "_SL"))]
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    share = 100 * slvt / max(len(cells), 1)
    report.check(share <= SLVT_LIMIT, f"SLVT share {share:.1f}% of {len(cells)} cells, at most {SLVT_LIMIT}%")

    # Scan chains
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for net, terminals in layout["nets"].items():
        for component, pin in terminals["pins"]:
            if component == "PIN":
                continue
            net_of[(component, pin)] = net
            direction = masters.get(components.get(component, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    port_nets = {name: pin["net"] for name, pin in pins.items()}
    net_ports = defaultdict(list)
    for name, net in port_nets.items():
        net_ports[net].append(name)

    clock_cache = {}

    def clock_sources(net):
        """Clock ports behind a clock net, back through buffers, muxes and clock gates."""
        if net in clock_cache:
            return clock_cache[net]
        found = {p for p in net_ports.get(net, []) if p in ("clk", "ring_clk", "scan_clk")}
        clock_cache[net] = found
        driver = drivers.get(net)
        if driver:
            master = components[driver[0]]["master"]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
                inputs = []
            else:
                inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            for pin in inputs:
                if (driver[0], pin) in net_of:
                    found |= clock_sources(net_of[(driver[0], pin)])
        return found

    def flop_clocks(flop):
        return clock_sources(net_of.get((flop, "CLK")))

    # Spare flops stay off the chains; the spare check holds them.
    prefix = settings["spare_prefix"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and not name.startswith(prefix)}
    plain = {name for name, c in components.items() if c["master"].startswith("DFFHQN")}
    def through_buffers(net):
        """A net and the nets behind buffers and inverters that it drives."""
        found = [net]
        for cell, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|HB)", components[cell]["master"]) and (cell, "Y") in net_of:
                found += through_buffers(net_of[(cell, "Y")])
        return found

    chains = []
    on_chain = set()
    for index in range(CORE_CHAINS + RING_CHAINS):
        net = port_nets.get(f"scan_in[{index}]")
        chain = []
        ends = False
        while net is not None:
            reached = through_buffers(net)
            if any(f"scan_out[{index}]" in net_ports.get(n, []) for n in reached):
                ends = True
                break
            following = [c for n in reached for c, p in loads.get(n, []) if p == "SI" and c in flops
                         and c not in on_chain]
            if not following:
                break
            chain.append(following[0])
            on_chain.add(following[0])
            net = net_of.get((following[0], "QN"))
        chains.append(chain)
        domains = set()
        for flop in chain:
            domains |= flop_clocks(flop)
        own, other = ("ring_clk", "clk") if index >= CORE_CHAINS else ("clk", "ring_clk")
        report.check(ends and chain and own in domains and other not in domains,
                     f"chain {index}: {len(chain)} flops from scan_in to scan_out, clocked by {sorted(domains)}")
        if chain:
            data = net_of.get((chain[-1], "D"))
            source = drivers.get(data)
            first_stage = (chain[-1] in plain or {"rst_n", "ring_rst_n"} & set(net_ports.get(data, []))
                           or (source is not None and re.match(r"(DFF|SDF)", components[source[0]]["master"])
                               and flop_clocks(source[0]) != flop_clocks(chain[-1])))
            report.check(not first_stage, f"chain {index} ends on {chain[-1]}, no synchroniser's first stage")
    report.check(on_chain == flops, f"every scan flop on a chain ({len(flops - on_chain)} left out)")
    lengths = [len(c) for c in chains[:CORE_CHAINS]]
    report.check(max(lengths) - min(lengths) <= 1, f"core chains balanced, {min(lengths)} to {max(lengths)} flops")

    print(f"check_floorplan: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
