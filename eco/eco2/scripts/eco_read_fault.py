#!/usr/bin/env python3
"""Put ECO 1's first read path fault back into a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="ECO 1's final netlist")
    parser.add_argument("faulted", help="the copy to write")
    parser.add_argument("--gate", default="eco1__069838_")
    parser.add_argument("--pin", default="C")
    parser.add_argument("--expect", default="_022547_", help="net that the pin must read now")
    parser.add_argument("--net", default="_014870_", help="net that the pin reads in the copy")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the gate's statement
    start = re.search(r"\n\s*(\w+)\s+" + re.escape(args.gate) + r"\s*\(", text)
    if start is None:
        sys.exit(f"eco read fault: no gate {args.gate} in {args.netlist}")
    end = text.index(";", start.end())
    statement = text[start.end():end]
    print(f"eco read fault: {args.gate} is a {start.group(1)}", flush=True)

    # Check the connection that the fix made
    found = re.search(r"\." + re.escape(args.pin) + r"\(\s*([^()\s]+)\s*\)", statement)
    if found is None:
        sys.exit(f"eco read fault: {args.gate} has no pin {args.pin}")
    if found.group(1) != args.expect:
        sys.exit(f"eco read fault: {args.gate}.{args.pin} reads {found.group(1)}, not {args.expect}")
    if not re.search(r"\bwire\s+" + re.escape(args.net) + r"\s*;", text):
        sys.exit(f"eco read fault: no net {args.net} in {args.netlist}")

    # Move the pin to the other net
    moved = statement[:found.start(1)] + args.net + statement[found.end(1):]
    with open(args.faulted, "w") as out:
        out.write(text[:start.end()] + moved + text[end:])
    print(f"eco read fault: {args.gate}.{args.pin} moved from {args.expect} to {args.net} in {args.faulted}")


if __name__ == "__main__":
    main()
