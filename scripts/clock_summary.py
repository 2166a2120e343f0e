#!/usr/bin/env python3
"""Insertion delay and skew of the clock trees from flow/report_clock.tcl's arrivals."""

import argparse
import statistics
import sys
from collections import defaultdict



def read_arrivals(path):
    rows = []
    parasitics = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if line.startswith("# parasitics:"):
                parasitics = line.split(":", 1)[1].strip()
                continue
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"clock_summary: {path}:{number}: cannot read '{line}'")
            corner, clock, kind, branch, pin = fields[:5]
            try:
                early, late = float(fields[5]), float(fields[6])
            except ValueError:
                raise SystemExit(f"clock_summary: {path}:{number}: cannot read '{line}'")
            rows.append((corner, clock, kind, branch, pin, early, late))
    if parasitics is None:
        raise SystemExit(f"clock_summary: {path} does not say which parasitics it used")
    return parasitics, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("--port-window", type=float, default=30.0,
                        help="largest distance of a port register from the port registers' mean, ps")
    parser.add_argument("--ports-on-branches", action="store_true",
                        help="fail unless every port register hangs from a port branch (port_*)")
    parser.add_argument("--out")
    args = parser.parse_args()

    parasitics, rows = read_arrivals(args.arrivals)
    lines = [f"Clock arrivals ({parasitics}), late values in ps", ""]
    failures = []
    corners = sorted({row[0] for row in rows}, reverse=True)
    for needed in ("slow", "fast"):
        if needed not in corners:
            failures.append(f"no arrivals at the {needed} corner")
    for clock in ("clk", "reg_clk"):
        if not any(row[1] == clock and row[2] == "register" for row in rows):
            failures.append(f"no registers of {clock}")

    for corner in corners:
        for clock in ("clk", "reg_clk"):
            registers = [row for row in rows if row[0] == corner and row[1] == clock and row[2] in ("register", "port")]
            if not registers:
                continue
            late = [row[6] for row in registers]
            lines.append(f"{corner} {clock}: {len(registers)} registers, insertion {min(late):.1f} to "
                         f"{max(late):.1f} (mean {statistics.mean(late):.1f}), skew {max(late) - min(late):.1f}")
            by_branch = defaultdict(list)
            for row in registers:
                by_branch[row[3]].append(row[6])
            for branch in sorted(by_branch):
                values = by_branch[branch]
                lines.append(f"    branch {branch:12s} {len(values):6d} registers  {min(values):6.1f} to "
                             f"{max(values):6.1f}  mean {statistics.mean(values):6.1f}")
            if clock != "clk":
                continue

            ports = [row[6] for row in registers if row[2] == "port"]
            if not ports:
                failures.append(f"{corner}: no port registers")
            else:
                mean = statistics.mean(ports)
                window = max(abs(value - mean) for value in ports)
                verdict = "within" if window <= args.port_window else "OUTSIDE"
                lines.append(f"    port registers: {len(ports)}, farthest {window:.1f} from their mean {mean:.1f} "
                             f"({verdict} {args.port_window:.0f})")
                if window > args.port_window:
                    failures.append(f"{corner}: port registers {window:.1f} ps from their mean")
            stray = [row for row in registers if row[2] == "port" and not row[3].startswith("port_")]
            lines.append(f"    port registers off the port branches: {len(stray)}")
            if stray and args.ports_on_branches:
                failures.append(f"{corner}: {len(stray)} port registers hang from other branches, "
                                f"such as {stray[0][4]} on {stray[0][3]}")

            # memories against the registers of their own wrapper
            memories = [row for row in rows if row[0] == corner and row[1] == clock and row[2] == "memory"]
            for memory in memories:
                wrapper = memory[4].rsplit("u_macro", 1)[0]
                own = [row[6] for row in registers if row[4].startswith(wrapper)]
                if not own:
                    failures.append(f"{corner}: no wrapper registers found for {memory[4]}")
                    continue
                earliest = min(row[5] for row in rows if row[0] == corner and row[1] == clock
                               and row[2] in ("register", "port") and row[4].startswith(wrapper))
                lines.append(f"    memory {memory[4]:48s} {memory[6]:6.1f}, "
                             f"{statistics.mean(own) - memory[6]:5.1f} ahead of its wrapper's registers, "
                             f"{earliest - memory[5]:5.1f} early ahead of the earliest")
        lines.append("")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("clock_summary: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
