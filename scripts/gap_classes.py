#!/usr/bin/env python3
"""Failing setup endpoints of a gap report (flow/report_gap.tcl) by stage class: count and worst slack.

Every line of the report must parse, and the report must end with its count line, else this fails.
"""
import argparse
import re
import sys

MACROS = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
LANE_PRODUCTS = re.compile(r"\.u_lane\.(rr|ii|ri|ir)_(high|low)_q")

# class, test on (start, start_cell, end, end_cell), in the order they are tried
CLASSES = [
    ("clock gate enable", lambda s, sc, e, ec: bool(CLOCK_GATE.match(ec))),
    ("bank or memory read (macro to register)", lambda s, sc, e, ec: bool(MACROS.match(sc))),
    ("memory input (register to macro)", lambda s, sc, e, ec: bool(MACROS.match(ec))),
    ("port register (input or output budget)", lambda s, sc, e, ec: sc == "port" or ec == "port"),
    ("lane multiplier first stage (register-file read to partial products)",
     lambda s, sc, e, ec: bool(LANE_PRODUCTS.search(e))),
    ("lane, later stages", lambda s, sc, e, ec: ".u_lane." in e),
    ("register-file write port", lambda s, sc, e, ec: ".u_vrf_slice." in e),
    ("register-file read port, other loads", lambda s, sc, e, ec: ".u_vrf_slice." in s),
    ("compare unit step", lambda s, sc, e, ec: "u_compare_unit." in e or "u_compare_unit." in s),
]


def unit(name):
    parts = name.replace("\\", "").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:depth + 1])
    return "(top)"


def classify(start, start_cell, end, end_cell):
    for name, test in CLASSES:
        if test(start, start_cell, end, end_cell):
            return name
    return "other, ending in " + unit(end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", default="Failing setup endpoints by class")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = None
    count = None
    classes = {}
    lines = open(args.report).read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("# failing endpoints "):
            count = int(line.split()[-1])
            continue
        if line.startswith("# corner "):
            header = line[2:]
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{args.report}:{number}: not a report line: {line!r}")
        slack, start, start_cell, end, end_cell = fields
        try:
            slack = float(slack)
        except ValueError:
            sys.exit(f"{args.report}:{number}: slack {slack!r} is not a number")
        name = classify(start, start_cell, end, end_cell)
        entry = classes.setdefault(name, [0, slack, start, end])
        entry[0] += 1
        if slack < entry[1]:
            entry[1:] = [slack, start, end]
    if header is None or count is None:
        sys.exit(f"{args.report}: no header or no count line; the report was cut short")
    total = sum(entry[0] for entry in classes.values())
    if total != count:
        sys.exit(f"{args.report}: {total} lines for {count} failing endpoints")

    rows = sorted(classes.items(), key=lambda item: item[1][1])
    width = max([len(name) for name in classes] + [5])
    rule = f"{'=' * width} ========= =========="
    text = [args.title, "", header, "", rule, f"{'class':<{width}} endpoints worst (ps)", rule]
    for name, (number, worst, start, end) in rows:
        text.append(f"{name:<{width}} {number:>9} {worst:>10.1f}")
    text.append(f"{'all':<{width}} {count:>9} {min([e[1] for e in classes.values()] + [0.0]):>10.1f}")
    text.append(rule)
    text.append("")
    text.append("Worst path of each class (start, end):")
    text.append("")
    for name, (number, worst, start, end) in rows:
        text.append(f"- {name}: {worst:.1f} ps, {start} to {end}")
    open(args.out, "w").write("\n".join(text) + "\n")
    print("\n".join(text[:len(rows) + 8]))


if __name__ == "__main__":
    main()
