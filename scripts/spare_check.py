#!/usr/bin/env python3
"""Spare cell check of the final layout"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from layout_files import KIT_LEFS, Faults, read_def, read_lef, read_settings, unescape

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
NOT_LOGIC = re.compile(r"(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"(BUF|HB|INV)")
CLOCK_PORTS = {"clk", "ring_clk", "scan_clk"}
SCAN_IN_PORTS = re.compile(r"scan_in\[\d+\]|scan_en")
SCAN_OUT_PORTS = re.compile(r"scan_out\[\d+\]")
REACH = 25.0


def spare_names(prefix):
    """Patterns of the spare and tie cell names and of the tie nets"""
    escaped = re.escape(prefix)
    return re.compile(rf"{escaped}(\d{{3}})_(\w+)_(\d+)"), re.compile(rf"{escaped}(\d{{3}})_lo_(\d+)")


def say(text):
    print(f"spare check: {text}", flush=True)


def read_plan(path, faults):
    plan = {}
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].replace(" ", "") != "type,master,normal,dense":
        faults.add(f"{path} has no header line type,master,normal,dense")
        return plan
    for number, line in lines[1:]:
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            faults.unparsed_line(path, number, line)
            continue
        plan[fields[0]] = {"master": fields[1], "normal": int(fields[2]), "dense": int(fields[3])}
    return plan


def read_used(path, faults):
    """Instance names of a used list, a CSV whose first column is the instance; later columns are notes"""
    used = set()
    lines = [(number, line.strip()) for number, line in enumerate(path.read_text().splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split(",")[0].strip() != "instance":
        faults.add(f"{path} has no header line whose first column is instance")
        return used
    for number, line in lines[1:]:
        name = line.split(",")[0].strip()
        if not re.fullmatch(r"[^\s,]+", name):
            faults.unparsed_line(path, number, line)
        elif name in used:
            faults.add(f"{path} lists {name} twice")
        else:
            used.add(name)
    return used


def read_netlist(path, faults):
    modules = {}
    module = None
    line = 1
    pieces = path.read_text().split(";")
    for index, piece in enumerate(pieces):
        number = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        text = piece.strip()
        while text.startswith("endmodule"):
            module = None
            text = text[len("endmodule"):].strip()
        if index == len(pieces) - 1:
            if text:
                faults.unparsed_line(path, number, text)
            continue
        if not text:
            faults.unparsed_line(path, number, ";")
            continue
        match = re.fullmatch(r"module\s+(\S+)\s*\((.*)\)", text, re.S)
        if match:
            module = match.group(1).lstrip("\\")
            modules[module] = {}
            continue
        if module is None:
            faults.unparsed_line(path, number, text)
            continue
        if re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?\S+", text) or \
                re.fullmatch(r"assign\s+\S+(\s*\[\d+\])?\s*=\s*\S.*", text, re.S):
            continue
        match = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", text, re.S)
        connection = r"\s*\.(\w+)\(\s*([^()]*?)\s*\)\s*"
        if not match or not re.fullmatch(rf"({connection}(,{connection})*)?", match.group(3)):
            faults.unparsed_line(path, number, text)
            continue
        pins = {pin: net for pin, net in re.findall(connection, match.group(3)) if net}
        modules[module][match.group(2).lstrip("\\")] = {"master": match.group(1), "pins": pins}
    return modules


def nearest(points, targets):
    """Distance from each point to its nearest target."""
    best = numpy.empty(len(points))
    for first in range(0, len(points), 2048):
        chunk = points[first:first + 2048]
        distance = numpy.hypot(chunk[:, None, 0] - targets[None, :, 0], chunk[:, None, 1] - targets[None, :, 1])
        best[first:first + 2048] = distance.min(axis=1)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--plan", type=Path, default=Path("flow/spare_cells.csv"))
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--list", type=Path, help="spare list to write when the check passes")
    parser.add_argument("--used", type=Path, help="spares that an ECO uses, one instance a line under the header "
                        "instance")
    parser.add_argument("--reach", type=float, default=REACH,
                        help="farthest distance in um from a logic cell to the nearest spare of each type")
    args = parser.parse_args()
    faults = Faults()

    # Stop at a missing input
    missing = [path for path in [args.def_file, args.netlist, args.plan, args.settings] + KIT_LEFS
               + ([args.used] if args.used else []) if not path.is_file()]
    for path in missing:
        say(f"FAIL missing file {path}")
    if missing:
        return 1

    # Read the naming, the plan, the kit and the layout
    prefix = read_settings(args.settings).get("spare_prefix")
    if not prefix:
        say(f"FAIL {args.settings} sets no spare_prefix")
        return 1
    spare_name, tie_net = spare_names(prefix)
    say(f"spare names begin with {prefix}, from {args.settings}")
    plan = read_plan(args.plan, faults)
    say(f"plan {args.plan}: {len(plan)} types")
    masters = read_lef(KIT_LEFS)
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file, faults)
    units = layout["units"] or 1000
    components = layout["components"]
    nets = layout["nets"]
    say(f"{len(components)} components, {len(nets)} nets")
    say(f"reading {args.netlist}")
    modules = read_netlist(args.netlist, faults)
    top = modules.get(layout["design"], {})
    if not top:
        faults.add(f"{args.netlist} has no module {layout['design']} with instances")
    say(f"{len(modules)} modules, {len(top)} instances in {layout['design']}")

    # Pins of every instance
    pins_of = defaultdict(dict)
    for net_name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN" and pin in pins_of[instance]:
                faults.add(f"{instance} pin {pin} is on two nets, {pins_of[instance][pin]} and {net_name}")
            pins_of[instance][pin] = net_name

    # Sort spares and ties out of the components
    spares = {}
    ties = {}
    for name, component in components.items():
        if not name.startswith(prefix):
            continue
        match = spare_name.fullmatch(name)
        if not match:
            faults.add(f"{name} does not follow {prefix}<cluster>_<type>_<number>")
            continue
        cluster, kind, _ = match.groups()
        entry = dict(component, cluster=int(cluster), type=kind, name=name)
        if component["x"] is None:
            faults.add(f"{name} is not placed")
            continue
        if kind == "tie":
            ties[name] = entry
        elif kind in plan:
            spares[name] = entry
        else:
            faults.add(f"{name} has type {kind}, which the plan does not list")
    clusters = sorted({entry["cluster"] for entry in list(spares.values()) + list(ties.values())})
    say(f"{len(spares)} spares and {len(ties)} tie cells in {len(clusters)} clusters")

    # Clock and scan nets of the design
    def is_spare(instance):
        return instance in spares or instance in ties

    def direction(instance, pin):
        master = masters.get(components.get(instance, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin)

    clock_nets = set()
    enable_nets = set()
    forward = []
    backward = []
    for net_name, net in nets.items():
        if net["use"] == "CLOCK":
            clock_nets.add(net_name)
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    clock_nets.add(net_name)
                if SCAN_IN_PORTS.fullmatch(pin):
                    forward.append(net_name)
                if SCAN_OUT_PORTS.fullmatch(pin):
                    backward.append(net_name)
            elif not is_spare(instance):
                master = masters.get(components.get(instance, {}).get("master"))
                if master and pin in master["clock_pins"]:
                    clock_nets.add(net_name)
                if pin == "SI":
                    backward.append(net_name)
                if pin == "SE":
                    enable_nets.add(net_name)

    # Follow the scan nets through buffers, downstream from the scan inputs and upstream from the outputs
    scan_nets = set(enable_nets)
    for queue, wanted, onward in ((forward, "INPUT", "OUTPUT"), (backward, "OUTPUT", "INPUT")):
        seen = set()
        while queue:
            net_name = queue.pop()
            if net_name in seen:
                continue
            seen.add(net_name)
            scan_nets.add(net_name)
            for instance, pin in nets.get(net_name, {"pins": []})["pins"]:
                if instance == "PIN" or is_spare(instance) or direction(instance, pin) != wanted:
                    continue
                if not BUFFER.match(components.get(instance, {}).get("master", "")):
                    continue
                queue.extend(net for other, net in pins_of[instance].items() if direction(instance, other) == onward)
    say(f"{len(clock_nets)} clock nets, {len(scan_nets)} scan nets")

    def kind_of(net_name):
        if net_name in clock_nets:
            return "clock net"
        if net_name in scan_nets:
            return "scan net"
        return "net"

    # Tie cells and their nets
    tie_nets = {}
    for name, tie in sorted(ties.items()):
        if tie["master"] != TIE_MASTER:
            faults.add(f"{name} is {tie['master']}, not {TIE_MASTER}")
        number = spare_name.fullmatch(name).group(3)
        wanted = f"{prefix}{tie['cluster']:03d}_lo_{number}"
        for pin, net_name in pins_of[name].items():
            if pin == "L" and net_name == wanted:
                tie_nets[net_name] = tie["cluster"]
            else:
                faults.add(f"{name} pin {pin} is on {kind_of(net_name)} {net_name}, not on {wanted}")
        if "L" not in pins_of[name]:
            faults.add(f"{name} drives no net")
    for net_name, net in nets.items():
        match = tie_net.fullmatch(net_name)
        if not match:
            continue
        if net_name not in tie_nets:
            faults.add(f"tie net {net_name} has no tie cell of its own")
            continue
        for instance, pin in net["pins"]:
            if instance in ties:
                continue
            if instance not in spares:
                faults.add(f"tie net {net_name} reaches {instance} {pin}, which is no spare")
            elif direction(instance, pin) == "OUTPUT":
                faults.add(f"tie net {net_name} is driven by {instance} {pin}")

    # Spares in use, by their wiring and by the used list
    # A spare is wired as in use where an input is on a net other than its cluster's tie nets or an output drives a
    # load. Both sources must name the same spares, and without a list no spare may be in use.
    def loads(net_name, instance, pin):
        return [other for other in nets[net_name]["pins"] if other != (instance, pin)]

    wired = {}
    for name, spare in sorted(spares.items()):
        master = masters.get(spare["master"], {"pins": {}})
        uses = []
        for pin, net_name in sorted(pins_of[name].items()):
            if master["pins"].get(pin) == "INPUT" and tie_nets.get(net_name) != spare["cluster"]:
                uses.append(f"input {pin} on {kind_of(net_name)} {net_name}")
            elif master["pins"].get(pin) == "OUTPUT" and loads(net_name, name, pin):
                uses.append(f"output {pin} drives {kind_of(net_name)} {net_name}")
        if uses:
            wired[name] = uses
    in_list = read_used(args.used, faults) if args.used else set()
    for name in sorted(in_list - set(spares)):
        faults.add(f"{name} is in the used list {args.used}, and is " + ("a tie cell" if name in ties else "no spare"))
    for name in sorted(set(wired) - in_list):
        missing_from = f"the used list {args.used} does not name it" if args.used else "no used list is given"
        faults.add(f"{name} is wired as in use ({', '.join(wired[name])}), but {missing_from}")
    for name in sorted(in_list & set(spares) - set(wired)):
        faults.add(f"{name} is in the used list {args.used}, but its inputs are on tie nets of its cluster and its "
                   f"outputs drive nothing")
    used = set(wired) | (in_list & set(spares))
    free = {name: spare for name, spare in spares.items() if name not in used}
    say(f"{len(wired)} spares wired as in use, "
        + (f"{len(in_list)} in the used list {args.used}" if args.used else "no used list"))

    def tie_or_kind(net_name):
        return "tie net" if net_name in tie_nets else kind_of(net_name)

    # Masters, inputs and outputs of every spare
    # A spare in use keeps its master, and its own function is listed in place of the spare rules.
    for name, spare in sorted(spares.items()):
        expected = plan[spare["type"]]["master"]
        if spare["master"] != expected:
            faults.add(f"{name} is {spare['master']}, where the plan gives {expected}")
        master = masters.get(spare["master"])
        if master is None:
            faults.add(f"{name} has master {spare['master']}, which the kit's LEF does not hold")
            continue
        for pin in pins_of[name]:
            if pin not in master["pins"]:
                faults.add(f"{name} has no pin {pin}, which net {pins_of[name][pin]} names")
        if name in used:
            function = ", ".join(f"{pin} on {tie_or_kind(net_name)} {net_name}"
                                 for pin, net_name in sorted(pins_of[name].items()))
            say(f"used {name} ({spare['master']}): {function}")
            if name not in wired:
                continue
            for pin, pin_direction in sorted(master["pins"].items()):
                net_name = pins_of[name].get(pin)
                if pin_direction == "INPUT" and net_name is None:
                    faults.add(f"{name} is in use and its input {pin} is open")
            outputs = [pin for pin, pin_direction in master["pins"].items() if pin_direction == "OUTPUT"]
            if not any(pin in pins_of[name] and loads(pins_of[name][pin], name, pin) for pin in outputs):
                faults.add(f"{name} is in use and drives no load")
            continue
        for pin, pin_direction in sorted(master["pins"].items()):
            net_name = pins_of[name].get(pin)
            if pin_direction == "INPUT":
                if net_name is None:
                    faults.add(f"{name} input {pin} is open")
                elif tie_nets.get(net_name) != spare["cluster"]:
                    faults.add(f"{name} input {pin} is on {kind_of(net_name)} {net_name}, "
                               f"not on a tie net of {prefix}{spare['cluster']:03d}")
            elif pin_direction == "OUTPUT" and net_name is not None:
                faults.add(f"{name} output {pin} is connected to {kind_of(net_name)} {net_name}")

    # Plan types and cluster sizes
    for kind in plan:
        if not any(spare["type"] == kind for spare in spares.values()):
            faults.add(f"plan type {kind} ({plan[kind]['master']}) has no spare in the layout")
    if not spares:
        faults.add("the layout holds no spare cells")
    dense = set()
    for cluster in clusters:
        counts = {kind: 0 for kind in plan}
        for spare in spares.values():
            if spare["cluster"] == cluster:
                counts[spare["type"]] += 1
        if all(counts[kind] == plan[kind]["dense"] for kind in plan):
            dense.add(cluster)
        elif any(counts[kind] != plan[kind]["normal"] for kind in plan):
            listed = ", ".join(f"{kind} {count}" for kind, count in counts.items())
            faults.add(f"{prefix}{cluster:03d} holds neither a normal nor a dense set: {listed}")

    # Spares left in the clusters that an ECO uses
    touched = sorted({spares[name]["cluster"] for name in used})
    for cluster in touched:
        members = [spare for spare in spares.values() if spare["cluster"] == cluster]
        taken = {spare["type"] for spare in members if spare["name"] in used}
        left = ", ".join(f"{kind} {sum(s['type'] == kind and s['name'] in free for s in members)} of "
                         f"{sum(s['type'] == kind for s in members)}" for kind in plan if kind in taken)
        say(f"{prefix}{cluster:03d}: {sum(s['name'] in used for s in members)} in use, left {left}, "
            f"the other types whole")
    if used:
        say(f"{len(clusters) - len(touched)} clusters untouched")

    # Spares of the layout against those of the netlist
    layout_names = set(spares) | set(ties)
    netlist_names = {name for name in top if name.startswith(prefix)}
    for name in sorted(layout_names - netlist_names):
        faults.add(f"{name} is in the DEF and not in the netlist")
    for name in sorted(netlist_names - layout_names - {name for name in components if name.startswith(prefix)}):
        faults.add(f"{name} is in the netlist and not in the DEF")
    for name in sorted(layout_names & netlist_names):
        instance = top[name]
        if instance["master"] != components[name]["master"]:
            faults.add(f"{name} is {instance['master']} in the netlist and {components[name]['master']} in the DEF")
        netlist_pins = {pin: unescape(net.lstrip("\\")) for pin, net in instance["pins"].items()}
        for pin in sorted(set(netlist_pins) | set(pins_of[name])):
            if netlist_pins.get(pin) != pins_of[name].get(pin):
                faults.add(f"{name} pin {pin} is on {netlist_pins.get(pin, 'no net')} in the netlist "
                           f"and on {pins_of[name].get(pin, 'no net')} in the DEF")

    # Logic cells and their centres
    def centre(component):
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] / units + width / 2, component["y"] / units + height / 2

    logic = []
    logic_names = []
    logic_area = 0.0
    unknown = set()
    for name, component in components.items():
        master = component["master"]
        if NOT_LOGIC.match(master) or name in ties or master.startswith("fake"):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        logic_area += width * height
        if name not in free and component["x"] is not None:
            logic.append(centre(component))
            logic_names.append(name)
    for master in sorted(unknown):
        faults.add(f"master {master} is not in the kit's LEF")
    logic_count = len(logic) + len(free)
    say("logic cells are the placed standard cells less fill, tap and decap cells and the spares' tie cells; "
        "the spares left and those in use are counted among them")
    say(f"{logic_count} logic cells, {logic_area:.1f} um2")

    # Spares by type, and their reach
    spare_area = 0.0
    points = numpy.array(logic) if logic else numpy.zeros((0, 2))

    def out_of_reach(distance, kind):
        beyond = int((distance > args.reach).sum())
        if beyond:
            farthest = int(distance.argmax())
            faults.add(f"{beyond} logic cells lie beyond the reach of {args.reach:g} um from {kind}, the farthest "
                       f"{logic_names[farthest]} at {points[farthest][0]:.1f}, {points[farthest][1]:.1f} um, "
                       f"{distance[farthest]:.1f} um away")

    say(f"reach of a spare: every logic cell within {args.reach:g} um of a spare of each type")
    say(f"{'type':<7} {'master':<22} {'count':>5} {'used':>4} {'um2 each':>8} {'um2':>8} "
        f"{'worst um':>8} {'95% um':>8}  (distance from a logic cell to the nearest spare of the type left)")
    for kind, row in plan.items():
        chosen = [spare for spare in free.values() if spare["type"] == kind]
        taken = sum(spares[name]["type"] == kind for name in used)
        each = masters.get(row["master"], {"size": (0.0, 0.0)})["size"]
        each = each[0] * each[1]
        area = sum(masters[spare["master"]]["size"][0] * masters[spare["master"]]["size"][1]
                   for spare in chosen if spare["master"] in masters)
        spare_area += area
        worst = percentile = "-"
        if chosen and len(points):
            distance = nearest(points, numpy.array([centre(spare) for spare in chosen]))
            worst, percentile = f"{distance.max():.1f}", f"{numpy.percentile(distance, 95):.1f}"
            out_of_reach(distance, f"a spare of type {kind}")
        say(f"{kind:<7} {row['master']:<22} {len(chosen):>5} {taken:>4} {each:>8.3f} {area:>8.2f} {worst:>8} "
            f"{percentile:>8}")
    if free and len(points):
        distance = nearest(points, numpy.array([centre(spare) for spare in free.values()]))
        farthest = int(distance.argmax())
        out_of_reach(distance, "any spare")
        say(f"{'any':<7} {'':<22} {len(free):>5} {len(used):>4} {'':>8} {spare_area:>8.2f} {distance.max():>8.1f} "
            f"{numpy.percentile(distance, 95):>8.1f}  (farthest: {logic_names[farthest]} at "
            f"{points[farthest][0]:.1f}, {points[farthest][1]:.1f})")
    if clusters and len(points):
        centres = []
        spreads = []
        for cluster in clusters:
            members = [(centre(entry), entry["name"]) for entry in list(free.values()) + list(ties.values())
                       if entry["cluster"] == cluster]
            middle = numpy.mean([point for point, _ in members], axis=0)
            centres.append(middle)
            spreads.append(max((float(numpy.hypot(*(numpy.array(point) - middle))), name) for point, name in members))
        distance = nearest(points, numpy.array(centres))
        say(f"{'cluster':<7} {len(clusters):>5} clusters ({len(dense)} dense), worst {distance.max():.1f} um, "
            f"95% {numpy.percentile(distance, 95):.1f} um to the nearest cluster's centre")
        widest = ", ".join(f"{name} {spread:.1f} um" for spread, name in sorted(spreads, reverse=True)[:3])
        say(f"cluster spread: median {numpy.median([spread for spread, _ in spreads]):.1f} um from a cluster's "
            f"centre to its farthest cell; widest {widest}")
    if logic_count and logic_area:
        say(f"spares: {len(free)} of {logic_count} logic cells ({100 * len(free) / logic_count:.2f}%), "
            f"{spare_area:.1f} of {logic_area:.1f} um2 ({100 * spare_area / logic_area:.2f}%)")
    say("distances are straight lines between cell centres")

    # Verdict, and the spare list on a pass
    faults.close()
    if faults.items:
        for fault in faults.items:
            say(f"FAIL {fault}")
        say(f"FAIL {len(faults.items)} faults")
        return 1
    if args.list:
        args.list.parent.mkdir(parents=True, exist_ok=True)
        rows = sorted(list(free.values()) + list(ties.values()),
                      key=lambda entry: (entry["cluster"], entry["type"], int(spare_name.fullmatch(entry["name"])[3])))
        written = Path(f"{args.list}.new")
        with open(written, "w", newline="") as out:
            out.write(f"# Spare cells of {layout['design']}, generated by scripts/spare_check.py "
                      f"from {args.def_file}" + (f", less {len(used)} spares in use" if used else "") + "\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["instance", "type", "master", "cluster", "x_um", "y_um", "orientation"])
            for entry in rows:
                writer.writerow([entry["name"], entry["type"], entry["master"], f"{prefix}{entry['cluster']:03d}",
                                 f"{entry['x'] / units:.3f}", f"{entry['y'] / units:.3f}", entry["orient"]])
        written.replace(args.list)
        say(f"list of {len(rows)} cells in {args.list}")
    in_use = f", {len(used)} in use," if used else ""
    say(f"pass: {len(free)} spares{in_use} and {len(ties)} tie cells in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
