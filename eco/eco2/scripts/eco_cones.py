#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFFHQN|DFFHQ|SDFH|DFFLQN|ASYNC_DFF|DFFASRHQN)")
TIE = re.compile(r"^TIE(HI|LO)")


PATTERNS = 65536
MASK = (1 << PATTERNS) - 1


def read_functions(lib_dir):
    """Output functions of the kit's cells, as Python expressions over their input pins"""
    functions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_RVT_SS_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\((\w+)\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\((\w+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell is not None:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Nets of a connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [plain(part.strip()) for part in text.split(",") if part.strip()]


class Netlist:
    def __init__(self, path):
        self.modules = {}
        module = None
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] == "module":
                name = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
                module = {"ports": {}, "insts": []}
                self.modules[plain(name)] = module
                statement = statement[statement.index(")") + 1:].strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
            if words[0] == "endmodule":
                rest = words[1] if len(words) > 1 else ""
                module = None
                if not rest.strip():
                    continue
                statement = rest.strip()
                words = statement.split(None, 1)
                if words[0] == "module":
                    name = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
                    module = {"ports": {}, "insts": []}
                    self.modules[plain(name)] = module
                    continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                direction, _, high, low, name = match.groups()
                name = plain(name)
                if high is None:
                    module["ports"][name] = (direction, [name])
                else:
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    module["ports"][name] = (direction, bits)
                continue
            if words[0] in ("wire", "reg", "assign") or module is None:
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                continue
            cell, name, body = match.groups()
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, flags=re.S):
                pins[pin] = split_bits(connection)
            module["insts"].append((plain(cell), plain(name), pins))


def pin_direction(netlist, cell, pin):
    if cell in netlist.modules:
        return netlist.modules[cell]["ports"][pin][0]
    if re.match(r".*_ASAP7_", cell):
        return "output" if pin in CELL_OUTPUTS else "input"
    return "output" if pin.endswith("_out") else "input"


class Design:
    """The top module's gates, with each net's driver and a functional key for it"""

    def __init__(self, netlist, top):
        self.netlist = netlist
        module = netlist.modules[top]
        self.ports = module["ports"]
        self.gates = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for direction, bits in module["ports"].values():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit)
        for cell, name, pins in module["insts"]:
            self.gates[name] = (cell, pins)
            if REGISTER.match(cell):
                self.registers[name] = cell
            for pin, nets in pins.items():
                direction = pin_direction(netlist, cell, pin)
                if cell in netlist.modules:
                    bits = netlist.modules[cell]["ports"][pin][1]
                    pairs = list(zip(bits, nets))
                else:
                    pairs = [(f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin, net)
                             for index, net in enumerate(nets)]
                for bit, net in pairs:
                    if direction == "output":
                        self.driver[net] = ("gate", name, bit)
                    else:
                        self.loads[net].append((name, bit))
        self.keys = {}
        self.values = {}

    def value(self, net, functions):
        """Net's value under the shared random patterns, each leaf drawn from its own name"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "tie":
                    self.values[current] = MASK if leaf[1] == "TIEHI" else 0
                else:
                    self.values[current] = random.Random(repr(leaf)).getrandbits(PATTERNS)
                stack.pop()
                continue
            _, name, output = self.driver[current]
            cell, pins = self.gates[name]
            inputs = {pin: nets[0] for pin, nets in pins.items() if pin not in CELL_OUTPUTS}
            missing = [net_in for net_in in inputs.values() if net_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions[(re.sub(r"_ASAP7_75t_\w+$", "", cell), output)]
            self.values[current] = eval(function, {}, {pin: self.values[n] for pin, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        """Key of a net that a register, port, macro, kept module or tie drives, else None"""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        _, name, pin = source
        cell = self.gates[name][0]
        if (REGISTER.match(cell) or cell.startswith("ICG") or cell in self.netlist.modules
                or not re.match(r".*_ASAP7_", cell)):
            return ("inst", name, pin)
        if TIE.match(cell):
            return ("tie", cell[:5])
        return None

    def key(self, net):
        """Functional key of a net: its leaf, or its gate's master and input keys, computed without recursion"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.keys[current] = leaf
                stack.pop()
                continue
            _, name, _ = self.driver[current]
            cell, pins = self.gates[name]
            inputs = [(pin, nets[0]) for pin, nets in sorted(pins.items()) if pin not in CELL_OUTPUTS]
            missing = [net_in for _, net_in in inputs if net_in not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            output = self.driver[current][2]
            function = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", cell)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                self.keys[current] = self.keys[inputs[0][1]]
            elif function == "INV":
                inner = self.keys[inputs[0][1]]
                self.keys[current] = inner[1] if isinstance(inner, tuple) and inner[0] == "inv" else ("inv", inner)
            else:
                self.keys[current] = hash((function, output, tuple((pin, self.keys[net_in]) for pin, net_in in inputs)))
            stack.pop()
        return self.keys[net]

    def cone_gates(self, net, stop):
        """Gates between a net and the leaves or the nets in stop"""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in stop or self.leaf(current) is not None:
                continue
            seen.add(current)
            _, name, _ = self.driver[current]
            if name in found:
                continue
            found.append(name)
            cell, pins = self.gates[name]
            stack.extend(nets[0] for pin, nets in pins.items() if pin not in CELL_OUTPUTS)
        return found


def flatten(netlist, top):
    """The top module with every kept module's cells inlined, named instance.cell, and its inner nets instance/net"""
    flat = {"ports": netlist.modules[top]["ports"], "insts": []}

    def inline(module, prefix, rename):
        for cell, name, pins in module["insts"]:
            if cell not in netlist.modules:
                flat["insts"].append((cell, prefix + name, {pin: [rename(net) for net in nets]
                                                            for pin, nets in pins.items()}))
                continue
            inner = {}
            for pin, nets in pins.items():
                inner.update(zip(netlist.modules[cell]["ports"][pin][1], (rename(net) for net in nets)))
            full = prefix + name
            inline(netlist.modules[cell], full + ".",
                   lambda net, inner=inner, full=full: inner.get(net, f"{full}/{net}"))

    inline(netlist.modules[top], "", lambda net: net)
    netlist.modules[top + "/flat"] = flat
    return Design(netlist, top + "/flat")


def layout_pin_net(path, instance, pin):
    """Net on one pin of a kept module's instance in the layout's netlist"""
    text = open(path).read()
    start = re.search(r"\\" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"eco cones: no instance {instance} in {path}")
    statement = text[start.end():text.index(");", start.end())]
    found = re.search(r"\." + re.escape(pin) + r"\(\{?\s*(\\\S+ |[\w$\[\]]+)\s*\}?\)", statement)
    if found is None:
        sys.exit(f"eco cones: no pin {pin} on {instance} in {path}")
    return plain(found.group(1).strip())


def sweep_plan(layout, changed, reads):
    """Cells that the import sweeps, and the cells left on the nets that the patch reads or drives"""
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    port_nets = {bit for _, bits in layout.ports.values() for bit in bits}
    dropped = []
    resizable = set()
    for name in changed:
        net = layout.gates[name][1]["D"][0]
        loads[net].discard((name, "D"))
        dropped.append(net)
        resizable.add(name)
    for net in reads:
        loads.setdefault(net, set()).add(("eco", "read"))
    swept = []
    gone = set()
    while dropped:
        net = dropped.pop(0)
        if net in port_nets or loads.get(net):
            continue
        source = layout.driver.get(net)
        if source is None or source[0] != "gate" or source[1] in gone:
            continue
        cell, pins = layout.gates[source[1]]
        if not re.match(r".*_ASAP7_", cell) or re.match(r"^(SDFH|DFF|ICG|TAP|FILLER|DECAP|TIE)", cell):
            continue
        gone.add(source[1])
        swept.append(source[1])
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS:
                continue
            loads[nets[0]].discard((source[1], pin))
            dropped.append(nets[0])
    for net in reads | {layout.gates[name][1]["D"][0] for name in changed}:
        source = layout.driver.get(net)
        if source is not None and source[0] == "gate" and source[1] not in gone:
            resizable.add(source[1])
    return swept, sorted(resizable)


def def_name(name):
    """Name of a cell as the layout's DEF and sign-off print it"""
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_frozen(path, removed, args):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the release's layout netlist and the patched synthesis\n"
                  "# (make eco1-frozen-list); the ECO's own check compares it with each build's.\n\n"
                  "# Cells of the release that ECO 1 removes\n"
                  "# The patch's changed registers no longer read their old cones, and the gates left without a load are\n"
                  "# swept. No other release cell may leave its place.\n"
                  "[frozen]\nexcept = [\n")
        for name in sorted(removed):
            escaped = def_name(name).replace("\\", "\\\\")
            out.write(f'    "{escaped}",\n')
        out.write("]\n")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the release's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the released layout's netlist, for the nets that it kept")
    parser.add_argument("--top", default="dsv_guard")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--tcl", required=True, help="the patch as layout commands")
    parser.add_argument("--frozen", required=True, help="the frozen placement's exceptions, for sign-off")
    args = parser.parse_args()

    print("eco cones: reading the netlists", flush=True)
    old = Design(Netlist(args.old), args.top)
    new = Design(Netlist(args.new), args.top)
    layout_nets = set()
    for line in open(args.layout):
        for match in re.finditer(r"\.\w+\((\\\S+ |[\w$\[\]]+)\)", line):
            layout_nets.add(plain(match.group(1).strip()))

    # Find the registers whose next state changed
    # A register that reads an added one has changed. Other nets are paired by their values under shared random
    # patterns. A change seen only in patterns too rare to draw can be missed, which the equivalence check catches.
    # Registers whose next state is almost constant are not taken on their gates alone: on release 1.1 that rule took
    # 31 registers whose functions had not changed, and their copied cones (4,018 gates) left the counter block
    # unroutable.
    functions = read_functions(args.lib_dir)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    added_set = set(added)

    def reads_added(name):
        """Whether a register's next state reads an added register"""
        seen = set()
        stack = [new.gates[name][1]["D"][0]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = new.leaf(net)
            if leaf is not None:
                if leaf[0] == "inst" and leaf[1] in added_set:
                    return True
                continue
            cell, pins = new.gates[new.driver[net][1]]
            stack.extend(nets[0] for pin, nets in pins.items() if pin not in CELL_OUTPUTS)
        return False

    changed = []
    differing = 0
    for name in sorted(set(new.registers) & set(old.registers)):
        new_d = new.gates[name][1]["D"][0]
        old_d = old.gates[name][1]["D"][0]
        new_value = new.value(new_d, functions)
        if new_value != old.value(old_d, functions):
            changed.append(name)
            differing += 1
        elif reads_added(name):
            changed.append(name)
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed ({differing} by value), "
          f"{len(removed)} removed", flush=True)

    # Find the inputs of kept modules that changed
    # A kept module is copied by name and not looked into, so the patch may change only what drives it.
    module_inputs = []
    for name, (cell, pins) in sorted(new.gates.items()):
        if cell not in new.netlist.modules or name not in old.gates:
            continue
        old_cell, old_pins = old.gates[name]
        if new.netlist.modules[cell]["ports"] != old.netlist.modules[old_cell]["ports"]:
            sys.exit(f"eco cones: the ports of kept module {name} changed, which this flow does not handle")
        for pin, nets in sorted(pins.items()):
            if pin_direction(new.netlist, cell, pin) != "input":
                continue
            for new_net, old_net in zip(nets, old_pins[pin]):
                if new.value(new_net, functions) != old.value(old_net, functions):
                    if len(nets) > 1:
                        sys.exit(f"eco cones: bus input {pin} of kept module {name} changed, which this flow "
                                 "does not handle")
                    module_inputs.append((name, pin, new_net, layout_pin_net(args.layout, name, pin)))
    print(f"eco cones: {len(module_inputs)} inputs of kept modules changed", flush=True)
    if removed:
        sys.exit("eco cones: the patch removes registers, which this flow does not handle: " + " ".join(removed[:5]))

    # Check the outputs that the patch may have changed
    for direction, bits in new.ports.values():
        if direction != "output":
            continue
        for bit in bits:
            if bit in new.driver and bit in old.driver and new.value(bit, functions) != old.value(bit, functions):
                sys.exit(f"eco cones: output {bit} changed, which this flow does not handle")

    # Copy each changed cone whole, down to registers, ports, macros and kept modules
    # Only those keep their names in the layout. A net inside a cone that carries the same values can still differ
    # from the one needed in patterns too rare to draw, and the layout's repair may have rebuilt it.
    old_by_key = {}
    for net in old.driver:
        if net in layout_nets and old.leaf(net) is not None:
            old_by_key.setdefault(old.key(net), net)

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                return ("port", net)
            if leaf[0] == "inst" and leaf[1] in new.registers:
                return ("register", leaf[1], leaf[2])
        if leaf is None:
            return None
        found = old_by_key.get(new.key(net))
        if found is None:
            sys.exit(f"eco cones: no net of the layout carries {leaf}")
        return layout_reference(net, found, leaf)

    # Check each net that the patch takes from the layout by name against the new netlist, both flattened
    # The layout's repair may move inverters across a kept module's boundary, so a net can keep the name of a kept
    # module's output and carry its complement. On release 1.1 the request synchroniser's q net (_014870_) carries the
    # complement of q, and the read multiplexer's copied cone read it.
    layout = flatten(Netlist(args.layout), args.top)
    new_flat = flatten(new.netlist, args.top)
    checked = {}
    inverters = []

    def layout_reference(net, found, leaf):
        if found in checked:
            return checked[found]
        wanted = new_flat.value(net, functions)
        carried = layout.value(found, functions)
        if carried == wanted:
            checked[found] = ("net", found)
            return checked[found]
        if carried != wanted ^ MASK:
            sys.exit(f"eco cones: net {found} of the layout does not carry {leaf}, nor its complement")
        source = layout.driver.get(found)
        if source is not None and source[0] == "gate":
            cell, pins = layout.gates[source[1]]
            inner = pins.get("A", [""])[0]
            if (cell.startswith("INV") and "/" not in inner and inner in layout_nets
                    and layout.value(inner, functions) == wanted):
                print(f"eco cones: net {found} of the layout carries the complement of {leaf}, "
                      f"so {inner} is read in its place", flush=True)
                checked[found] = ("net", inner)
                return checked[found]
        inverted = f"eco1_net_inverted_{len(inverters)}"
        inverters.append((f"eco1_invert_{len(inverters)}", found, inverted))
        print(f"eco cones: net {found} of the layout carries the complement of {leaf}, "
              f"so an inverter drives {inverted}", flush=True)
        checked[found] = ("made", inverted)
        return checked[found]

    # Copy the gates that no net of the layout stands for
    copied = []
    made = {}
    stack = [new.gates[name][1]["D"][0] for name in added + changed]
    stack += [net for _, _, net, _ in module_inputs]
    while stack:
        net = stack.pop()
        if net in made or reference(net) is not None:
            continue
        _, name, _ = new.driver[net]
        made[net] = f"eco1_net_{len(made)}"
        if name in copied:
            continue
        copied.append(name)
        cell, pins = new.gates[name]
        stack.extend(nets[0] for pin, nets in pins.items() if pin not in CELL_OUTPUTS)
    for name in copied:
        cell, pins = new.gates[name]
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS and nets[0] not in made:
                made[nets[0]] = f"eco1_net_{len(made)}"
    print(f"eco cones: {len(copied)} gates copied, {len(made)} nets made", flush=True)
    print(f"eco cones: {len(checked)} nets of the layout checked, "
          f"{sum(1 for found, ref in checked.items() if ref != ('net', found))} of them complemented", flush=True)

    def connection(net):
        if net in made:
            return ["made", made[net]]
        found = reference(net)
        return list(found)

    # List the release's cells that the import sweeps, and those that may be resized
    # The layout's netlist is walked as the import step walks the database: a changed register's old data net loses
    # that load, each net that the patch reads gains one, and a gate whose output net is left without a load goes,
    # with its inputs' drivers after it. The list is the frozen placement's exceptions, fixed before any layout step.
    reads = set()
    for name in copied + added + changed:
        cell, pins = new.gates[name]
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS or (name in changed and pin != "D") or (name in added and pin != "D"):
                continue
            found = connection(nets[0])
            if found[0] == "net":
                reads.add(found[1])
            elif found[0] == "register" and found[1] in layout.gates:
                reads.add(layout.gates[found[1]][1][found[2]][0])
    reads.update(found for _, found, _ in inverters)
    removed_cells, resizable = sweep_plan(layout, changed, reads)
    print(f"eco cones: {len(removed_cells)} cells of the layout swept", flush=True)
    print(f"eco cones: {len(resizable)} cells of the layout drive a net that the patch reads or load a net "
          f"that it drives", flush=True)
    write_frozen(args.frozen, removed_cells, args)

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        names = set(made.values()) | {inverted for _, _, inverted in inverters}
        out.write("set eco_nets {" + " ".join(tcl_word(name) for name in sorted(names)) + "}\n")
        out.write("set eco_registers_added {\n")
        for name in added:
            cell, pins = new.gates[name]
            data = tcl_word(" ".join(tcl_word(word) for word in connection(pins["D"][0])))
            out.write(f"    {{{tcl_word(name)} {cell} {data} "
                      f"{tcl_word(made.get(pins['QN'][0], '') if 'QN' in pins else '')}}}\n")
        out.write("}\n")
        out.write("set eco_registers_changed {\n")
        for name in changed:
            pins = new.gates[name][1]
            out.write(f"    {{{tcl_word(name)} {tcl_word(' '.join(tcl_word(w) for w in connection(pins['D'][0])))}}}\n")
        out.write("}\n")
        out.write("set eco_module_inputs {\n")
        for name, pin, net, layout_net in module_inputs:
            if net not in made:
                sys.exit(f"eco cones: input {pin} of kept module {name} is fed by no new gate")
            out.write(f"    {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(layout_net)} {tcl_word(made[net])}}}\n")
        out.write("}\n")
        out.write("set eco_removed {" + " ".join(tcl_word(name) for name in sorted(removed_cells)) + "}\n")
        out.write("set eco_neighbours {" + " ".join(tcl_word(name) for name in resizable) + "}\n")
        out.write("set eco_gates {\n")
        for name in copied:
            cell, pins = new.gates[name]
            terms = []
            for pin, nets in sorted(pins.items()):
                terms.append(tcl_word(pin) + " " + tcl_word(" ".join(tcl_word(w) for w in connection(nets[0]))))
            copy_name = "eco1_" + re.sub(r"\W", "_", name)
            out.write(f"    {{{tcl_word(copy_name)} {cell} {{{' '.join(terms)}}}}}\n")
        for copy_name, found, inverted in inverters:
            out.write(f"    {{{tcl_word(copy_name)} INVx1_ASAP7_75t_R {{{{A}} {{{{net}} {tcl_word(found)}}} "
                      f"{{Y}} {{{{made}} {tcl_word(inverted)}}}}}}}\n")
        out.write("}\n")
    for name in changed:
        print(f"eco cones: changed {name}")
    for name, pin, _, layout_net in module_inputs:
        print(f"eco cones: kept module input {name}.{pin} on {layout_net}")
    for name in added[:100]:
        print(f"eco cones: added {name}")


if __name__ == "__main__":
    main()
