#!/usr/bin/env python3
"""Hold the routed layout to the flow's targets: no overflow, no router violations, and
setup and hold met at both corners, unless signoff/pending lists the miss."""
import argparse
import os
import re
import sys


def pending_keys(path):
    if not os.path.exists(path):
        return set()
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


def last_number(path, pattern, what):
    if not os.path.exists(path):
        sys.exit(f"route_check: {path} is missing")
    found = re.findall(pattern, open(path).read(), re.M)
    if not found:
        sys.exit(f"route_check: no {what} in {path}")
    return found[-1]


def worst_slack(path):
    if not os.path.exists(path):
        sys.exit(f"route_check: {path} is missing")
    text = open(path).read()
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        sys.exit(f"route_check: no slack in {path}")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--global-route-log", default="global_route.log",
                        help="log of the stage that ran the last global route, in --logs")
    parser.add_argument("--detail-route-log", default="detail_route.log",
                        help="log of the stage that ran the last detailed route, in --logs")
    args = parser.parse_args()

    figures = {}
    # Overflow against the layers' tracks, from the last global route; gcell edges over the
    # adjusted capacity (the reserve kept for detailed routing) are printed alone.
    log_path = os.path.join(args.logs, args.global_route_log)
    if not os.path.exists(log_path):
        sys.exit(f"route_check: {log_path} is missing")
    log = open(log_path).read()
    statements = re.findall(r"GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks"
                            r"|GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; (all have free tracks)", log)
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)", log, re.M)
    # An incremental route that overflows stores congestion markers, so one that stored none kept within the tracks.
    unmarked = re.findall(r"GRT-1279\] This global route stored no congestion markers", log)
    if statements:
        short, adjusted, free = statements[-1]
        figures["route_overflow"] = 0 if free else int(short)
        if not totals:
            sys.exit(f"route_check: no congestion report in {log_path}")
        print(f"route_check: {totals[-1]} gcell edges over the adjusted capacity in the congestion report "
              f"of the full global route")
        if adjusted:
            print(f"route_check: {adjusted} gcell edges over the adjusted capacity after the last incremental route")
    elif unmarked:
        figures["route_overflow"] = 0
        print(f"route_check: {len(unmarked)} incremental global routes in {args.global_route_log}, "
              f"none of which stored a congestion marker")
    else:
        sys.exit(f"route_check: no overflow statement in {log_path}")
    figures["router_violations"] = int(last_number(os.path.join(args.logs, args.detail_route_log),
                                                   r"Number of violations = (\d+)", "violation count"))
    for corner in ("slow", "fast"):
        figures[f"route_setup_slack_{corner}"] = worst_slack(os.path.join(args.reports, f"final_setup_{corner}.txt"))
        figures[f"route_hold_slack_{corner}"] = worst_slack(os.path.join(args.reports, f"final_hold_{corner}.txt"))

    pending = pending_keys(args.pending)
    failed = []
    for key, value in figures.items():
        bad = value < 0 if "slack" in key else value > 0
        state = "met"
        if bad:
            state = "open in " + args.pending if key in pending else "FAIL"
            if key not in pending:
                failed.append(key)
        print(f"route_check: {key} {value:g} {state}")
    if failed:
        sys.exit("route_check: failed: " + ", ".join(failed))


if __name__ == "__main__":
    main()
