#!/usr/bin/env python3
"""Power breakdown by category, unit and threshold"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

# Units by instance name, the first match wins
# Units kept as modules by synthesis (the cookie hash, the clock control, the synchronisers) name their cells with a
# slash. The allow-list's bank macros and the stream buffer's macros stand at the top level under their generate
# names.
UNITS = [
    ("parser", ("u_dns_parser.",)),
    ("reply builder", ("u_reply_builder.",)),
    ("cookie hash", ("u_cookie_hash.",)),
    ("allow-list", ("u_allow_list.", "gen_bank[")),
    ("stream buffer", ("u_stream_buffer.", "gen_buf[")),
    ("verdict control", ("u_verdict_ctrl.",)),
    ("register ring", ("u_reg_ring.",)),
    ("ingress", ("u_ingress.",)),
    ("beat pipe", ("u_beat_pipe.",)),
    ("other", ("u_occ.", "u_ring_clock_mux.", "u_core_rst_sync.", "u_ring_rst_sync.", "u_mbist.", "u_secret_ram.")),
]
UNIT_ORDER = [unit for unit, _ in UNITS] + ["spare", "unassigned"]
EMBEDDED = re.compile(r"_(u_dns_parser|u_reply_builder|u_cookie_hash|u_allow_list|u_stream_buffer|u_verdict_ctrl|"
                      r"u_reg_ring|u_ingress|u_beat_pipe)_")
EMBEDDED_UNIT = {prefix[0].rstrip("."): unit for unit, prefix in UNITS[:9]}
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MUX_LIKE = re.compile(r"^(AO|AOI|OA|OAI)\d")
CATEGORIES = ["clock network", "registers", "combinational", "macros", "leakage"]
REGISTER_GROUPS = ["gated", "held by a feedback mux", "loaded every cycle"]
# The clock control's gate passes every core pulse in functional mode, so it gates no register.
CLOCK_CONTROL = "u_occ/"


def unit_by_name(name):
    name = name.replace("/", ".")
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    if name.startswith("spare_"):
        return "spare"
    found = EMBEDDED.search(name)
    return EMBEDDED_UNIT[found.group(1)] if found else None


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power breakdown: FAIL {path} holds no row")
    return rows


def milliwatts(value):
    return float(value) * 1e3


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power table of the instances")
    parser.add_argument("--pins", required=True, help="nets and activity of the pins")
    parser.add_argument("--limits", required=True, help="sign-off limits with each macro's fixed power")
    parser.add_argument("--design", required=True, help="design description with each clock port's period")
    parser.add_argument("--run", required=True, help="name of the run, printed with each table")
    parser.add_argument("--out", required=True, help="tables of the breakdown")
    args = parser.parse_args()

    instances = read_table(args.instances)
    pins = read_table(args.pins)
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    with open(args.design) as handle:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    print(f"power breakdown {args.run}: {len(instances)} instances, {len(pins)} pins")

    # Connectivity of the signal pins
    drivers = {}
    loads = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for pin in pins:
        pins_of[pin["instance"]][pin["pin"]] = pin
        if pin["direction"] == "output":
            drivers[pin["net"]] = pin["instance"]
        elif pin["direction"] == "input":
            loads[pin["net"]].append(pin["instance"])
    cells = {row["instance"]: row for row in instances}
    if not any(row["cell"] in macro_mw for row in instances):
        sys.exit("power breakdown: FAIL no macro of the limits' [power] table in the design")

    # Units by name, then by connectivity
    # A cell without a unit name takes the unit that most of its loads have, and failing that most of its drivers.
    # Rounds repeat until no cell changes, so chains of buffers and clock trees take the unit of the registers at
    # their end.
    unit = {}
    for name in cells:
        if name in pins_of:
            unit[name] = unit_by_name(name)
    unnamed = [name for name, value in unit.items() if value is None]
    changed = True
    while changed:
        changed = False
        for side in ("loads", "drivers"):
            for name in unnamed:
                if unit[name] is not None:
                    continue
                votes = collections.Counter()
                for pin in pins_of[name].values():
                    if side == "loads" and pin["direction"] == "output":
                        neighbours = loads.get(pin["net"], [])
                    elif side == "drivers" and pin["direction"] == "input" and pin["net"] in drivers:
                        neighbours = [drivers[pin["net"]]]
                    else:
                        continue
                    votes.update(unit[other] for other in neighbours if unit.get(other) not in (None, "spare"))
                if votes:
                    unit[name] = votes.most_common(1)[0][0]
                    changed = True
            if changed:
                break
    by_connectivity = sum(1 for name in unnamed if unit[name] is not None)
    left = sum(1 for name in unnamed if unit[name] is None)
    print(f"power breakdown {args.run}: {len(unit) - len(unnamed)} cells named by unit, {by_connectivity} assigned by "
          f"connectivity, {left} not assigned")

    # Categories
    # Clock network: the clock cells whole and the registers' clock pins. Registers: the rest of their internal
    # power and the switching of their outputs. Leakage stands apart in this split.
    category = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_vt = collections.defaultdict(collections.Counter)
    signoff = collections.Counter()
    for name, row in cells.items():
        internal, switching, leakage = (milliwatts(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        clock_pin = max(0.0, milliwatts(row["clock_pin_w"]))
        kind = row["kind"]
        dynamic = internal + switching
        if kind == "macro":
            fixed = macro_mw.get(row["cell"], 0.0)
            share = {"macros": dynamic + fixed}
            signoff["macro"] += dynamic + leakage + fixed
        elif kind == "clock":
            share = {"clock network": dynamic}
            signoff["clock"] += dynamic + leakage
        elif kind == "register":
            share = {"clock network": clock_pin, "registers": dynamic - clock_pin}
            signoff["sequential"] += dynamic + leakage
        else:
            share = {"combinational": dynamic}
            signoff["combinational"] += dynamic + leakage
        share["leakage"] = leakage
        category.update(share)
        owner = unit.get(name) or ("unassigned" if name in pins_of else None)
        if owner is None:
            continue
        by_unit[owner].update(share)
        found = VT.search(row["cell"])
        vt = "macro" if kind == "macro" else (found.group(1) if found else "other")
        by_vt[vt].update(share)
        by_vt[vt]["cells"] += 1
    total = sum(category[key] for key in CATEGORIES)
    signoff_total = sum(signoff.values())
    print(f"power breakdown {args.run}: total {total:.2f} mW, " +
          ", ".join(f"{key} {category[key]:.2f}" for key in CATEGORIES))

    # Register bits by how they are loaded
    # Spare flops are left out. Gated: the clock pin is fed through the clock tree from a clock gate. Held: the D input is reached from
    # the flop's own output within three cells, one of which is an AND-OR or OR-AND cell, the mux that synthesis
    # makes of an enable. Rates are counted per cycle of the flop's own clock, the port that its clock pin is traced
    # back to through the clock cells, taking at each the input that toggles most.
    def density(pin):
        return float(pin["density"]) * 1e-9 if pin else 0.0

    def clock_source(name):
        net = pins_of[name]["CLK"]["net"]
        gate = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return net, gate
            gate = gate or (cells[driver]["cell"].startswith("ICG") and not driver.startswith(CLOCK_CONTROL))
            inputs = [pin for pin in pins_of[driver].values() if pin["direction"] == "input"]
            if cells[driver]["kind"] != "clock" or not inputs:
                return None, gate
            net = max(inputs, key=density)["net"]
        return None, gate

    def held(name):
        own = {pin["net"] for pin in pins_of[name].values() if pin["direction"] == "output"}
        data = pins_of[name].get("D")
        if data is None:
            return False
        frontier = [(data["net"], False)]
        for _ in range(3):
            following = []
            for net, through_mux in frontier:
                driver = drivers.get(net)
                if driver is None or cells[driver]["kind"] != "logic":
                    continue
                mux = through_mux or bool(MUX_LIKE.match(cells[driver]["cell"]))
                for pin in pins_of[driver].values():
                    if pin["direction"] != "input":
                        continue
                    if pin["net"] in own and mux:
                        return True
                    following.append((pin["net"], mux))
            frontier = following
        return False

    groups = collections.defaultdict(collections.Counter)
    ungated = collections.defaultdict(collections.Counter)
    for name, row in cells.items():
        if row["kind"] != "register" or "CLK" not in pins_of.get(name, {}) or unit.get(name) == "spare":
            continue
        port, gate = clock_source(name)
        group = "gated" if gate else ("held by a feedback mux" if held(name) else "loaded every cycle")
        key = (group, port if port in periods else "other")
        period = periods.get(port, periods[next(iter(periods))])
        output = next((pin for pin in pins_of[name].values() if pin["direction"] == "output"), None)
        toggles = density(output) * period
        groups[key]["bits"] += 1
        groups[key]["loads"] += density(pins_of[name]["CLK"]) * period / 2
        groups[key]["toggles"] += toggles
        groups[key]["rare"] += toggles < 0.01
        groups[key]["power"] += sum(milliwatts(row[column]) for column in ("internal_w", "switching_w", "leakage_w"))
        groups[key]["clock pin"] += max(0.0, milliwatts(row["clock_pin_w"]))
        if group != "gated":
            ungated[(unit.get(name) or "unassigned", group)].update(
                {"bits": 1, "toggles": toggles, "clock pin": max(0.0, milliwatts(row["clock_pin_w"]))})
    bits = collections.Counter()
    for (group, _), values in groups.items():
        bits[group] += values["bits"]
    print(f"power breakdown {args.run}: {sum(bits.values())} register bits, " +
          ", ".join(f"{bits[key]} {key}" for key in REGISTER_GROUPS))

    # Tables
    sections = []
    sections.append(f"Categories ({args.run})\n\n" + rst_table(
        ["Category", "mW", "Share"],
        [[key, f"{category[key]:.2f}", f"{100 * category[key] / total:.1f}%"] for key in CATEGORIES] +
        [["total", f"{total:.2f}", "100.0%"]]))
    sections.append(f"Sign-off's grouping ({args.run})\n\n" + rst_table(
        ["Group", "mW"],
        [[key, f"{signoff[key]:.2f}"] for key in ("clock", "sequential", "combinational", "macro")] +
        [["total", f"{signoff_total:.2f}"]]))
    unit_rows = []
    for key in UNIT_ORDER:
        if key not in by_unit:
            continue
        values = by_unit[key]
        subtotal = sum(values[name] for name in CATEGORIES)
        unit_rows.append([key] + [f"{values[name]:.2f}" for name in CATEGORIES] + [f"{subtotal:.2f}"])
    sections.append(f"Units ({args.run})\n\n" + rst_table(
        ["Unit", "Clock", "Registers", "Comb.", "Macros", "Leakage", "Total mW"], unit_rows))
    vt_rows = []
    for key in ("R", "L", "SL", "macro", "other"):
        if key not in by_vt:
            continue
        values = by_vt[key]
        subtotal = sum(values[name] for name in CATEGORIES)
        vt_rows.append([key, str(values["cells"]), f"{values['leakage']:.3f}", f"{subtotal - values['leakage']:.2f}",
                        f"{subtotal:.2f}"])
    sections.append(f"Threshold classes ({args.run})\n\n" + rst_table(
        ["Class", "Cells", "Leakage mW", "Dynamic mW", "Total mW"], vt_rows))
    register_rows = []
    for group, port in sorted(groups, key=lambda key: (REGISTER_GROUPS.index(key[0]), key[1])):
        values = groups[(group, port)]
        register_rows.append([group, port, str(values["bits"]), f"{values['loads'] / values['bits']:.3f}",
                              f"{values['toggles'] / values['bits']:.3f}", str(values["rare"]),
                              f"{values['clock pin']:.2f}", f"{values['power']:.2f}"])
    sections.append(f"Register bits ({args.run})\n\n" + rst_table(
        ["Group", "Clock", "Bits", "Loads/cycle", "Toggles/cycle", "Under 1%", "Clock pin mW", "Total mW"],
        register_rows))
    ungated_rows = []
    for owner, group in sorted(ungated, key=lambda key: (UNIT_ORDER.index(key[0]), REGISTER_GROUPS.index(key[1]))):
        values = ungated[(owner, group)]
        ungated_rows.append([owner, group, str(values["bits"]), f"{values['toggles'] / values['bits']:.3f}",
                             f"{values['clock pin']:.2f}"])
    sections.append(f"Ungated register bits by unit ({args.run})\n\n" + rst_table(
        ["Unit", "Group", "Bits", "Toggles/cycle", "Clock pin mW"], ungated_rows))
    sections.append(f"Unit assignment ({args.run}): {len(unit) - len(unnamed)} cells by name, {by_connectivity} by "
                    f"connectivity, {left} not assigned")
    with open(args.out, "w") as handle:
        handle.write("\n\n".join(sections) + "\n")
    print(open(args.out).read())

    if left > len(unnamed) // 100:
        sys.exit(f"power breakdown: FAIL {left} cells without a unit, more than 1% of the unnamed")


if __name__ == "__main__":
    main()
