#!/usr/bin/env python3
"""Activity of a window from two SAIF files"""

import argparse
import re
import sys

TIMES = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="SAIF of the run stopped at the window's start")
    parser.add_argument("end", help="SAIF of the same run stopped at the window's end")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/bench/dut")
    parser.add_argument("--out", required=True, help="SAIF of the window")
    args = parser.parse_args()

    # Only the design's nets are subtracted
    # Nets of the bench around it, such as the plusargs that set the two ends, differ between the runs and are copied
    # from the end file.
    scope = args.scope.split("/")
    path = []
    nets = 0
    window = None
    with open(args.start) as start, open(args.end) as end, open(args.out, "w") as out:
        for number, (early, late) in enumerate(zip(start, end), 1):
            early_times = TIMES.findall(early)
            late_times = TIMES.findall(late)
            early_duration = DURATION.match(early.strip())
            late_duration = DURATION.match(late.strip())

            # Follow the instance path
            balance = early.count("(") - early.count(")")
            if balance > 0:
                path.append(early.split()[1] if early.strip().startswith("(INSTANCE ") else "(")
            for _ in range(-balance):
                path.pop()
            inside = [name for name in path if name != "("][:len(scope)] == scope

            # Subtract the counts and times of each net
            if (early_times or late_times) and not inside:
                if TIMES.sub("", early) != TIMES.sub("", late):
                    sys.exit(f"saif window: FAIL line {number} names another net in the two files")
                out.write(late)
            elif early_times or late_times:
                if TIMES.sub("", early) != TIMES.sub("", late) or [k for k, _ in early_times] != [k for k, _ in late_times]:
                    sys.exit(f"saif window: FAIL line {number} names another net in the two files")
                differences = {}
                for (key, before), (_, after) in zip(early_times, late_times):
                    if int(after) < int(before):
                        sys.exit(f"saif window: FAIL line {number}: {key} falls from {before} to {after}")
                    differences[key] = str(int(after) - int(before))
                out.write(TIMES.sub(lambda m: f"({m.group(1)} {differences[m.group(1)]})", late))
                nets += 1
            elif early_duration and late_duration:
                window = int(late_duration.group(1)) - int(early_duration.group(1))
                if window <= 0:
                    sys.exit(f"saif window: FAIL the end file is not later than the start ({window})")
                out.write(f"(DURATION {window})\n")
            elif early != late:
                sys.exit(f"saif window: FAIL line {number} differs outside a net: {early.strip()!r}, {late.strip()!r}")
            else:
                out.write(late)

        # Both files must end together
        if start.readline() or end.readline():
            sys.exit("saif window: FAIL the two files have different lengths")

    if window is None:
        sys.exit("saif window: FAIL no DURATION in the files")
    if nets == 0:
        sys.exit(f"saif window: FAIL no net under {args.scope} in the files")
    print(f"saif window: {nets} nets, duration {window} time units")


if __name__ == "__main__":
    main()
