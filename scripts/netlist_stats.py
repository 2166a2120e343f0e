#!/usr/bin/env python3
"""Cell count by unit and threshold-voltage mix of a flat gate netlist."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def unit_of(name):
    """Top-level instance that holds a named cell, with generate scopes kept."""
    parts = name.lstrip("\\").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:depth + 1])
    return "(top)"


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-out", default="", metavar="REGEX",
                        help="masters not counted, such as tap and filler cells of a layout's netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    readers = collections.defaultdict(list)
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if args.leave_out and re.match(args.leave_out, master):
            continue
        name = name.strip()
        cells[name] = master
        for pin, net in CONNECTION.findall(connections):
            for bit in split_bits(net):
                if not bit:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = name
                else:
                    readers[name].append(bit)
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")

    # Unnamed logic belongs to the unit of the nearest named cell that it feeds.
    label = {name: unit_of(name) for name in cells if not name.lstrip("\\").startswith("_")}
    queue = collections.deque(label)
    while queue:
        name = queue.popleft()
        for net in readers[name]:
            source = drivers.get(net)
            if source is not None and source not in label:
                label[source] = label[name]
                queue.append(source)
    for name in cells:
        label.setdefault(name, "(top)")

    counts = collections.Counter()
    groups = collections.Counter()
    slvt = standard = 0
    for name, master in cells.items():
        unit = label[name]
        counts[unit] += 1
        groups[re.sub(r"\[\d+\]", "[*]", unit)] += 1
        if master in args.macros:
            continue
        standard += 1
        slvt += master.endswith("_SL")

    share = 100.0 * slvt / standard
    with open(args.out, "w") as report:
        report.write(f"cells {len(cells)}\nstandard_cells {standard}\nslvt_cells {slvt}\nslvt_pct {share:.1f}\n\n")
        report.write("unit\tcells\n")
        for unit, count in sorted(groups.items(), key=lambda item: -item[1]):
            report.write(f"{unit}\t{count}\n")
        report.write("\ninstance\tcells\n")
        for unit, count in sorted(counts.items()):
            report.write(f"{unit}\t{count}\n")
    print(f"{len(cells)} cells, SLVT {share:.1f}% of {standard} standard cells; by unit in {args.out}")
    if share > args.slvt_limit:
        sys.exit(f"SLVT share {share:.1f}% is over {args.slvt_limit}%")


if __name__ == "__main__":
    main()
