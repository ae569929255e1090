#!/usr/bin/env python3
"""Design description of an ECO build"""

import argparse
import json
import os


def moved(path, folder, root):
    """The path's copy under the ECO's folder, for a file of root/"""
    if path.split("/")[0] == root:
        return os.path.join(folder, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the release's design description")
    parser.add_argument("folder", help="the ECO's build folder, which holds the patched rtl/ and tb/")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # Point the RTL and the testbench at their patched copies
    design["files"] = [moved(path, args.folder, "rtl") for path in design["files"]]
    design["inc"] = [moved(path, args.folder, "rtl") for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.folder, "tb") for path in bench["files"]]
    bench["inc"] = [moved(path, args.folder, "tb") for path in bench["inc"]]
    for path in design["files"] + bench["files"]:
        if not os.path.exists(path):
            raise SystemExit(f"eco design: {path} is missing")

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    print(f"eco design: {len(design['files'])} RTL files and {len(bench['files'])} testbench files from {args.folder}")


if __name__ == "__main__":
    main()
