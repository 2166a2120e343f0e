#!/usr/bin/env python3
"""Fail on negative setup slack of the placed design unless signoff/pending lists it."""
import argparse
import os
import re
import sys

KEY = "place_setup_slack"


def pending_keys(path):
    if not os.path.exists(path):
        return set()
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="placed_slack.txt of the flow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    found = re.search(r"^worst slack max\s+(\S+)", open(args.report).read(), re.M)
    if not found:
        sys.exit("placed_slack: no setup slack in %s" % args.report)
    slack = float(found.group(1))

    if slack >= 0:
        print("placed_slack: setup WNS %.2f ps, met" % slack)
    elif KEY in pending_keys(args.pending):
        print("placed_slack: setup WNS %.2f ps, open in %s" % (slack, args.pending))
    else:
        sys.exit("placed_slack: setup WNS %.2f ps, and %s has no row %s" % (slack, args.pending, KEY))


if __name__ == "__main__":
    main()
