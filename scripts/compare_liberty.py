#!/usr/bin/env python3
"""Compare the block's Liberty models with flat timing of the routed layout at chosen ports."""

import argparse
import re
import sys

from regfile_report import rst_table

# The tables are written to 0.01 ps and read at the flat run's own slews, so only the linear
# reading between load points (under 1 ps between 5.76 and 46.08 fF) should set them apart.
TOLERANCE_PS = 2.0

CORNERS = {"slow": "SS", "fast": "FF"}
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?$")


class CheckError(Exception):
    pass


# Liberty

def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position = 0
    tokens = []
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read the Liberty near '{text[position:position + 40].strip()}'")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as liberty:
        tokens = liberty_tokens(liberty.read(), path)

    def expect(index, want):
        if index >= len(tokens) or tokens[index] != want:
            seen = tokens[index] if index < len(tokens) else "the end"
            raise CheckError(f"{path}: Liberty syntax, '{want}' expected, found {seen}")

    # statements: name : value ; | name ( args ) ; | name ( args ) { ... }
    def statements(index, group):
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if index + 1 < len(tokens) and tokens[index + 1] == ":":
                group.attributes[name] = unquote(tokens[index + 2])
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            expect(index + 1, "(")
            index += 2
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(unquote(tokens[index]))
                index += 1
            expect(index, ")")
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                index = statements(index + 1, child)
                expect(index, "}")
                index += 1
            else:
                group.attributes[name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        return index

    top = Group("file", [])
    index = statements(0, top)
    if index != len(tokens):
        raise CheckError(f"{path}: Liberty syntax, unmatched '}}'")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(words, where):
    values = []
    for word in words:
        for part in word.split(","):
            if part.strip():
                try:
                    values.append(float(part))
                except ValueError:
                    raise CheckError(f"{where}: not a number: {part}")
    return values


class Table:
    def __init__(self, library, group, where):
        template = group.names[0] if group.names else "scalar"
        variables = []
        axes = []
        if template != "scalar":
            found = [entry for entry in library.children("lu_table_template") if entry.names == [template]]
            if len(found) != 1:
                raise CheckError(f"{where}: template {template} not found")
            for number in (1, 2, 3):
                variable = found[0].attributes.get(f"variable_{number}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{number}", found[0].attributes.get(f"index_{number}"))
                if index is None:
                    raise CheckError(f"{where}: no index_{number}")
                variables.append(variable)
                axes.append(numbers(index, where))
        rows = [numbers([row], where) for row in group.attributes.get("values", [])]
        if not rows:
            raise CheckError(f"{where}: no values")
        if len(axes) > 2:
            raise CheckError(f"{where}: tables of three indices are not read")
        if len(axes) < 2:
            rows = [sum(rows, [])]
        shape = ([len(axes[0])] if len(axes) == 2 else [1]) + [len(axes[-1]) if axes else 1]
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise CheckError(f"{where}: values do not fit the {template} indices")
        self.variables = variables
        self.axes = axes
        self.rows = rows
        self.where = where

    def at(self, point):
        """Linear reading at point ({variable: value}), as a timer reads the table."""
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"{self.where}: no flat value for {variable}")

        def weights(axis, value):
            if len(axis) == 1:
                return [(0, 1.0)]
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            share = (value - axis[low]) / (axis[low + 1] - axis[low])
            return [(low, 1.0 - share), (low + 1, share)]

        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return sum(weight * self.rows[0][index]
                       for index, weight in weights(self.axes[0], point[self.variables[0]]))
        return sum(first_weight * second_weight * self.rows[first][second]
                   for first, first_weight in weights(self.axes[0], point[self.variables[0]])
                   for second, second_weight in weights(self.axes[1], point[self.variables[1]]))


def find_cell(library, name, path):
    cells = [cell for cell in library.children("cell") if cell.names == [name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {name}")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin" and child.names:
                pins[child.names[0]] = child
            elif child.kind == "bus":
                collect(child)
    collect(cells[0])
    return pins


def liberty_value(library, pins, path, port, related, kind, table, point, early=None):
    if port not in pins:
        raise CheckError(f"{path}: no pin {port}")
    found = []
    for timing in pins[port].children("timing"):
        attributes = timing.attributes
        if attributes.get("timing_type") != kind:
            continue
        if related is not None and attributes.get("related_pin") != related:
            continue
        # The early times of an arc stand in its group with an sdf_cond.
        if early is not None and ("sdf_cond" in attributes) != early:
            continue
        found.append(timing)
    where = f"{path}: pin {port}, {kind}" + (f" to {related}" if related else "")
    if len(found) != 1:
        raise CheckError(f"{where}: {len(found)} timing groups, not one")
    tables = found[0].children(table)
    if len(tables) != 1:
        raise CheckError(f"{where}: no {table} table")
    return Table(library, tables[0], f"{where}, {table}").at(point)


# flat report

PATH_POINT = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
LABELS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
          "input external delay", "output external delay", "clock uncertainty",
          "clock reconvergence pessimism", "library setup time", "library hold time",
          "data arrival time", "data required time", "slack (MET)", "slack (VIOLATED)"}
CAPTURE_END = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time"}
PATH_HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): ?(.*)$")
COLUMNS = re.compile(r"^Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
CONTINUATION = re.compile(r"^\(.+\)$")
LATENCY_CLOCK = re.compile(r"^Clock (\S+)$")
LATENCY_EDGES = re.compile(r"^(rise|fall) -> (rise|fall)$")
LATENCY_IDEAL = re.compile(r"^ideal (\S+)$")
LATENCY_TOTAL = re.compile(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$")
LATENCY_OTHER = re.compile(r"^(?:-?\d+\.\d+\s+){1,2}(?:source latency|network latency \S+|skew|CRPR)$")


def point_line(line):
    words = line.split()
    values = []
    while words and NUMBER.match(words[0]) and len(values) < 4:
        values.append(float(words.pop(0)))
    edge = None
    if words and words[0] in ("^", "v"):
        edge = "rise" if words.pop(0) == "^" else "fall"
    description = " ".join(words)
    if not values or not description:
        return None
    if description in LABELS or CLOCK_EDGE.match(description):
        return {"label": description, "values": values, "time": values[-1], "edge": edge}
    match = PATH_POINT.match(description)
    if not match:
        return None
    fields = dict(zip({1: ["time"], 2: ["delay", "time"], 3: ["slew", "delay", "time"],
                       4: ["cap", "slew", "delay", "time"]}.get(len(values), []), values))
    if "time" not in fields:
        return None
    return {"pin": match.group(1), "cell": match.group(2), "edge": edge, **fields}


def read_flat(path, ports):
    settings = {}
    sections = {}
    latency = {}
    derates = None
    port = None
    section = None
    path_points = None
    in_latency = False
    latency_clock = None
    latency_edges = None

    def finish_path():
        if path_points is not None and section is not None:
            sections[section]["paths"].append(path_points)

    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if not line or RULE.match(line) or COLUMNS.match(line) or line == "min     max" or line.split() == ["min", "max"]:
                continue
            words = line.split()
            if words[0] in ("corner", "database", "parasitics") and len(words) == 2 and derates is None:
                settings[words[0]] = words[1]
                continue
            if words[0] == "derates" and len(words) == 2 and words[1] in ("constraints", "none"):
                finish_path()
                path_points = None
                derates = words[1]
                in_latency = False
                continue
            if words[0] == "port" and len(words) == 3 and words[2] in ("input", "output") and derates:
                finish_path()
                path_points = None
                in_latency = False
                port = (words[1], words[2])
                section = None
                continue
            if words[0] == "paths" and len(words) == 3 and words[1] in ("max", "min") \
                    and words[2] in ("rise", "fall") and port:
                finish_path()
                path_points = None
                section = (port[0], words[1], words[2])
                if section in sections:
                    raise CheckError(f"{where}: {' '.join(section)} reported twice")
                sections[section] = {"direction": port[1], "derates": derates, "paths": []}
                continue
            if line == "latency" and derates:
                finish_path()
                path_points = None
                section = None
                port = None
                in_latency = True
                continue
            if in_latency:
                match = LATENCY_CLOCK.match(line)
                if match:
                    latency_clock = match.group(1)
                    continue
                match = LATENCY_EDGES.match(line)
                if match and latency_clock:
                    latency_edges = match.group(1)
                    continue
                match = LATENCY_IDEAL.match(line)
                if match:
                    for edge in ("rise", "fall"):
                        latency[(match.group(1), edge)] = {"min": 0.0, "max": 0.0, "derates": derates}
                    continue
                match = LATENCY_TOTAL.match(line)
                if match and latency_edges:
                    key = (latency_clock, latency_edges)
                    latency[key] = {"min": float(match.group(1)), "max": float(match.group(2)),
                                    "derates": derates}
                    continue
                if LATENCY_OTHER.match(line):
                    continue
                raise CheckError(f"{where}: line not understood: {line}")
            if section is not None:
                match = PATH_HEADER.match(line)
                if match:
                    if match.group(1) == "Startpoint":
                        finish_path()
                        path_points = []
                    elif path_points is None:
                        raise CheckError(f"{where}: {match.group(1)} before a Startpoint")
                    elif match.group(1) == "Path Type" and match.group(2) != section[1]:
                        raise CheckError(f"{where}: a {match.group(2)} path under {section[1]}")
                    continue
                if path_points is not None and CONTINUATION.match(line):
                    continue
                if line == "No paths found.":
                    continue
                point = point_line(line)
                if point is not None and path_points is not None:
                    path_points.append(point)
                    continue
            raise CheckError(f"{where}: line not understood: {line}")
    finish_path()

    for key in ("corner", "database", "parasitics"):
        if key not in settings:
            raise CheckError(f"{path}: no {key} line")
    reported = {name for name, _, _ in sections}
    for name in ports:
        if name not in reported:
            raise CheckError(f"{path}: port {name} not found")
    for name in reported:
        if name not in ports:
            raise CheckError(f"{path}: port {name} is not one of the ports checked")
    for name in ports:
        for delay in ("max", "min"):
            for edge in ("rise", "fall"):
                if (name, delay, edge) not in sections:
                    raise CheckError(f"{path}: no {delay} {edge} paths of port {name}")
    for section, entry in sections.items():
        if not entry["paths"]:
            raise CheckError(f"{path}: {' '.join(section)} has no path")
    return settings, sections, latency


def analyse_path(points, where):
    """Split one path into launch and capture, and give the figures a model is made of."""
    try:
        arrival_at = next(index for index, point in enumerate(points) if point.get("label") == "data arrival time")
    except StopIteration:
        raise CheckError(f"{where}: a path without its data arrival time")
    launch = points[:arrival_at]
    capture = []
    for point in points[arrival_at + 1:]:
        if point.get("label") == "data required time":
            break
        capture.append(point)

    def clock_start(part, name):
        if not part or "label" not in part[0] or not CLOCK_EDGE.match(part[0]["label"]):
            raise CheckError(f"{where}: the {name} clock edge is missing")
        clock, edge = CLOCK_EDGE.match(part[0]["label"]).groups()
        # Ideal clocks, before the tree, have the slew given on the clock edge.
        if len(part) > 1 and part[1].get("label") == "clock network delay (ideal)":
            slew = part[0]["values"][0] if len(part[0]["values"]) == 3 else 0.0
            return clock, edge, part[0]["time"], slew
        ports = [point for point in part if point.get("cell") == "in"]
        if not ports or ports[0]["pin"] != clock or "slew" not in ports[0]:
            raise CheckError(f"{where}: the {name} clock path does not start at port {clock}")
        return clock, edge, part[0]["time"], ports[0]["slew"]

    figures = {"arrival": points[arrival_at]["time"]}
    figures["launch"] = clock_start(launch, "launch")
    if capture:
        figures["capture"] = clock_start(capture, "capture")
        # The latency ends at the last clock point before uncertainty and the register's check,
        # which ideal clocks print ahead of the register's clock pin.
        ends = [index for index, point in enumerate(capture) if point.get("label") in CAPTURE_END]
        if not ends or ends[0] == 0:
            raise CheckError(f"{where}: the capture clock path has no end")
        figures["capture_latency"] = capture[ends[0] - 1]["time"] - figures["capture"][2]
        for point in capture:
            if point.get("label") == "library setup time":
                figures["setup"] = -point["values"][0]
            if point.get("label") == "library hold time":
                figures["hold"] = point["values"][0]
    figures["launch_points"] = launch
    return figures


def flat_input(section, entry, where):
    port, delay, edge = section
    best = None
    for points in entry["paths"]:
        figures = analyse_path(points, where)
        at_port = [point for point in figures["launch_points"] if point.get("pin") == port and point.get("cell") == "in"]
        if len(at_port) != 1 or "capture" not in figures:
            raise CheckError(f"{where}: a path that does not start at input {port}")
        if at_port[0]["edge"] != edge:
            raise CheckError(f"{where}: a path with a {at_port[0]['edge']} edge at {port}")
        data = figures["arrival"] - at_port[0]["time"]
        check = "setup" if delay == "max" else "hold"
        if check not in figures:
            raise CheckError(f"{where}: a path without its library {check} time")
        if figures["capture"][1] != "rise":
            raise CheckError(f"{where}: a path captured on a falling clock edge")
        # The model holds the largest margin over the registers behind the port.
        if check == "setup":
            value = data - figures["capture_latency"] + figures["setup"]
        else:
            value = figures["capture_latency"] - data + figures["hold"]
        if best is None or value > best[0]:
            best = (value, figures["capture"][0],
                    {"related_pin_transition": figures["capture"][3],
                     "constrained_pin_transition": at_port[0]["slew"]})
    return best


def flat_output(section, entry, where):
    port, delay, edge = section
    best = None
    for points in entry["paths"]:
        figures = analyse_path(points, where)
        launch = figures["launch_points"]
        pins = [index for index, point in enumerate(launch) if "pin" in point]
        if not pins or launch[pins[-1]].get("pin") != port or launch[pins[-1]].get("cell") != "out":
            raise CheckError(f"{where}: a path that does not end at output {port}")
        if launch[pins[-1]]["edge"] != edge:
            raise CheckError(f"{where}: a path with a {launch[pins[-1]]['edge']} edge at {port}")
        driver = launch[pins[-2]] if len(pins) > 1 else {}
        if "cap" not in driver:
            raise CheckError(f"{where}: no load on the driver of {port}")
        clock, clock_edge, edge_time, clock_slew = figures["launch"]
        if clock_edge != "rise":
            raise CheckError(f"{where}: a path launched on a falling clock edge")
        value = figures["arrival"] - edge_time
        if best is None or (value > best[0] if delay == "max" else value < best[0]):
            best = (value, clock, {"input_net_transition": clock_slew,
                                   "total_output_net_capacitance": driver["cap"]})
    return best


def compare(corner, liberty_path, flat_path, cell, ports):
    library = read_liberty(liberty_path)
    pins = find_cell(library, cell, liberty_path)
    settings, sections, latency = read_flat(flat_path, ports)
    if settings["corner"] != corner:
        raise CheckError(f"{flat_path}: a report of corner {settings['corner']}, not {corner}")

    rows = []
    clock_slews = {}
    for name in ports:
        for section in [(name, delay, edge) for delay in ("max", "min") for edge in ("rise", "fall")]:
            entry = sections[section]
            where = f"{flat_path}: {' '.join(section)}"
            _, delay, edge = section
            if entry["direction"] == "input":
                # Checks carry the derates of the constraints.
                if entry["derates"] != "constraints":
                    raise CheckError(f"{where}: input checks must be timed with the derates")
                value, clock, point = flat_input(section, entry, where)
                kind = "setup_rising" if delay == "max" else "hold_rising"
                quantity = f"{'setup' if delay == 'max' else 'hold'} {edge}"
                table = f"{edge}_constraint"
                model = liberty_value(library, pins, liberty_path, name, clock, kind, table, point)
                clock_slews.setdefault(clock, point["related_pin_transition"])
                at = f"clock {point['related_pin_transition']:g} ps, data {point['constrained_pin_transition']:g} ps"
            else:
                # Arcs are written without derates, for the parent to apply its own.
                if entry["derates"] != "none":
                    raise CheckError(f"{where}: output delays must be timed without derates")
                value, clock, point = flat_output(section, entry, where)
                quantity = f"{clock} to output {delay} {edge}"
                model = liberty_value(library, pins, liberty_path, name, clock, "rising_edge",
                                      f"cell_{edge}", point, early=(delay == "min"))
                clock_slews.setdefault(clock, point["input_net_transition"])
                at = f"clock {point['input_net_transition']:g} ps, load {point['total_output_net_capacitance']:g} fF"
            rows.append([name, quantity, at, model, value])

    clocks = sorted({clock for clock, _ in latency})
    if not clocks:
        raise CheckError(f"{flat_path}: no clock latency")
    for clock in clocks:
        if clock not in clock_slews:
            raise CheckError(f"{flat_path}: no path gives the slew at clock port {clock}")
        for edge in ("rise", "fall"):
            if (clock, edge) not in latency:
                raise CheckError(f"{flat_path}: no {edge} latency of {clock}")
            entry = latency[(clock, edge)]
            if entry["derates"] != "none":
                raise CheckError(f"{flat_path}: clock latency must be timed without derates")
            point = {"input_net_transition": clock_slews[clock]}
            for delay in ("min", "max"):
                model = liberty_value(library, pins, liberty_path, clock, None, f"{delay}_clock_tree_path",
                                      f"cell_{edge}", point)
                rows.append([clock, f"latency {delay} {edge}", f"clock {clock_slews[clock]:g} ps", model, entry[delay]])
    return settings, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "REPORT"),
                        help="corner, its Liberty model and its flat report")
    parser.add_argument("--cell", required=True, help="cell of the model")
    parser.add_argument("--ports", nargs="+", required=True, help="ports that the flat reports must hold")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    results = {}
    try:
        for corner, liberty, flat in args.corner:
            if corner not in CORNERS:
                raise CheckError(f"corner {corner} is not one of {', '.join(CORNERS)}")
            results[corner] = (liberty, flat) + compare(corner, liberty, flat, args.cell, args.ports)
    except (OSError, CheckError) as error:
        sys.exit(f"compare_liberty: {error}")

    lines = ["Timing models against flat timing", "=================================", ""]
    lines.append("The block's Liberty model of each corner is compared with flat timing of the routed layout "
                 "at the same corner, with the same parasitics and constraints. The model's tables are "
                 "interpolated linearly at the slews and the total load on the port's net that the flat run "
                 "sees (column read at).")
    lines.append("")
    lines.append("A flat setup or hold constraint is the data delay from the port, less the capture clock "
                 "latency, plus the register's own setup or hold time, taken over the registers behind the "
                 "port. Clock uncertainty and pessimism removal are left out, as in the model. Setup and hold "
                 "are timed with the derates of the constraints, because the model's checks contain them. "
                 "Clock latency and clock to output are timed without derates, because the model leaves "
                 "these to the parent that reads it.")
    lines.append("")
    lines.append(f"Times are in ps, and a difference over {TOLERANCE_PS:g} ps fails the check.")
    failures = []
    for corner, (liberty, flat, settings, rows) in results.items():
        title = f"{CORNERS[corner]} ({corner})"
        lines += ["", title, "-" * len(title), ""]
        lines.append(f"{liberty} against {flat}, timed on {settings['database']} with parasitics "
                     f"{settings['parasitics']}.")
        lines.append("")
        table = []
        for port, quantity, at, model, value in rows:
            difference = round(model - value, 2) or 0.0
            table.append([port, quantity, at, f"{model:.2f}", f"{value:.2f}", f"{difference:+.2f}"])
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {port} {quantity}: Liberty {model:.2f}, flat {value:.2f}")
        lines += rst_table(["port", "quantity", "read at", "Liberty", "flat", "difference"], table)
    lines.append("")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    worst = max(abs(float(row[3]) - float(row[4])) for _, _, _, rows in results.values() for row in rows)
    if failures:
        for failure in failures:
            print(f"compare_liberty: beyond {TOLERANCE_PS:g} ps: {failure}", file=sys.stderr)
        sys.exit(f"compare_liberty: {len(failures)} differences beyond {TOLERANCE_PS:g} ps, see {args.out}")
    print(f"compare_liberty: largest difference {worst:.2f} ps, written to {args.out}")


if __name__ == "__main__":
    main()
