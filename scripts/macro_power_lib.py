#!/usr/bin/env python3
"""Macro Liberty for power analysis"""

import re
import sys


def strip_groups(text, name):
    """Remove each group 'name() { ... }' with its nested braces."""
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    # Copy a macro view without its own power, which sign-off adds from the specification
    if len(sys.argv) != 3:
        sys.exit("usage: macro_power_lib.py SOURCE.lib COPY.lib")
    source, copy = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Drop internal power and leakage
    text, internal = strip_groups(text, "internal_power")
    text, leakage_groups = strip_groups(text, "leakage_power")
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", text)

    # Check that no power figure is left
    if re.search(r"\b(internal_power|rise_power|fall_power|leakage_power)\s*\(", text):
        sys.exit(f"macro power lib: {source}: power tables are left")
    if re.search(r"\bcell_leakage_power\s*:\s*(?!0\b)[-0-9.]", text):
        sys.exit(f"macro power lib: {source}: leakage is left")

    with open(copy, "w") as handle:
        handle.write(text)
    print(f"macro power lib: {copy}: {internal} internal power groups and "
          f"{leakage + leakage_groups} leakage figures removed")


if __name__ == "__main__":
    main()
