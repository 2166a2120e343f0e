#!/usr/bin/env python3
"""Table of the worst setup slack at SS and hold slack at FF at each interface, in both modes."""
import argparse
import sys

from regfile_report import rst_table

COLUMNS = [("func", "slow", "max", "func setup SS"), ("func", "fast", "min", "func hold FF"),
           ("shift", "slow", "max", "shift setup SS"), ("shift", "fast", "min", "shift hold FF")]


def read_report(path, corner):
    slacks = {}
    with open(path) as report:
        head = report.readline().split()
        if len(head) < 2 or head[:2] != ["corner", corner]:
            raise ValueError(f"{path}: not a report of the {corner} corner")
        for number, line in enumerate(report, 2):
            words = line.split()
            if len(words) == 4 and words[3] == "none":
                slacks[tuple(words[:3])] = None
            elif len(words) == 6:
                slacks[tuple(words[:3])] = (float(words[3]), words[4], words[5])
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if not slacks:
        raise ValueError(f"{path}: no interface")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FILE"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {}
    try:
        for mode, corner, path in args.report:
            reports[(mode, corner)] = read_report(path, corner)
    except (OSError, ValueError) as error:
        sys.exit(f"interface_slack: {error}")
    for mode, corner, _, _ in COLUMNS:
        if (mode, corner) not in reports:
            sys.exit(f"interface_slack: no report of {mode} at the {corner} corner")

    keys = sorted({key[:2] for report in reports.values() for key in report}, key=lambda key: (key[0], key[1]))
    rows = []
    worst = {}
    for interface, direction in keys:
        row = [interface, direction]
        for mode, corner, delay, title in COLUMNS:
            found = reports[(mode, corner)].get((interface, direction, delay))
            row.append("no path" if found is None else f"{found[0]:.2f}")
            if found is not None and (title not in worst or found[0] < worst[title][0]):
                worst[title] = (found[0], found[1], found[2])
        rows.append(row)
    lines = ["Port slack by interface", "=======================", "",
             "Worst slack in ps of the paths from each interface's inputs and to its outputs.", ""]
    lines += rst_table(["interface", "ports"] + [column[3] for column in COLUMNS], rows)
    lines += ["", "Worst path of each column:", ""]
    lines += [f"- {title}: {slack:.2f} ps, {start} to {end}" for title, (slack, start, end) in worst.items()]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"interface_slack: written to {args.out}")


if __name__ == "__main__":
    main()
