#!/usr/bin/env python3
"""Verdicts of the ring reset test's cases"""

import argparse
import re
import sys
from pathlib import Path

DESIGNS = ("rtl", "synth", "final")


def verdict(log, case):
    """Return the case's verdict line without its prefix, or None when the log holds none."""
    if not log.is_file():
        return None
    pattern = re.compile(r"^ring reset case " + re.escape(case) + r": ((PASS|FAIL).*)$")
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            found = match.group(1)
    return found


def pairs(values):
    """Split DESIGN/CASE arguments into a set of pairs."""
    result = set()
    for value in values:
        design, _, case = value.partition("/")
        if design not in DESIGNS or not case:
            sys.exit(f"ring reset: bad design and case {value!r}")
        result.add((design, case))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the test's folder, with a log a case under each design")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--expect-fail", nargs="*", default=[], metavar="DESIGN/CASE",
                        help="cases that must end with FAIL")
    parser.add_argument("--unheld", nargs="*", default=[], metavar="DESIGN/CASE",
                        help="cases whose verdict is printed and not held, though it must exist")
    args = parser.parse_args()
    expect_fail = pairs(args.expect_fail)
    unheld = pairs(args.unheld)

    # Hold each case to its expected verdict
    missed = 0
    for design in DESIGNS:
        passed = failed = absent = 0
        for case in args.cases:
            line = verdict(args.folder / design / f"{case}.log", case)
            if line is None:
                absent += 1
                outcome, ok = "no verdict", False
            else:
                outcome = line
                if line.startswith("PASS"):
                    passed += 1
                else:
                    failed += 1
                if (design, case) in unheld:
                    ok = True
                elif (design, case) in expect_fail:
                    ok = line.startswith("FAIL")
                else:
                    ok = line.startswith("PASS")
            note = ""
            if (design, case) in unheld:
                note = " (not held)"
            elif (design, case) in expect_fail:
                note = " (expected to fail)"
            print(f"ring reset {design} {case}: {outcome}{note}{'' if ok else '  <- unexpected'}")
            missed += not ok
        print(f"ring reset {design}: {passed} passed, {failed} failed, {absent} without a verdict")

    total = len(DESIGNS) * len(args.cases)
    if missed:
        print(f"ring reset: FAIL, {missed} of {total} case runs not as expected")
        return 1
    print(f"ring reset: PASS, {total} case runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
