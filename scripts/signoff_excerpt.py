#!/usr/bin/env python3
"""Short excerpt of a sign-off report.json: verdict, figures, each check's status and its failing items."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="the run that the report judged, as runs/README.rst names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"signoff_excerpt: {args.report} has no '{key}'")
    checks = {}
    for name, check in report["checks"].items():
        entry = {"status": check["status"]}
        failing = [f"{item['name']}: {item.get('text', '')}" for item in check.get("items", [])
                   if item.get("status") not in ("pass", "n/a")]
        if failing:
            entry["failing"] = failing
        checks[name] = entry
    excerpt = {
        "generated_by": "scripts/signoff_excerpt.py from the sign-off report.json of " + args.run,
        "verdict": report["verdict"],
        "figures": report["figures"],
        "checks": checks,
    }
    with open(args.out, "w") as handle:
        json.dump(excerpt, handle, indent=1, sort_keys=False)
        handle.write("\n")
    print(f"signoff_excerpt: {report['verdict']}, {len(checks)} checks, written to {args.out}")


if __name__ == "__main__":
    main()
