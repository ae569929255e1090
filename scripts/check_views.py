#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import sys
from pathlib import Path


def write_wrapper(netlist, wrapper):
    """Write a top that holds the block as one cell, with the block's ports."""
    text = netlist.read_text()
    header = re.search(r"^module\s+dsv_guard\s*\((.*?)\);(.*?)^\s*(?:wire|assign|endmodule)\b", text, re.S | re.M)
    if not header:
        sys.exit(f"views check model: FAIL no module dsv_guard in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*\w+)\s*;", header.group(2), re.M)
    lines = [f"module dsv_guard_wrapper ({', '.join(ports)});"]
    lines += [f" {declaration};" for declaration in declarations]
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines += [f" dsv_guard u_block ({connections});", "endmodule"]
    wrapper.write_text("\n".join(lines) + "\n")
    print(f"views check model: wrapper with {len(ports)} ports written to {wrapper}")


def read_arcs(path):
    arcs = {}
    for line in path.read_text().splitlines():
        group, port, check, slack = line.split()
        arcs[(group, port, check)] = None if slack == "none" else float(slack)
    return arcs


def compare_arcs(block_report, model_report, corner, tolerance, table):
    """Fail where the model's slack differs from the block's by more than the tolerance, or one side has no path."""
    block = read_arcs(block_report)
    model = read_arcs(model_report)
    if not block:
        sys.exit(f"views check model {corner}: FAIL no arcs in {block_report}")
    groups = {}
    failures = 0
    for key, block_slack in block.items():
        group, port, check = key
        summary = groups.setdefault(group, {"arcs": 0, "untimed": 0, "largest": 0.0, "worst": ""})
        model_slack = model.get(key, "missing")
        if block_slack is None and model_slack is None:
            summary["untimed"] += 1
            continue
        if block_slack is None or model_slack is None or model_slack == "missing":
            print(f"views check model {corner}: FAIL {port} {check} block {block_slack} model {model_slack}")
            failures += 1
            continue
        difference = model_slack - block_slack
        summary["arcs"] += 1
        if abs(difference) > abs(summary["largest"]):
            summary["largest"] = difference
            summary["worst"] = f"{port} {check}"
        if abs(difference) > tolerance:
            print(f"views check model {corner}: FAIL {port} {check} block {block_slack:.2f} model {model_slack:.2f}"
                  f" difference {difference:.2f}")
            failures += 1

    # Largest difference of each group
    print(f"views check model {corner}: {'group':<11} {'arcs':>5} {'untimed':>8} {'largest':>8}  arc")
    lines = []
    for group, summary in groups.items():
        print(f"views check model {corner}: {group:<11} {summary['arcs']:5d} {summary['untimed']:8d}"
              f" {summary['largest']:8.2f}  {summary['worst']}")
        lines.append(f"{corner} {group} {summary['arcs']} {summary['untimed']} {summary['largest']:.2f} {summary['worst']}")
        if summary["arcs"] == 0:
            print(f"views check model {corner}: FAIL no timed arc in group {group}")
            failures += 1
    table.write_text("\n".join(lines) + "\n")
    if failures:
        sys.exit(f"views check model {corner}: FAIL {failures} of {len(block)} arcs off by more than {tolerance} ps,"
                 " without a path on one side, or in a group without arcs")
    print(f"views check model {corner}: pass, {len(block)} arcs within {tolerance} ps")


def summarize(tables):
    """Print the largest difference of each group at each corner."""
    print(f"views check model: {'corner':<6} {'group':<11} {'arcs':>5} {'untimed':>8} {'largest':>8}  arc")
    for table in tables:
        for line in table.read_text().splitlines():
            corner, group, arcs, untimed, largest, *worst = line.split()
            print(f"views check model: {corner:<6} {group:<11} {arcs:>5} {untimed:>8} {largest:>8}  {' '.join(worst)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top around the block's timing model")
    wrapper.add_argument("netlist", type=Path)
    wrapper.add_argument("wrapper", type=Path)
    arcs = commands.add_parser("arcs", help="model arcs against the block's")
    arcs.add_argument("block", type=Path)
    arcs.add_argument("model", type=Path)
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--tolerance", type=float, required=True, help="ps")
    arcs.add_argument("--table", type=Path, required=True, help="largest difference of each group")
    summary = commands.add_parser("summary", help="largest differences of every corner")
    summary.add_argument("tables", type=Path, nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.wrapper)
    elif arguments.command == "arcs":
        compare_arcs(arguments.block, arguments.model, arguments.corner, arguments.tolerance, arguments.table)
    else:
        summarize(arguments.tables)


if __name__ == "__main__":
    main()
