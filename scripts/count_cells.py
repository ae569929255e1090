#!/usr/bin/env python3
"""Cell counts per unit of synthesized dsv_guard netlists."""

import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")


def read_modules(path):
    """Instances of each module: (type, name)."""
    modules = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            current = modules.setdefault(match.group(1), [])
            continue
        if re.match(r"\s*endmodule", line):
            current = None
            continue
        match = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($", line)
        if current is not None and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def flatten(modules, name, prefix=""):
    """Library cells of a module with their full names."""
    for kind, instance in modules[name]:
        if kind in modules:
            yield from flatten(modules, kind, f"{prefix}{instance}.")
        else:
            yield kind, prefix + instance


def unit_of(name):
    """First level of the name, with generate indexes dropped; cells of the top itself count as (top)."""
    first = re.split(r"[./]", name)[0]
    if "." not in name and "/" not in name or not first.startswith(("u_", "gen_")):
        return "(top)"
    return re.sub(r"\[\d+\]$", "[*]", first)


def main():
    counts = {}
    for argument in sys.argv[1:]:
        path = Path(argument)
        label = path.stem
        print(f"count_cells: reading {path}", flush=True)
        modules = read_modules(path)
        tally = Counter()
        for kind, instance in flatten(modules, "dsv_guard"):
            if kind not in MACROS:
                tally[unit_of(instance)] += 1
        counts[label] = tally
    labels = list(counts)
    units = sorted(set().union(*counts.values()), key=lambda unit: -counts[labels[-1]][unit])
    print(f"{'unit':28s}" + "".join(f"{label:>18s}" for label in labels))
    for unit in units:
        print(f"{unit:28s}" + "".join(f"{counts[label][unit]:>18,d}" for label in labels))
    print(f"{'total':28s}" + "".join(f"{sum(counts[label].values()):>18,d}" for label in labels))


if __name__ == "__main__":
    main()
