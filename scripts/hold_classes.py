#!/usr/bin/env python3
"""Sort the hold buffers of a routed layout by the path that each one repairs.

Reads what flow/report_hold.tcl wrote (hold_buffers.txt, clock_places.txt,
hold_paths.txt and the names of the buffers already there behind the tree) and
writes an RST table of buffers by class and stage, with the clock skew and the
slack that the paths of each class would have without their hold buffers.
"""
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = [
    "scan shift, same leaf",
    "scan shift, other leaf of the branch",
    "scan shift, other branch",
    "scan shift, off-branch sink",
    "functional, same leaf",
    "functional, other leaf of the branch",
    "functional, other branch",
    "functional, off-branch sink",
    "memory input",
    "port input",
    "port output",
    "scan enable",
    "synchronizer or reset",
    "input buffer of a port",
    "gate input, path not traced",
]


class ParseError(Exception):
    pass


def read_paths(text):
    """Hold paths of the full report, keyed by endpoint pin."""
    paths = {}
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ParseError("no path in the hold path report")
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not end_match:
            raise ParseError(f"path from {start} has no endpoint")
        network = [float(m) for m in re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block, re.M)]
        crpr = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        arrival = re.findall(r"^\s+-?[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)\s+\(", block, re.M)
        if slack is None or not arrival:
            raise ParseError(f"path {start} -> {end_match.group(1)} has no slack or no pins")
        end_pin = arrival[-1]
        holds = 0.0
        buffers = []
        for m in re.finditer(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(hold\d+)/Y\s", block, re.M):
            holds += float(m.group(1))
            buffers.append(m.group(2))
        launch = network[0] if network else 0.0
        capture = network[1] if len(network) > 1 else 0.0
        paths[end_pin] = {
            "start": start,
            "end_pin": end_pin,
            "skew": capture - launch + (float(crpr.group(1)) if crpr else 0.0),
            "slack": float(slack.group(1)),
            "hold_delay": holds,
            "buffers": buffers,
            "start_is_port": "/" not in start and not start.endswith("_") and "$" not in start,
        }
    return paths


def read_places(text):
    places = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise ParseError(f"clock place line not understood: {line}")
        inst, master, leaf, branch = (field.replace("\\", "") for field in fields)
        places[inst] = (master, leaf, branch)
    if not places:
        raise ParseError("no clock places")
    return places


def leaf_class(prefix, start, end, places):
    if start not in places or end not in places:
        return None
    _, start_leaf, start_branch = places[start]
    _, end_leaf, end_branch = places[end]
    if start_leaf == end_leaf:
        return f"{prefix}, same leaf"
    if "trunk" in (start_branch, end_branch):
        return f"{prefix}, off-branch sink"
    if start_branch == end_branch:
        return f"{prefix}, other leaf of the branch"
    return f"{prefix}, other branch"


def classify(end, path, places):
    kind, name = end
    if kind == "port":
        return "port output"
    inst, _, pin = name.rpartition("/")
    master = places.get(inst, ("",))[0]
    if master.startswith("fakeram"):
        return "memory input"
    if path is None:
        # The chain ends on a combinational input; the input buffers of ports are named so.
        return "input buffer of a port" if inst.startswith("input") else "gate input, path not traced"
    start = path["start"]
    if path["start_is_port"]:
        if start in ("rst_n", "reg_rst_n"):
            return "synchronizer or reset"
        if start == "scan_en":
            return "scan enable"
        return "port input"
    if "sync_stage" in start or "sync_stage" in inst:
        return "synchronizer or reset"
    if pin == "SE":
        return "scan enable"
    prefix = "scan shift" if pin == "SI" else "functional"
    found = leaf_class(prefix, start, inst, places)
    if found is None:
        raise ParseError(f"no clock place for {start} or {inst}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        paths = read_paths((args.dir / "hold_paths.txt").read_text())
        places = read_places((args.dir / "clock_places.txt").read_text())
        after_tree = set((args.dir / "after_tree.txt").read_text().split())
        buffer_lines = (args.dir / "hold_buffers.txt").read_text().splitlines()
        if not buffer_lines:
            raise ParseError("no hold buffer listed")

        counts = defaultdict(Counter)
        endpoints = defaultdict(dict)
        pairs = Counter()
        for line in buffer_lines:
            fields = line.split()
            if fields[0] != "buffer" or len(fields) < 4:
                raise ParseError(f"buffer line not understood: {line}")
            name = fields[1]
            ends = [tuple(item.replace("\\", "").split(":", 1)) for item in fields[4:]]
            if not ends:
                counts["no load"]["tree" if name in after_tree else "route"] += 1
                continue
            # the end whose timed path runs through this buffer, else the first
            chosen = ends[0]
            for end in ends:
                path = paths.get(end[1]) if end[0] == "pin" else None
                if path and name in path["buffers"]:
                    chosen = end
                    break
            path = paths.get(chosen[1]) if chosen[0] == "pin" else None
            kind = classify(chosen, path, places)
            counts[kind]["tree" if name in after_tree else "route"] += 1
            if path is not None:
                endpoints[kind][path["end_pin"]] = path
                if kind.startswith("functional, other branch") or kind.startswith("scan shift, other branch"):
                    pair = tuple(sorted((places[path["start"]][2], places[chosen[1].rpartition("/")[0]][2])))
                    pairs[pair] += 1
    except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
        print(f"hold_classes: {error}", file=sys.stderr)
        return 1

    total = sum(sum(c.values()) for c in counts.values())
    if total != len(buffer_lines):
        print(f"hold_classes: {total} buffers sorted, {len(buffer_lines)} listed", file=sys.stderr)
        return 1

    rows = []
    for kind in CLASSES + sorted(k for k in counts if k not in CLASSES):
        if kind not in counts:
            continue
        found = endpoints.get(kind, {}).values()
        skews = [p["skew"] for p in found]
        native = [p["slack"] - p["hold_delay"] for p in found]
        rows.append((
            kind, counts[kind]["tree"], counts[kind]["route"], sum(counts[kind].values()), len(found),
            f"{statistics.median(skews):.1f}" if skews else "-",
            f"{statistics.median(native):.1f}" if native else "-",
        ))
    head = ("class", "behind tree", "global route", "buffers", "endpoints",
            "median skew ps", "median slack without ps")
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    lines = [
        "Hold buffers by class",
        "=====================",
        "",
        f"{total} hold buffers, {sum(c['tree'] for c in counts.values())} added behind the clock tree "
        f"and {sum(c['route'] for c in counts.values())} at global route. Skew is the capture clock's "
        "arrival less the launch clock's, pessimism removed, at the fast corner on extracted wires. "
        "The slack without is the path's hold slack less the delay of its hold buffers.",
        "",
        rule,
        "  ".join(str(h).ljust(w) for h, w in zip(head, widths)),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines += [rule, ""]
    if pairs:
        lines += ["Buffers between branches, by pair of branches:", ""]
        for (first, second), count in pairs.most_common(12):
            lines.append(f"- {first} and {second}: {count}")
        lines.append("")
    args.out.write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
