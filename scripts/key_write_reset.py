#!/usr/bin/env python3
"""Verdicts of the key write reset test's cases"""

import argparse
import re
import sys
from pathlib import Path

DESIGNS = ("rtl", "synth", "final", "mutant")
VERDICT = re.compile(r"^key write reset: ((PASS|FAIL).*)$")
TRIAL = re.compile(r"^key write reset: trial (\S+): .*; FAIL$")


def read_log(log):
    """Return the log's last verdict without its prefix, or None, and the offsets of its failed trials."""
    if not log.is_file():
        return None, []
    found = None
    failed = []
    for line in log.read_text(errors="replace").splitlines():
        match = VERDICT.match(line)
        if match:
            found = match.group(1)
        match = TRIAL.match(line)
        if match:
            failed.append(match.group(1))
    return found, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the test's folder, with a log a case under each design")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--designs", nargs="+", choices=DESIGNS, default=["rtl", "synth", "final"])
    args = parser.parse_args()

    # Hold every design to a pass, and the mutant to a failure
    missed = 0
    for design in args.designs:
        wanted = "FAIL" if design == "mutant" else "PASS"
        met = failed_runs = absent = 0
        for case in args.cases:
            line, trials = read_log(args.folder / design / f"{case}.log")
            ok = line is not None and line.startswith(wanted)
            if line is None:
                absent += 1
            elif ok:
                met += 1
            else:
                failed_runs += 1
            where = f", failed trials {' '.join(trials)}" if trials else ""
            print(f"key write reset {design} {case}: {line or 'no verdict'}{where}"
                  f"{'' if ok else f'  <- not {wanted}'}")
            missed += not ok
        if design == "mutant":
            print(f"key write reset mutant: {met} cases caught, {failed_runs} passed, {absent} without a verdict")
        else:
            print(f"key write reset {design}: {met} passed, {failed_runs} failed, {absent} without a verdict")

    total = len(args.designs) * len(args.cases)
    designs = ", ".join(args.designs)
    if missed:
        print(f"key write reset: FAIL, {missed} of {total} case runs without the verdict wanted ({designs})")
        return 1
    print(f"key write reset: PASS, {total} case runs with the verdict wanted ({designs})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
