#!/usr/bin/env python3
"""Reset unknowns check, read from the simulation log"""

import re
import sys

MINIMUM_CORE_CYCLES = 300
MINIMUM_RING_CYCLES = 50


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: xcheck.py LOG")
    try:
        with open(sys.argv[1]) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")

    # Show every unknown the testbench found
    for line in lines:
        if line.startswith("xcheck:") and "unknown" in line and "unknowns" not in line:
            print(line)

    # Require the closing count and the verdict, since a run cut short prints neither
    counts = [re.match(r"xcheck: checked (\d+) clk cycles and (\d+) ring_clk cycles, (\d+) unknowns", line)
              for line in lines]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"the simulation gave no cycle count (see {sys.argv[1]})")
    core, ring, unknowns = map(int, counts[0].groups())
    if core < MINIMUM_CORE_CYCLES or ring < MINIMUM_RING_CYCLES:
        fail(f"only {core} clk and {ring} ring_clk cycles were checked")
    if unknowns or "xcheck: pass" not in lines:
        fail(f"{unknowns} unknown outputs after reset")
    print(f"xcheck: pass, {core} clk and {ring} ring_clk cycles without an unknown output")


if __name__ == "__main__":
    main()
