#!/usr/bin/env python3
"""One line for each path of an OpenSTA path report: slack, logic levels, start, end and their units."""
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def unit(name):
    parts = name.replace("\\", "").split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:depth + 1])
    return "(top)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_summary.py REPORT")
    text = open(sys.argv[1]).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    rows = []
    for block in blocks:
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (start and end and slack):
            continue
        outputs = re.findall(r"\s[\^v]\s+(\S+)/(\w+) \((\S+)\)", block)
        levels = sum(1 for inst, pin, cell in outputs if pin in OUTPUT_PINS) - 1
        buffers = sum(1 for inst, pin, cell in outputs if pin in OUTPUT_PINS and re.match(r"(BUF|HB|INV)", cell))
        rows.append((float(slack.group(1)), levels, buffers, start.group(1), end.group(1)))
    if not rows:
        sys.exit(f"{sys.argv[1]}: no paths")
    print("slack_ps\tlevels\tbuffers\tstart_unit\tend_unit\tstart\tend")
    for slack, levels, buffers, start, end in sorted(rows):
        print(f"{slack:.1f}\t{levels}\t{buffers}\t{unit(start)}\t{unit(end)}\t{start}\t{end}")


if __name__ == "__main__":
    main()
