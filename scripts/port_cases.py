#!/usr/bin/env python3
"""Verdicts of a port test's cases"""

import argparse
import re
import sys
from pathlib import Path

DESIGNS = ("rtl", "synth", "final")
# A mutant run is judged like a design, and must fail
RUNS = DESIGNS + ("mutant",)


def verdict(log, label, case):
    """Return the case's last verdict line without its prefix, or None when the log holds none."""
    if not log.is_file():
        return None
    pattern = re.compile(r"^" + re.escape(label) + r" case " + re.escape(case) + r": ((PASS|FAIL).*)$")
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            found = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the test's folder, with a log a case under each design")
    parser.add_argument("--label", required=True, help="the name that the testbench's verdict lines start with")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--designs", nargs="+", choices=RUNS, default=list(DESIGNS))
    args = parser.parse_args()

    # Hold every case to a pass, and every case of a mutant to a failure
    missed = 0
    for design in args.designs:
        wanted = "FAIL" if design == "mutant" else "PASS"
        passed = failed = absent = 0
        for case in args.cases:
            line = verdict(args.folder / design / f"{case}.log", args.label, case)
            ok = line is not None and line.startswith(wanted)
            if line is None:
                absent += 1
            elif line.startswith("PASS"):
                passed += 1
            else:
                failed += 1
            print(f"{args.label} {design} {case}: {line or 'no verdict'}{'' if ok else f'  <- not {wanted}'}")
            missed += not ok
        print(f"{args.label} {design}: {passed} passed, {failed} failed, {absent} without a verdict")

    total = len(args.designs) * len(args.cases)
    designs = ", ".join(args.designs)
    if missed:
        print(f"{args.label}: FAIL, {missed} of {total} case runs without the verdict wanted ({designs})")
        return 1
    print(f"{args.label}: PASS, {total} case runs with the verdict wanted ({designs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
