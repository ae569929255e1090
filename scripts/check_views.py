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
        port, check, slack = line.split()
        arcs[(port, check)] = None if slack == "none" else float(slack)
    return arcs


def compare_arcs(block_report, model_report, tolerance):
    """Fail where the model's slack differs from the block's by more than the tolerance, or either has no path."""
    block = read_arcs(block_report)
    model = read_arcs(model_report)
    if not block:
        sys.exit(f"views check model: FAIL no arcs in {block_report}")
    failures = 0
    print(f"views check model: {'port':<22} {'check':<6} {'block':>9} {'model':>9} {'difference':>10}")
    for key, block_slack in block.items():
        model_slack = model.get(key)
        if block_slack is None or model_slack is None:
            print(f"views check model: {key[0]:<22} {key[1]:<6} {str(block_slack):>9} {str(model_slack):>9}"
                  f" {'no path':>10} FAIL")
            failures += 1
            continue
        difference = model_slack - block_slack
        verdict = "FAIL" if abs(difference) > tolerance else "pass"
        failures += verdict == "FAIL"
        print(f"views check model: {key[0]:<22} {key[1]:<6} {block_slack:9.2f} {model_slack:9.2f}"
              f" {difference:10.2f} {verdict}")
    if failures:
        sys.exit(f"views check model: FAIL {failures} of {len(block)} arcs off by more than {tolerance} ps"
                 " or without a path")
    print(f"views check model: pass, {len(block)} arcs within {tolerance} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top around the block's timing model")
    wrapper.add_argument("netlist", type=Path)
    wrapper.add_argument("wrapper", type=Path)
    arcs = commands.add_parser("arcs", help="model arcs against the block's")
    arcs.add_argument("block", type=Path)
    arcs.add_argument("model", type=Path)
    arcs.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.wrapper)
    else:
        compare_arcs(arguments.block, arguments.model, arguments.tolerance)


if __name__ == "__main__":
    main()
