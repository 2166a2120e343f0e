#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own sources."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json inside the patched copy")
    parser.add_argument("--copy", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--period-ns", type=float, help="main clock period of a speed grade, for the bench and the targets")
    parser.add_argument("--sdc", help="the speed grade's functional constraints")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    moved = 0
    for group in (design, design["bench"]):
        paths = []
        for path in group["files"]:
            copied = os.path.join(args.copy, path)
            if os.path.isfile(copied):
                paths.append(copied)
                moved += 1
            elif os.path.isfile(path):
                paths.append(path)
            else:
                sys.exit(f"eco_design: {path} is neither in {args.copy} nor in the project")
        group["files"] = paths

    if not any(path.startswith(args.copy) for path in design["files"]):
        sys.exit("eco_design: no RTL file of the copy is listed")

    if args.period_ns is not None:
        main_clock = design["clocks"][0]
        main_clock["period_ns"] = args.period_ns
        main_clock["target_ns"] = args.period_ns
    if args.sdc is not None:
        if not os.path.isfile(args.sdc):
            sys.exit(f"eco_design: no constraints {args.sdc}")
        design["flow"]["sdc"] = [args.sdc]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {moved} files point into {args.copy}")


if __name__ == "__main__":
    main()
