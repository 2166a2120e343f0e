#!/usr/bin/env python3
"""Holds the spare-cell clusters of a routed dml_doa DEF to the spare plan."""
import argparse
import collections
import math
import os
import re
import sys

ROW_UM = 0.27
SAMPLE_UM = 1.08
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unreadable(Exception):
    pass


def read_plan(path):
    plan = {"prefix": None, "tie": None, "targets": {}, "bins": [], "clusters": {}, "cells": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                if words[0] in ("prefix", "tie") and len(words) == 2:
                    plan[words[0]] = words[1]
                elif words[0] == "target" and len(words) == 3 and words[1] in ("general", "control"):
                    plan["targets"][words[1]] = float(words[2])
                elif words[0] == "control_bin" and len(words) == 5:
                    plan["bins"].append(tuple(float(value) for value in words[1:]))
                elif words[0] == "cluster" and len(words) == 5 and words[2] in ("general", "control"):
                    if words[1] in plan["clusters"]:
                        raise ValueError
                    plan["clusters"][words[1]] = {"kind": words[2], "place": (float(words[3]), float(words[4])), "cells": []}
                elif words[0] == "cell" and len(words) == 5 and words[4] in ("tie", "spare"):
                    cluster, name, master, role = words[1:]
                    if cluster not in plan["clusters"] or name in plan["cells"]:
                        raise ValueError
                    plan["cells"][name] = (cluster, master, role)
                    plan["clusters"][cluster]["cells"].append(name)
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")

    if not plan["clusters"]:
        raise Unreadable(f"{path}: no clusters")
    for kind in ("general", "control"):
        if kind not in plan["targets"]:
            raise Unreadable(f"{path}: no {kind} target")
    for name, cluster in plan["clusters"].items():
        roles = collections.Counter(plan["cells"][cell][2] for cell in cluster["cells"])
        if roles["tie"] != 1 or roles["spare"] == 0:
            raise Unreadable(f"{path}: cluster {name} needs one tie cell and some spares")
    return plan


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master, pin = words[1], None
                    masters[master] = {"size": (0.0, 0.0), "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    masters[master]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    masters[master]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not masters:
        raise Unreadable("no cells in the LEF files")
    return masters


def pins_of(masters, master, direction):
    return sorted(pin for pin, info in masters[master]["pins"].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


def section(text, path, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if end < 0:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end]


def read_def(path, wanted, prefix):
    """Rows, the wanted (or prefixed) components, and the connections of every net that touches one."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise Unreadable(f"{path}: no rows")

    components = {}
    total = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, path, "COMPONENTS"), re.M):
        total += 1
        name = match.group(1).replace("\\", "")
        if name in wanted or name.startswith(prefix):
            place = PLACED.search(match.group(3))
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
            components[name] = (match.group(2), location)

    pin_nets = collections.defaultdict(list)
    members = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)",
                             section(text, path, "NETS"), re.M):
        pairs = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(match.group(2))]
        if any(instance in components for instance, _ in pairs):
            net = match.group(1)
            members[net] = pairs
            for pair in pairs:
                pin_nets[pair].append(net)
    return rows, components, total, pin_nets, members


def row_samples(rows):
    for x_low, y, x_high in rows:
        count = max(1, int((x_high - x_low) / SAMPLE_UM))
        for step in range(count + 1):
            yield min(x_low + step * SAMPLE_UM, x_high), y + ROW_UM / 2


class Nearest:
    """Closest centroid by a search over rings of square bins."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.bins = collections.defaultdict(list)
        for name, (x, y) in points.items():
            self.bins[(int(x // size), int(y // size))].append((x, y, name))
        keys = list(self.bins) or [(0, 0)]
        self.reach = max(max(abs(i), abs(j)) for i, j in keys) + 1

    def find(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best, best_name = math.inf, None
        for ring in range(self.reach + max(abs(column), abs(row)) + 1):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for other_x, other_y, name in self.bins.get((i, j), ()):
                        distance = math.hypot(x - other_x, y - other_y)
                        if distance < best:
                            best, best_name = distance, name
            if best <= ring * self.size:
                break
        return best, best_name


def read_used(path, plan):
    """Spares that a fix wired in, one a line: kind, name and master first."""
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3 or words[1] not in plan["cells"] or plan["cells"][words[1]][2] != "spare":
                raise Unreadable(f"{path}:{number}: no planned spare in '{line.strip()}'")
            if words[2] != plan["cells"][words[1]][1]:
                raise Unreadable(f"{path}:{number}: {words[1]} is planned as {plan['cells'][words[1]][1]}")
            used[words[1]] = words[0]
    if not used:
        raise Unreadable(f"{path}: no spare named")
    return used


def check(plan, masters, rows, components, pin_nets, members, radius, used):
    faults = []
    notes = {}

    # clusters complete and in place
    complete = {}
    largest_move = (0.0, None)
    for name, cluster in plan["clusters"].items():
        whole = True
        centres = []
        for cell in cluster["cells"]:
            master = plan["cells"][cell][1]
            if master not in masters:
                faults.append(f"{cell}: master {master} is in no LEF")
                whole = False
                continue
            if cell not in components:
                faults.append(f"{cell} of cluster {name} is missing")
                whole = False
                continue
            found, location = components[cell]
            if found != master:
                faults.append(f"{cell} of cluster {name} is a {found}, planned {master}")
                whole = False
            if location is None:
                faults.append(f"{cell} of cluster {name} is not placed")
                whole = False
                continue
            x, y, orient = location
            move = math.hypot(x - cluster["place"][0], y - cluster["place"][1])
            if move > largest_move[0]:
                largest_move = (move, cell)
            if move > radius:
                faults.append(f"{cell} lies {move:.2f} um from the place of cluster {name}, more than {radius:g} um")
            width, height = masters[found]["size"] if found in masters else (0.0, 0.0)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            centres.append((x + width / 2, y + height / 2))
        if whole:
            complete[name] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    notes["complete"] = complete
    notes["largest_move"] = largest_move
    for cell in sorted(set(components) - set(plan["cells"])):
        faults.append(f"{cell} ({components[cell][0]}) is in the layout but not in the plan")

    # tie nets and open outputs
    for name, cluster in plan["clusters"].items():
        cells = [cell for cell in cluster["cells"] if cell in components and components[cell][0] in masters]
        spares = [cell for cell in cells if plan["cells"][cell][2] == "spare"]
        ties = [cell for cell in cells if plan["cells"][cell][2] == "tie"]
        spare_inputs = {(cell, pin) for cell in spares for pin in pins_of(masters, components[cell][0], "INPUT")}
        tie_nets = set()
        for tie in ties:
            for pin in pins_of(masters, components[tie][0], "OUTPUT"):
                for net in pin_nets.get((tie, pin), []):
                    tie_nets.add(net)
                    loads = [pair for pair in members[net] if pair != (tie, pin) and pair not in spare_inputs]
                    if loads:
                        faults.append(f"tie output {tie} {pin} drives {len(loads)} pins that are no spare inputs of "
                                      f"{name} on net {net}: " + " ".join(f"{a}/{b}" for a, b in loads[:4]))
        for cell, pin in sorted(spare_inputs):
            nets = pin_nets.get((cell, pin), [])
            if not nets:
                faults.append(f"input {cell} {pin} floats (on no net)")
            elif cell in used:
                others = [pair for pair in members[nets[0]] if pair != (cell, pin) and pair not in spare_inputs]
                if not others:
                    faults.append(f"input {cell} {pin} of a used spare is on net {nets[0]}, which nothing drives")
            elif any(net not in tie_nets for net in nets):
                faults.append(f"input {cell} {pin} is on net {' '.join(nets)}, not on the tie net of {name}")
        for cell in spares:
            if cell in used:
                for pin in pins_of(masters, components[cell][0], "OUTPUT"):
                    loads = [pair for net in pin_nets.get((cell, pin), []) for pair in members[net] if pair != (cell, pin)]
                    if not loads:
                        faults.append(f"output {cell} {pin} of a used spare has no load")
                continue
            for pin in pins_of(masters, components[cell][0], "OUTPUT"):
                for net in pin_nets.get((cell, pin), []):
                    loads = [pair for pair in members[net] if pair != (cell, pin)]
                    if loads:
                        faults.append(f"output {cell} {pin} has a load, {len(loads)} other pins on net {net}: "
                                      + " ".join(f"{a}/{b}" for a, b in loads[:4]))

    # distance from the rows to the nearest complete cluster
    worst = {"general": (-1.0, None, None), "control": (-1.0, None, None)}
    notes["worst"] = worst
    if not complete:
        faults.append("no complete cluster to measure row distances to")
        return faults, notes
    # A row position whose nearest planned cluster lost spares to a fix is not judged,
    # since the plan's targets assume whole clusters there. Its distance to the nearest
    # whole cluster is reported.
    used_clusters = {plan["cells"][cell][0] for cell in used}
    whole = {name: place for name, place in complete.items() if name not in used_clusters}
    if not whole:
        faults.append("no whole cluster to measure row distances to")
        return faults, notes
    nearest = Nearest(whole)
    nearest_planned = Nearest(complete)
    bins = plan["bins"]
    skipped = {"general": [0, -1.0, None, None], "control": [0, -1.0, None, None]}
    notes["skipped"] = skipped
    for x, y in row_samples(rows):
        distance, cluster = nearest.find(x, y)
        kinds = ["general"]
        if any(x_low <= x < x_high and y_low <= y < y_high for x_low, y_low, x_high, y_high in bins):
            kinds.append("control")
        if used_clusters and nearest_planned.find(x, y)[1] in used_clusters:
            for kind in kinds:
                skipped[kind][0] += 1
                if distance > skipped[kind][1]:
                    skipped[kind][1:] = [distance, (x, y), cluster]
            continue
        for kind in kinds:
            if distance > worst[kind][0]:
                worst[kind] = (distance, (x, y), cluster)
    for kind in ("general", "control"):
        distance, place, cluster = worst[kind]
        target = plan["targets"][kind]
        if place is None:
            if kind == "general" or bins:
                faults.append(f"no {kind} row positions to measure")
        elif distance > target:
            faults.append(f"{kind} row position ({place[0]:.2f}, {place[1]:.2f}) lies {distance:.2f} um from the nearest "
                          f"complete cluster {cluster}, target {target:g} um")
    return faults, notes


def summary(plan, components, notes, used):
    lines = []
    spares = collections.Counter()
    ties = collections.Counter()
    per_cluster = []
    for name, cluster in plan["clusters"].items():
        found = [cell for cell in cluster["cells"] if cell in components]
        per_cluster.append(len(found))
        for cell in found:
            (ties if plan["cells"][cell][2] == "tie" else spares)[components[cell][0]] += 1
    lines.append("spares by master:")
    lines += [f"  {count:5d} {master}" for master, count in sorted(spares.items())]
    lines.append(f"  {sum(spares.values()):5d} spares in all")
    lines.append("ties: " + (", ".join(f"{count} {master}" for master, count in sorted(ties.items())) or "none"))

    kinds = collections.Counter(cluster["kind"] for cluster in plan["clusters"].values())
    done = collections.Counter(plan["clusters"][name]["kind"] for name in notes["complete"])
    lines.append("clusters: " + ", ".join(f"{kinds[kind]} {kind} ({done[kind]} complete)" for kind in ("control", "general")))
    lines.append(f"cells per cluster: {min(per_cluster)} to {max(per_cluster)}")
    for kind in ("general", "control"):
        distance, place, cluster = notes["worst"][kind]
        where = f"{distance:.2f} um at ({place[0]:.2f}, {place[1]:.2f}) from {cluster}" if place and cluster else "none"
        lines.append(f"worst {kind} distance: {where} (target {plan['targets'][kind]:g} um)")
    move, cell = notes["largest_move"]
    lines.append(f"largest distance from the planned place: {move:.2f} um ({cell})" if cell
                 else "largest distance from the planned place: no placed cells")

    if used:
        lines.append(f"used by the fix: {len(used)} spares in {len({plan['cells'][c][0] for c in used})} clusters")
        for cell in sorted(used):
            lines.append(f"  {used[cell]:7s} {cell} {components[cell][0] if cell in components else 'missing'}")
        left = collections.Counter()
        by_cluster = collections.defaultdict(collections.Counter)
        for cell, (cluster, master, role) in plan["cells"].items():
            if role == "spare" and cell not in used and cell in components:
                left[master] += 1
                by_cluster[cluster][master] += 1
        lines.append("spares left by master:")
        lines += [f"  {count:5d} {master}" for master, count in sorted(left.items())]
        lines.append(f"  {sum(left.values()):5d} spares left in all")
        lines.append("spares left in the clusters that the fix used:")
        for cluster in sorted({plan["cells"][c][0] for c in used}):
            lines.append(f"  {cluster}: " + ", ".join(f"{count} {master.split('_')[0]}"
                                                     for master, count in sorted(by_cluster[cluster].items())))
        for kind in ("general", "control"):
            count, distance, place, cluster = notes["skipped"][kind]
            if count:
                lines.append(f"not judged: {count} {kind} row positions whose nearest planned cluster was used; "
                             f"the worst lies {distance:.2f} um from whole cluster {cluster} at ({place[0]:.2f}, {place[1]:.2f})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="cell LEFs; default the kit's")
    parser.add_argument("--cluster-radius", type=float, default=6.0, help="um from the planned place")
    parser.add_argument("--used", help="spares that a fix wired in (kind, name and master a line)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef", name)
                        for name in KIT_LEFS]
    try:
        plan = read_plan(args.plan)
        masters = read_lef(lefs)
        rows, components, total, pin_nets, members = read_def(args.def_file, plan["cells"], plan["prefix"] or "\0")
        used = read_used(args.used, plan) if args.used else {}
        faults, notes = check(plan, masters, rows, components, pin_nets, members, args.cluster_radius, used)
        lines = [f"plan {args.plan}: {len(plan['clusters'])} clusters, {len(plan['cells'])} cells",
                 f"layout {args.def_file}: {len(rows)} rows, {total} components"]
        lines += summary(plan, components, notes, used)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        faults, lines = [f"cannot read: {error}"], []

    lines += [f"spare_check: FAIL: {fault}" for fault in faults]
    lines.append(f"spare_check: FAIL ({len(faults)} faults)" if faults else "spare_check: PASS")
    print("\n".join(lines))
    if os.path.dirname(args.out):
        os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
