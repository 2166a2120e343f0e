#!/usr/bin/env python3
"""Stream the routed DEF to GDS and merge the cells' layouts into it (KLayout)."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"]
# The kit ships no layout for its memories: their cells keep the LEF pins alone.
NO_LAYOUT = ["fakeram*"]


def masters_in_def(path):
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        raise SystemExit(f"merge_gds: no components found in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef = os.path.join(PLATFORM, "lef")
    options.lefdef_config.lef_files = [
        os.path.join(lef, "asap7_tech_1x_201209.lef"),
        os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + [os.path.join(lef, f"{macro}.lef") for macro in MACROS]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: {top.name} read from {args.def_file}")

    library = db.Layout()
    for name in ("L", "SL"):
        library.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))

    missing = []
    merged = 0
    for master in sorted(masters_in_def(args.def_file)):
        cell = layout.cell(master)
        if cell is None:
            missing.append(f"{master} (not in the streamed DEF)")
            continue
        source = library.cell(master)
        if source is None:
            if not any(fnmatch.fnmatch(master, pattern) for pattern in NO_LAYOUT):
                missing.append(master)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        print("merge_gds: no layout for " + ", ".join(missing), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {merged} cell layouts merged, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
