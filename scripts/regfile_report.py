#!/usr/bin/env python3
"""Join the register-file and coefficient-loop slack reports of the slow and fast corners into one table."""

import argparse
import re
import sys

PORTS = ["R0", "R1", "R2", "W0", "W1", "L0", "L1", "L2"]
CHECKS = ["setup", "hold"]
CORNERS = {"slow": "SS", "fast": "FF"}
SETTINGS = ["corner", "database", "parasitics", "clocks"]
ANNOTATION = ["unannotated", "partly unannotated"]

SUMMARY_HEADER = re.compile(r"^Startpoint\s+Endpoint\s+Slack$")
RULE = re.compile(r"^-+$")
SUMMARY_LINE = re.compile(r"^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?\d+(?:\.\d+)?)$")
MATCH_LINE = re.compile(r"^match (\S+) (\d+)$")
ANNOTATION_LINE = re.compile(r"^Found (\d+) (partially )?unannotated drivers\.$")
PORT_LINE = re.compile(r"^port (\S+) (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    settings = {}
    matches = {}
    worst = {}
    section = None
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.rstrip("\n").strip()
            where = f"{path}:{number}"
            if not line or SUMMARY_HEADER.match(line) or RULE.match(line):
                continue
            match = PORT_LINE.match(line)
            if match:
                section = (match.group(1), match.group(2))
                if section[0] not in PORTS or section[1] not in CHECKS:
                    raise ReportError(f"{where}: unknown port or check: {line}")
                if section in worst:
                    raise ReportError(f"{where}: {section[0]} {section[1]} reported twice")
                worst[section] = None
                continue
            match = MATCH_LINE.match(line)
            if match:
                matches[match.group(1)] = int(match.group(2))
                continue
            match = ANNOTATION_LINE.match(line)
            if match and section is None:
                key = "partly unannotated" if match.group(2) else "unannotated"
                settings[key] = int(match.group(1))
                continue
            match = SUMMARY_LINE.match(line)
            if match and section is not None:
                start, end, slack = match.group(1), match.group(2), float(match.group(3))
                if worst[section] is None or slack < worst[section][0]:
                    worst[section] = (slack, start, end)
                continue
            key = line.split(" ", 1)[0]
            if key in SETTINGS and section is None and " " in line:
                settings[key] = line.split(" ", 1)[1]
                continue
            raise ReportError(f"{where}: line not understood: {line}")

    missing = [key for key in SETTINGS + ANNOTATION if key not in settings]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    for pattern, count in matches.items():
        if count == 0:
            raise ReportError(f"{path}: {pattern} matches nothing")
    for port in PORTS:
        for check in CHECKS:
            if (port, check) not in worst:
                raise ReportError(f"{path}: {port} {check} is missing")
            if worst[(port, check)] is None:
                raise ReportError(f"{path}: {port} {check} has no path")
    return settings, matches, worst


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="report of the slow corner")
    parser.add_argument("fast", help="report of the fast corner")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        reports = {"slow": read_report(args.slow), "fast": read_report(args.fast)}
    except (OSError, ReportError) as error:
        sys.exit(f"regfile_report: {error}")

    for corner, (settings, _, _) in reports.items():
        if settings["corner"] != corner:
            sys.exit(f"regfile_report: the {corner} report is of corner {settings['corner']}")
    for key in ["database", "clocks"]:
        if reports["slow"][0][key] != reports["fast"][0][key]:
            sys.exit(f"regfile_report: the corners differ in {key}")

    def source(corner):
        settings = reports[corner][0]
        parasitics = settings["parasitics"]
        text = "estimated from placement" if parasitics == "placement" else f"from {parasitics}"
        missing = settings["unannotated"] + settings["partly unannotated"]
        if missing:
            text += f" ({missing} drivers without them, listed in regfile_{corner}_unannotated.txt)"
        return text

    settings = reports["slow"][0]
    lines = ["Register-file and coefficient-loop slack", "========================================", ""]
    lines.append(f"Timed on {settings['database']} with {settings['clocks']} clocks, slow-corner parasitics "
                 f"{source('slow')} and fast-corner parasitics {source('fast')}. Slack is in ps. "
                 "R0 to R2 are the read ports and W0 and W1 the write ports of the register-file slices; L0 is "
                 "the lanes' products to the reduction tree's pair sums, L1 the coefficient to its broadcast "
                 "copies and L2 each copy to its lanes' coefficient registers.")
    lines.append("")

    header = ["port", "check", "corner", "slack", "startpoint", "endpoint"]
    rows = []
    worst_setup = None
    worst_hold = None
    for port in PORTS:
        for check in CHECKS:
            for corner, library in CORNERS.items():
                slack, start, end = reports[corner][2][(port, check)]
                rows.append([port, check, library, f"{slack:.2f}", start, end])
                if check == "setup" and (worst_setup is None or slack < worst_setup):
                    worst_setup = slack
                if check == "hold" and (worst_hold is None or slack < worst_hold):
                    worst_hold = slack
    lines += rst_table(header, rows)
    lines.append("")

    with open(args.out, "w") as table:
        table.write("\n".join(lines))
    print(f"regfile_report: worst setup {worst_setup:.2f} ps, worst hold {worst_hold:.2f} ps, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
