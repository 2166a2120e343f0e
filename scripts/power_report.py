#!/usr/bin/env python3
"""Workload power of a routed layout by class, unit and memory, from the sign-off's power table."""
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

# The sign-off's drop analysis adds this much to every memory instance. The
# per-instance table does not hold it, but macro_power_mw and power_mw do.
MEMORY_FIXED_MW = {"fakeram_256x128": 4.0, "fakeram_256x64": 2.5, "fakeram7_128x64": 1.5}

CLOCK_PORTS = ("clk", "reg_clk")
REGISTER_MASTERS = ("DFF", "SDF")
LATCH_MASTERS = ("DHL", "DLL", "ASYNC")
BUFFER_MASTERS = ("BUF", "INV", "HB")
GATE_MASTERS = ("ICG",)
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
TIE_MASTERS = ("TIEHI", "TIELO")
OUTPUT_PINS = {"Y", "QN", "SN", "CON", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E",
              "CLK", "SE", "SI", "ENA", "clk", "ce_in", "we_in", "addr_in", "wd_in"}
CLOCK_PINS = {"CLK", "clk"}
RECONCILE_PCT = 0.5

TRUNK_PREFIXES = ("clk_root", "clk_centre", "clk_branch")
MEMORY_BUFFER_PREFIX = "clk_macro"
HOLD_PREFIX = "hold"
SPARE_PREFIX = "spare_"

# cells without a hierarchy prefix, by the start of their name
TOP_LEVEL_CLASSES = [
    (re.compile(r"_\d+_$"), "synthesized logic"),
    (re.compile(r"remap\d+$"), "remapped logic"),
    (re.compile(r"eco\d+_\d+$"), "ECO cells"),
    (re.compile(r"(rebuffer|load_slew)\d+$"), "repair buffers"),
    (re.compile(r"(input|output)\d+$|scan_out_buffer_"), "port buffers"),
]
UNIT_OWN = {"repair buffers", "port buffers"}

LANE_GROUPS = [
    (re.compile(r"u_lane\.(rr|ii|ri|ir)_(high|low)_q\["), "multiplier, partial products"),
    (re.compile(r"u_lane\.product_(re|im)_q\["), "multiplier, product sum"),
    (re.compile(r"u_lane\.minuend_stage\d_q\["), "W1 minuend delay"),
    (re.compile(r"u_lane\.coef_q\["), "coefficient register"),
    (re.compile(r"u_lane\.gen_staging\["), "snapshot staging"),
    (re.compile(r"u_lane\.w0_(source|row)_q\["), "W0 source select"),
    (re.compile(r"u_vrf_slice\.gen_row\["), "register file, storage rows"),
    (re.compile(r"u_vrf_slice\.(r\d_q|r\d_addr_q|r1_coef_q)"), "register file, read ports"),
    (re.compile(r"u_vrf_slice\.w\d_"), "register file, write ports"),
]

MEMORY_GROUPS = {"gen_bank[*]": "steering banks", "u_det_buffer": "detection buffer banks",
                 "u_result_queue": "result queue banks"}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")

DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")
MODULE = re.compile(r"\s*module\s+(\w+)\s*\([^;]*\)\s*;")
END = re.compile(r"\s*endmodule\b\s*")
BLANK_END = re.compile(r"\s*\Z")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:[^;\\]|\\\S*\s)*)\)\s*;")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{(?:[^{}\\]|\\\S*\s)*\}|\\\S+\s|[^(){},]*?)\s*\)\s*(,|$)")
ATOM = re.compile(r"\s*(?:\\(\S+)\s|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?"
                  r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+))\s*(,|$)")


class InputError(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# Inputs

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header.split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: not the power table header: '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def unescape(key, where):
    def replace(match):
        if match.group(1) not in '[]$\\"{}':
            raise InputError(f"{where}: unexpected escape \\{match.group(1)}")
        return match.group(1)
    return TCL_ESCAPE.sub(replace, key)


def read_activity(path):
    pins = {}
    ports = {}
    trailer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if trailer is not None:
                trailer.append((number, line))
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                where = f"{path}:{number}"
                name = unescape(match.group(1), where)
                try:
                    value = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{where}: cannot read '{line}'")
                instance, dot, pin = name.rpartition(".")
                if dot:
                    pins[(instance, pin)] = value
                else:
                    ports[name] = value
                continue
            if line.startswith("foreach "):
                trailer = [(number, line)]
                continue
            raise InputError(f"{path}:{number}: cannot read '{line}'")

    # The file ends with the loop that applies the values, so a file without it was cut short.
    if trailer is None:
        raise InputError(f"{path}: ends before the loop that applies the activities (cut short?)")
    depth = 0
    for number, line in trailer:
        if ACTIVITY_LINE.match(line):
            raise InputError(f"{path}:{number}: activity after the closing loop")
        plain = line.replace("\\\\", "").replace("\\{", "").replace("\\}", "")
        depth += plain.count("{") - plain.count("}")
    if depth != 0 or trailer[-1][1].strip() != "}":
        raise InputError(f"{path}: the closing loop is incomplete (cut short?)")
    if not pins:
        raise InputError(f"{path}: no pin activities")
    return pins, ports


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        body = expression[1:-1]
    else:
        body = expression
    nets = []
    position = 0
    while position < len(body):
        match = ATOM.match(body, position)
        if not match or match.end() == position:
            raise InputError(f"cannot read connection '{expression[:80]}'")
        escaped, plain, bit, constant, _ = match.groups()
        if escaped is not None:
            nets.append(escaped)
        elif plain is not None:
            nets.append(f"{plain}[{bit}]" if bit is not None else plain)
        else:
            nets.append(None)
        position = match.end()
        if match.group(5) == "":
            break
    if not BLANK_END.match(body, position):
        raise InputError(f"cannot read connection '{expression[:80]}'")
    if not expression.startswith("{") and len(nets) != 1:
        raise InputError(f"cannot read connection '{expression[:80]}'")
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    outputs = set()
    position = 0
    match = MODULE.match(text, position)
    if not match:
        raise InputError(f"{path}:1: no module header")
    position = match.end()
    ended = False
    while not BLANK_END.match(text, position):
        match = DECLARATION.match(text, position)
        if match:
            if match.group(1) == "output":
                for port in match.group(4).split(","):
                    port = port.strip()
                    if match.group(2) is None:
                        outputs.add(port)
                        continue
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    outputs.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            position = match.end()
            continue
        match = END.match(text, position)
        if match:
            ended = True
            position = match.end()
            if not BLANK_END.match(text, position):
                raise InputError(f"{path}:{line_of(text, position)}: text after endmodule")
            break
        match = INSTANCE.match(text, position)
        if not match or match.group(1) in ("assign", "module"):
            snippet = text[position:position + 80].strip().splitlines()[0] if text[position:].strip() else ""
            raise InputError(f"{path}:{line_of(text, position)}: cannot read '{snippet}'")
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if name in cells:
            raise InputError(f"{path}:{line_of(text, position)}: instance {name} declared twice")
        connections = []
        try:
            offset = 0
            while not BLANK_END.match(body, offset):
                connection = CONNECTION.match(body, offset)
                if not connection or connection.end() == offset:
                    raise InputError(f"cannot read the pins of {name}")
                pin = connection.group(1)
                if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                    raise InputError(f"pin {pin} of {master} has no known direction")
                connections.append((pin, read_nets(connection.group(2))))
                offset = connection.end()
                if connection.group(3) == "":
                    break
            if not BLANK_END.match(body, offset):
                raise InputError(f"cannot read the pins of {name}")
        except InputError as error:
            raise InputError(f"{path}:{line_of(text, position)}: {error}")
        cells[name] = (master, connections)
        position = match.end()
    if not ended:
        raise InputError(f"{path}: no endmodule (cut short?)")
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells, outputs


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
              "bench_detection_cycles", "period_ns"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return figures


# Connectivity

def connect(cells):
    drivers = {}
    readers = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, nets in connections:
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in drivers:
                        raise InputError(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                else:
                    readers[net].append((name, pin))
    return drivers, readers


def output_net(cells, name, pin):
    for connected, nets in cells[name][1]:
        if connected == pin and nets and nets[0] is not None:
            return nets[0]
    return None


def trace_clocks(cells, readers):
    """Every cell reached from the clock ports through buffers, inverters and gates."""
    buffers = {}
    gates = {}
    registers = {}
    memories = {}
    strays = []
    seen = set()
    queue = deque()
    for port in CLOCK_PORTS:
        if port not in readers:
            raise InputError(f"clock port {port} drives nothing in the netlist")
        queue.append((port, port, False))
    while queue:
        net, clock, gated = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in readers.get(net, ()):
            master = cells[name][0]
            if master.startswith(BUFFER_MASTERS) and pin == "A":
                buffers[name] = (clock, gated)
                following = output_net(cells, name, "Y")
                if following is not None:
                    queue.append((following, clock, gated))
            elif master.startswith(GATE_MASTERS) and pin == "CLK":
                gates[name] = (clock, gated)
                following = output_net(cells, name, "GCLK")
                if following is not None:
                    queue.append((following, clock, True))
            elif master.startswith(REGISTER_MASTERS) and pin == "CLK":
                registers[name] = (clock, gated)
            elif master in MEMORY_FIXED_MW and pin == "clk":
                memories[name] = (clock, gated, net)
            else:
                strays.append((name, pin, net))
    return buffers, gates, registers, memories, strays


def reaches_port(cells, readers, start, ports):
    seen = {start}
    queue = deque([start])
    while queue:
        name = queue.popleft()
        for pin, nets in cells[name][1]:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in ports:
                    return True
                for reader, _ in readers.get(net, ()):
                    if reader not in seen:
                        seen.add(reader)
                        queue.append(reader)
    return False


def label_by_fanout(cells, drivers, anchors, excluded):
    """Unnamed logic goes to the nearest named cell that it feeds, ties to the first by name."""
    labels = dict(anchors)
    queue = deque(sorted(anchors, key=natural_key))
    while queue:
        name = queue.popleft()
        master, connections = cells[name]
        for pin, nets in connections:
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for net in nets:
                source = drivers.get(net)
                if source is None or source in labels or source in excluded:
                    continue
                labels[source] = labels[name]
                queue.append(source)
    return labels


# Report text

def simple_table(header, rows, total=None):
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in body[1:]] + [rule]
    return "\n".join(lines) + "\n"


def mw(watts, digits=2):
    return f"{milliwatts(watts):.{digits}f}"


def rate(value):
    return f"{value:.3g}".replace("e+0", "e").replace("e+", "e")


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False) + "\n\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


class Tally:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.total += row[4]

    def columns(self):
        return [self.cells, mw(self.internal), mw(self.switching), mw(self.leakage), mw(self.total)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--activity", required=True, help="pin activities the power was computed with")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--report", required=True, help="report.json of the sign-off")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    try:
        power = read_instances(args.instances)
        activity, port_activity = read_activity(args.activity)
        cells, output_ports = read_netlist(args.netlist)
        figures = read_figures(args.report)
    except OSError as error:
        sys.exit(f"power_report: {error.filename}: {error.strerror}")
    except (InputError, json.JSONDecodeError) as error:
        sys.exit(f"power_report: {error}")

    # Table against netlist
    missing = sorted(name for name in power if name not in cells)
    if missing:
        sys.exit(f"power_report: {len(missing)} instances of the power table are not in the netlist, "
                 f"such as {', '.join(missing[:5])}")
    absent = sorted(name for name in cells if name not in power)
    if absent:
        sys.exit(f"power_report: {len(absent)} instances of the netlist are not in the power table, "
                 f"such as {', '.join(absent[:5])}")
    masters = [name for name in power if power[name][0] != cells[name][0]]
    if masters:
        sys.exit(f"power_report: {len(masters)} instances have another master in the netlist, "
                 f"such as {masters[0]} ({power[masters[0]][0]} against {cells[masters[0]][0]})")

    try:
        drivers, readers = connect(cells)
        clock_buffers, clock_gates, clocked, memory_clocks, strays = trace_clocks(cells, readers)
    except InputError as error:
        sys.exit(f"power_report: {error}")

    clk_activity = port_activity.get("clk")
    if clk_activity is None:
        sys.exit(f"power_report: {args.activity}: no activity for the clk port")

    # Classes
    classes = defaultdict(Tally)
    top_level = Counter()
    unknown_prefixes = Counter()
    register_class = {}
    latches = []
    class_of = {}
    for name, row in power.items():
        master = row[0]
        hierarchical = "." in name
        if master in MEMORY_FIXED_MW:
            kind = "memory views"
        elif master.startswith(PHYSICAL_MASTERS):
            kind = "taps, fillers and decaps"
        elif name.startswith(SPARE_PREFIX):
            kind = "spare cells"
        elif master.startswith(GATE_MASTERS):
            kind = "clock gates"
        elif name in clock_buffers:
            if name.startswith(TRUNK_PREFIXES):
                kind = "trunk and branch buffers"
            elif name.startswith(MEMORY_BUFFER_PREFIX):
                kind = "memory clock buffers"
            else:
                kind = "other tree buffers"
                top_level[re.sub(r"[\d_]*$", "", re.split(r"_\d|\d", name)[0]) or name] += 1
        elif master.startswith(REGISTER_MASTERS):
            clock, gated = clocked.get(name, (None, None))
            if clock is None:
                kind = "registers off the clock trace"
            else:
                kind = f"registers, {'gated' if gated else 'free'} {clock}"
            register_class[name] = kind
        elif name.startswith(HOLD_PREFIX) and not hierarchical:
            kind = "hold buffers"
        elif master.startswith(TIE_MASTERS):
            kind = "tie cells"
        elif master.startswith(LATCH_MASTERS):
            kind = "latches"
            latches.append(name)
        elif hierarchical:
            kind = "named logic"
        else:
            kind = next((label for pattern, label in TOP_LEVEL_CLASSES if pattern.match(name)), None)
            if kind is None:
                kind = "logic of unknown name"
                unknown_prefixes[re.sub(r"\d.*$", "", name)] += 1
        class_of[name] = kind
        classes[kind].add(row)

    fixed = defaultdict(float)
    for name, row in power.items():
        if row[0] in MEMORY_FIXED_MW:
            fixed[name] = MEMORY_FIXED_MW[row[0]] * 1e-3
    fixed_total = sum(fixed.values())

    # Reconciliation
    table = Tally()
    for row in power.values():
        table.add(row)
    estimate_mw = milliwatts(table.total + fixed_total)
    difference_mw = estimate_mw - figures["power_mw"]
    difference_pct = 100.0 * difference_mw / figures["power_mw"]
    views_mw = milliwatts(classes["memory views"].total)
    macro_difference_mw = views_mw + milliwatts(fixed_total) - figures["macro_power_mw"]

    # Units
    anchors = {}
    for name in power:
        if "." in name and class_of[name] != "taps, fillers and decaps":
            unit, _, rest = name.partition(".")
            group = None
            if unit.startswith("gen_lane["):
                group = next((label for pattern, label in LANE_GROUPS if pattern.match(rest)),
                             "lane, unmatched names")
            anchors[name] = (unit, group)
    excluded = set(clock_buffers) | {name for name, kind in class_of.items() if kind == "taps, fillers and decaps"}
    labels = label_by_fanout(cells, drivers, anchors, excluded)

    units = defaultdict(lambda: {"cells": 0, "named": 0.0, "fanout": 0.0, "fixed": 0.0})
    lane_groups = defaultdict(lambda: {"cells": 0, "registers": 0, "power": 0.0})
    clock_tree_kinds = ("trunk and branch buffers", "memory clock buffers", "other tree buffers")
    logic_kinds = {label for _, label in TOP_LEVEL_CLASSES} | {"logic of unknown name", "tie cells"}
    unassigned = Tally()
    unassigned_names = []
    for name, row in power.items():
        kind = class_of[name]
        group = None
        if name in anchors:
            unit, group = anchors[name]
            column = "named"
        elif kind in clock_tree_kinds:
            unit, column = "(clock tree buffers)", "named"
        elif kind == "hold buffers":
            unit, column = "(hold buffers)", "named"
        elif kind in UNIT_OWN:
            unit, column = f"({kind})", "named"
        elif kind == "spare cells":
            unit, column = "(spare cells)", "named"
        elif kind == "taps, fillers and decaps":
            unit, column = "(taps, fillers and decaps)", "named"
        elif kind in logic_kinds and name in labels:
            unit, group = labels[name]
            column = "fanout"
        else:
            unit, column = "(logic feeding no named cell)", "named"
            unassigned.add(row)
            unassigned_names.append(name)
        units[unit]["cells"] += 1
        units[unit][column] += row[4]
        units[unit]["fixed"] += fixed.get(name, 0.0)
        if group is not None:
            lane_groups[group]["cells"] += 1
            lane_groups[group]["registers"] += kind.startswith("registers")
            lane_groups[group]["power"] += row[4]

    # Memories
    memories = []
    for name, row in power.items():
        if row[0] not in MEMORY_FIXED_MW:
            continue
        clock = activity.get((name, "clk"))
        enable = activity.get((name, "ce_in"))
        if clock is None or enable is None:
            sys.exit(f"power_report: {args.activity}: no clk or ce_in activity for memory {name}")
        buffer = None
        if name in memory_clocks:
            source = drivers.get(memory_clocks[name][2])
            if source is not None and source.startswith(MEMORY_BUFFER_PREFIX):
                buffer = source
        group = MEMORY_GROUPS.get(pattern_of(name.split(".")[0]), pattern_of(name.split(".")[0]))
        # The clock's edges in access cycles alone, against the edges it has now: 1/duty-fold
        # fewer for a free clock, about as many for one that a gate already holds to its accesses.
        edge_share = min(1.0, enable[1] * clk_activity[0] / clock[0]) if clock[0] else 1.0
        gated = row[1] * edge_share + row[2] + row[3]
        memories.append({"name": name, "master": row[0], "group": group, "row": row, "clock": clock,
                         "duty": enable[1], "edge_share": edge_share, "gated": gated, "buffer": buffer,
                         "buffer_power": power[buffer][4] if buffer else 0.0})

    detection_cycles = figures["bench_detection_cycles"]
    workload_cycles = figures["workload_ns"] / figures["period_ns"]

    # Register clocks seen in the activity
    register_clock_rate = defaultdict(list)
    for name, kind in register_class.items():
        clock_pin = activity.get((name, "CLK"))
        if clock_pin is None:
            sys.exit(f"power_report: {args.activity}: no activity for the clock pin of {name}")
        register_clock_rate[kind].append(clock_pin[0])

    # Text
    out = []
    out.append("=" * len(args.title) + "\n" + args.title + "\n" + "=" * len(args.title) + "\n\n")
    out.append(paragraph(
        f"On the bench workload ({figures['workload_ns'] / 1e3:.1f} us, about {workload_cycles:,.0f} cycles "
        f"of clk at {figures['period_ns']} ns) dml_doa draws {figures['power_mw']:.2f} mW in the sign-off's "
        f"power analysis. The tables below sum the sign-off's per-instance power table and group it by "
        f"class, by unit and by memory. Every cell of the table, fillers and taps included, was found in "
        f"the netlist with the same master, and every cell of the netlist is in the table."))
    out.append("Sources:\n\n")
    for label, path in (("power table", args.instances), ("activities", args.activity),
                        ("netlist", args.netlist), ("sign-off figures", args.report)):
        out.append(f"- {label}: ``{path}``\n")
    out.append("\n")

    # Class table
    out.append(heading("Power by class", "-"))
    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    rows = []
    rows.append(["memories, fixed drop-analysis part", "", "", "", "", f"{milliwatts(fixed_total):.2f}"])
    rows.append(["memories, views"] + classes["memory views"].columns())
    for kind in clock_tree_kinds + ("clock gates",):
        rows.append([f"clock network, {kind}"] + classes[kind].columns())
    register_kinds = sorted((kind for kind in classes if kind.startswith("registers")), key=natural_key)
    for kind in register_kinds:
        rows.append([kind] + classes[kind].columns())
    rows.append(["hold buffers"] + classes["hold buffers"].columns())
    other_kinds = [label for _, label in TOP_LEVEL_CLASSES] + ["tie cells", "named logic", "logic of unknown name",
                                                               "latches"]
    for kind in other_kinds:
        if classes[kind].cells:
            rows.append([f"other logic, {kind}"] + classes[kind].columns())
    rows.append(["spare cells"] + classes["spare cells"].columns())
    rows.append(["taps, fillers and decaps"] + classes["taps, fillers and decaps"].columns())
    listed = {"memory views", "hold buffers", "spare cells", "taps, fillers and decaps", "clock gates"}
    listed |= set(clock_tree_kinds) | set(register_kinds) | set(other_kinds)
    leftover = [kind for kind in classes if kind not in listed]
    if leftover:
        sys.exit(f"power_report: internal error, classes {leftover} not listed")
    total_row = ["total", table.cells, mw(table.internal), mw(table.switching), mw(table.leakage),
                 f"{estimate_mw:.2f}"]
    out.append(simple_table(header, rows, total_row))
    out.append("\n")

    inverters = sum(1 for name in clock_buffers if power[name][0].startswith("INV"))
    clock_network = sum(classes[kind].total for kind in clock_tree_kinds + ("clock gates",))
    registers = sum(classes[kind].total for kind in register_kinds)
    other = sum(classes[kind].total for kind in other_kinds)
    out.append(paragraph(
        f"The memories draw {views_mw + milliwatts(fixed_total):.2f} mW. {milliwatts(fixed_total):.2f} mW of "
        f"that is the fixed macro power that the drop analysis adds to each memory (4.0 mW for a "
        f"fakeram_256x128, 2.5 mW for a fakeram_256x64, 1.5 mW for a fakeram7_128x64) and which the "
        f"per-instance table leaves out. The other {views_mw:.2f} mW is the memory views' own internal, "
        f"switching and leakage power, which the table holds. Together they give "
        f"{views_mw + milliwatts(fixed_total):.2f} mW against macro_power_mw {figures['macro_power_mw']:.2f} "
        f"({macro_difference_mw:+.2f} mW)."))
    trunk_names = ", ".join(prefix + "*" for prefix in TRUNK_PREFIXES)
    tree_names = ", ".join(f"{prefix}* ({count})" for prefix, count in sorted(top_level.items()))
    inverter_note = f"{inverters} of the tree cells are inverters" if inverters else "The tree has no inverters"
    out.append(paragraph(
        f"The clock network ({milliwatts(clock_network):.2f} mW) is every buffer and inverter reached from "
        f"the clk and reg_clk ports through buffer inputs and clock gate CLK pins, plus the "
        f"{classes['clock gates'].cells} clock gates (ICG). The trunk and branch buffers are those named "
        f"{trunk_names}, the memory clock buffers those named {MEMORY_BUFFER_PREFIX}*, and the other tree "
        f"buffers are {tree_names}. {inverter_note}. A register counts as gated when that trace "
        f"reaches its CLK pin through a gate's GCLK output, with or without buffers after the gate, and "
        f"as free when it reaches it from the port through buffers alone. Registers "
        f"({milliwatts(registers):.2f} mW) are the DFF* and SDF* cells that are not spares."))
    rate_rows = []
    for kind in register_kinds:
        if kind not in register_clock_rate:
            continue
        rates = register_clock_rate[kind]
        rate_rows.append([kind, len(rates), rate(min(rates)), rate(sum(rates) / len(rates)), rate(max(rates))])
    out.append(f"The clock pins' activities agree with that split (clk runs at {rate(clk_activity[0])} toggles a "
               f"second):\n\n")
    out.append(simple_table(["registers", "count", "CLK min /s", "CLK mean /s", "CLK max /s"], rate_rows))
    out.append("\n")
    hold_names = [name for name, kind in class_of.items() if kind == "hold buffers"]
    hold_plain = [name for name in hold_names
                  if re.fullmatch(re.escape(HOLD_PREFIX) + r"\d+", name) and power[name][0].startswith("BUF")]
    hold_masters_seen = sorted({power[name][0].split("_")[0] for name in hold_names})
    out.append(paragraph(
        f"Hold buffers are the top-level cells whose names begin with ``{HOLD_PREFIX}``, the prefix that the "
        f"hold repair gives its buffers. "
        f"{'All' if len(hold_plain) == len(hold_names) else f'{len(hold_plain)} of the'} {len(hold_names)} are "
        f"named {HOLD_PREFIX} and a number in the netlist and are buffers ({', '.join(hold_masters_seen)}). "
        f"Other logic "
        f"({milliwatts(other):.2f} mW) is the rest: synthesized cells (``_123_``), remapped cells "
        f"(``remap*``), the ECO cells (``eco1_*``), repair buffers (``rebuffer*``, ``load_slew*``) and the "
        f"port buffers (``input*``, ``output*``, ``scan_out_buffer*``). Spare cells are those named "
        f"``{SPARE_PREFIX}*``, including the spares that an ECO wired into the logic."))

    # Reconciliation
    out.append(heading("Reconciliation", "-"))
    spare_registers = sum(row[4] for name, row in power.items()
                          if class_of[name] == "spare cells" and row[0].startswith(REGISTER_MASTERS))
    memories_mw = views_mw + milliwatts(fixed_total)
    sequential_mw = milliwatts(registers + spare_registers)
    mapping = [
        ("total", estimate_mw, figures["power_mw"]),
        ("internal (table)", milliwatts(table.internal), figures["internal_power_mw"]),
        ("switching (table)", milliwatts(table.switching), figures["switching_power_mw"]),
        ("leakage (table)", milliwatts(table.leakage), figures["leakage_power_mw"]),
        ("memories with fixed part", memories_mw, figures["macro_power_mw"]),
        ("clock network", milliwatts(clock_network), figures["clock_power_mw"]),
        ("registers and spare flops", sequential_mw, figures["sequential_power_mw"]),
        ("everything else", estimate_mw - memories_mw - milliwatts(clock_network) - sequential_mw,
         figures["combinational_power_mw"]),
    ]
    out.append(simple_table(["figure", "this report mW", "report.json mW", "difference mW"],
                            [[label, f"{ours:.2f}", f"{theirs:.2f}", f"{ours - theirs:+.2f}"]
                             for label, ours, theirs in mapping]))
    out.append("\n")
    out.append(paragraph(
        f"The table's total with the fixed memory part is {estimate_mw:.2f} mW against power_mw "
        f"{figures['power_mw']:.2f} mW, a difference of {difference_mw:+.2f} mW ({difference_pct:+.3f}%). "
        f"A difference above {RECONCILE_PCT}% stops the report with an error. report.json's internal, "
        f"switching and leakage figures hold the table's parts alone, without the fixed memory part."))

    # Units
    out.append(heading("Power by unit", "-"))
    out.append(paragraph(
        "A unit is the first level of a cell's hierarchical name. Synthesis leaves names only on "
        "registers, clock gates and memories, so the unnamed logic (synthesized, remapped and ECO cells) "
        "is given to the unit of the nearest named cell that it feeds, searching back from the named "
        "cells through data pins. Clock tree, hold, repair and port buffers, spares and physical cells "
        "have no unit and are listed on their own."))
    unit_rows = []
    unit_total = {"cells": 0, "named": 0.0, "fanout": 0.0, "fixed": 0.0}
    for unit in sorted(units, key=lambda key: (key.startswith("("), natural_key(key))):
        values = units[unit]
        for key in unit_total:
            unit_total[key] += values[key]
        unit_rows.append([unit, values["cells"], mw(values["named"]), mw(values["fanout"]),
                          mw(values["fixed"]) if values["fixed"] else "",
                          mw(values["named"] + values["fanout"] + values["fixed"])])
    out.append(simple_table(["unit", "cells", "by name mW", "by fan-out mW", "fixed memory mW", "total mW"],
                            unit_rows,
                            ["total", unit_total["cells"], mw(unit_total["named"]), mw(unit_total["fanout"]),
                             mw(unit_total["fixed"]),
                             mw(unit_total["named"] + unit_total["fanout"] + unit_total["fixed"])]))
    out.append("\n")

    group_summary = defaultdict(lambda: [0, 0.0])
    for unit, values in units.items():
        if unit.startswith("("):
            continue
        group_summary[pattern_of(unit)][0] += 1
        group_summary[pattern_of(unit)][1] += values["named"] + values["fanout"] + values["fixed"]
    out.append("The same, with the generated units together:\n\n")
    out.append(simple_table(["units", "instances", "total mW"],
                            [[name, count, mw(value)] for name, (count, value)
                             in sorted(group_summary.items(), key=lambda item: -item[1][1])]))
    out.append("\n")

    out.append(heading("Lanes and register file", "~"))
    lanes = len({name.partition(".")[0] for name in power if name.startswith("gen_lane[")})
    lane_words = {4: "four", 8: "eight"}
    out.append(paragraph(
        f"The {lane_words.get(lanes, str(lanes))} lanes together, by the registers that the logic feeds (the register names follow "
        "rtl/lane.sv and rtl/vrf_slice.sv). A lane holds no accumulator. Its second multiplier stage sums "
        "the partial products, and the beat sums across lanes are u_reduce_tree and u_accumulate. The "
        "lane's W1 subtract, round and saturate stage and its W0 select feed the slice's write registers, "
        "so they count under the write ports. The row registers' data multiplexers count under the storage "
        "rows, and the read multiplexers under the read ports."))
    group_order = [label for _, label in LANE_GROUPS] + ["lane, unmatched names"]
    lane_rows = []
    lane_total = [0, 0, 0.0]
    for label in group_order:
        if label not in lane_groups:
            continue
        values = lane_groups[label]
        lane_total[0] += values["cells"]
        lane_total[1] += values["registers"]
        lane_total[2] += values["power"]
        lane_rows.append([label, values["cells"], values["registers"], mw(values["power"])])
    out.append(simple_table(["group", "cells", "registers", "mW"], lane_rows,
                            ["total", lane_total[0], lane_total[1], mw(lane_total[2])]))
    out.append("\n")

    # Memories
    out.append(heading("Memories and their clocks", "-"))
    energies = [memory["row"][1] / memory["clock"][0] * 1e12 for memory in memories if memory["clock"][0]]
    energy_low, energy_high = min(energies), max(energies)
    free_memories = [memory for memory in memories
                     if not memory_clocks.get(memory["name"], (None, True))[1]
                     and abs(memory["clock"][0] - clk_activity[0]) <= 1e-3 * clk_activity[0]]
    if len(free_memories) == len(memories):
        clock_state = f"Every memory clock runs free, at {rate(clk_activity[0])} toggles a second like clk."
    else:
        clock_state = (f"{len(free_memories)} of the {len(memories)} memory clocks run free, at "
                       f"{rate(clk_activity[0])} toggles a second like clk.")
    out.append(paragraph(
        f"The memory views charge their internal power on the clk pin alone, {energy_low:.3f} to "
        f"{energy_high:.3f} pJ an edge whatever ce_in does. {clock_state} The duty is the share of "
        f"cycles in which ce_in is high, so it is the share of cycles with an access, averaged over the "
        f"whole workload with its steering loads. Accesses per "
        f"detection are the duty times the bench's {detection_cycles:,.0f} cycles of a detection. Gated is "
        f"what the views would draw with the clock passed in access cycles only: internal power scaled "
        f"from the clk pin's present rate to the duty times clk's rate, switching and leakage as they "
        f"are. The fixed part stays as it is in any case."))
    memory_rows = []
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for memory in sorted(memories, key=lambda item: natural_key(item["name"])):
        row = memory["row"]
        views = row[4]
        energy = row[1] / memory["clock"][0] if memory["clock"][0] else 0.0
        memory_rows.append([memory["name"], memory["master"], mw(row[1]), mw(row[2] + row[3]),
                            f"{MEMORY_FIXED_MW[memory['master']]:.2f}", rate(memory["clock"][0]),
                            f"{energy * 1e12:.3f}", f"{memory['duty']:.4g}",
                            f"{memory['duty'] * detection_cycles:.1f}", mw(memory["gated"]),
                            mw(views - memory["gated"])])
        values = groups[memory["group"]]
        values[0] += 1
        values[1] += views
        values[2] += memory["gated"]
        values[3] += MEMORY_FIXED_MW[memory["master"]] * 1e-3
        values[4] += memory["buffer_power"]
        values[5] += memory["buffer_power"] * (1.0 - memory["edge_share"])
    out.append(simple_table(["memory", "master", "internal mW", "switching, leakage mW", "fixed mW", "clk /s",
                             "pJ per edge", "ce_in duty", "accesses per detection", "gated mW", "saving mW"],
                            memory_rows))
    out.append("\n")
    group_rows = []
    saving_total = 0.0
    buffer_saving_total = 0.0
    for group, values in sorted(groups.items(), key=lambda item: -item[1][1]):
        saving_total += values[1] - values[2]
        buffer_saving_total += values[5]
        group_rows.append([group, values[0], mw(values[1] / values[0]), mw(values[1]), mw(values[2]),
                           mw(values[1] - values[2]), f"{milliwatts(values[3]):.2f}", mw(values[4], 3)])
    views_total = sum(values[1] for values in groups.values())
    gated_total = sum(values[2] for values in groups.values())
    out.append(simple_table(["group", "memories", "views each mW", "views mW", "gated mW", "saving mW",
                             "fixed mW", "clock buffers mW"], group_rows,
                            ["total", sum(values[0] for values in groups.values()), "", mw(views_total),
                             mw(gated_total), mw(saving_total),
                             f"{sum(values[3] for values in groups.values()) * 1e3:.2f}",
                             mw(sum(values[4] for values in groups.values()), 3)]))
    out.append("\n")
    if not free_memories:
        out.append(paragraph(
            f"No memory clock runs free, so the gated figures are what the views draw now."))
    out.append(paragraph(
        f"Gating all {len(memories)} memory clocks to their access cycles would take the views from "
        f"{milliwatts(views_total):.2f} mW to {milliwatts(gated_total):.2f} mW, a saving of "
        f"{milliwatts(saving_total):.2f} mW, and the total from {figures['power_mw']:.2f} mW to about "
        f"{figures['power_mw'] - milliwatts(saving_total):.2f} mW. The memory clock buffers "
        f"({MEMORY_BUFFER_PREFIX}*) would save another {milliwatts(buffer_saving_total):.2f} mW if they "
        f"follow the gates. The gates' own power is not counted."))

    # Free-running registers
    out.append(heading("Registers on a free-running clock", "-"))
    free = defaultdict(lambda: [0, 0.0, Counter()])
    gated_by_unit = defaultdict(lambda: [0, 0.0])
    for name, kind in register_class.items():
        unit = name.split(".")[0] if "." in name else "(top)"
        if kind.startswith("registers, free"):
            free[unit][0] += 1
            free[unit][1] += power[name][4]
            base = re.sub(r"\[\d+\](?=[^.\[]*$)", "", name.split("$")[0])
            free[unit][2][pattern_of(base.partition(".")[2] or base)] += power[name][4]
        elif kind.startswith("registers, gated"):
            gated_by_unit[unit][0] += 1
            gated_by_unit[unit][1] += power[name][4]
    free_count = sum(values[0] for values in free.values())
    free_power = sum(values[1] for values in free.values())
    out.append(paragraph(
        f"{free_count} registers are clocked in every cycle, on a clock without a gate, and draw "
        f"{milliwatts(free_power):.2f} mW. The units with the most of that power:"))
    free_rows = []
    for unit, values in sorted(free.items(), key=lambda item: -item[1][1])[:15]:
        largest, largest_power = values[2].most_common(1)[0]
        free_rows.append([unit, values[0], mw(values[1]), gated_by_unit[unit][0], mw(gated_by_unit[unit][1]),
                          f"{largest} ({mw(largest_power)})"])
    out.append(simple_table(["unit", "free", "free mW", "gated", "gated mW", "largest free group (mW)"],
                            free_rows))
    out.append("\n")

    # Hold buffers
    out.append(heading("Hold buffers", "-"))
    hold_masters = defaultdict(Tally)
    hold_units = defaultdict(Tally)
    for name, row in power.items():
        if class_of[name] == "hold buffers":
            hold_masters[row[0]].add(row)
            hold_units[labels.get(name, ("(feeds no named cell)",))[0]].add(row)
    hold = classes["hold buffers"]
    out.append(simple_table(["master", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                            [[master] + tally.columns() for master, tally in sorted(hold_masters.items())],
                            ["total"] + hold.columns()))
    out.append("\n")
    out.append("By the unit of the named cell at the end of each buffer's chain:\n\n")
    ranked = sorted(hold_units.items(), key=lambda item: (-item[1].cells, natural_key(item[0])))
    hold_rows = [[unit, tally.cells, mw(tally.total, 3)] for unit, tally in ranked[:12]]
    if len(ranked) > 12:
        rest = ranked[12:]
        hold_rows.append([f"{len(rest)} other units", sum(tally.cells for _, tally in rest),
                          mw(sum(tally.total for _, tally in rest), 3)])
    out.append(simple_table(["unit fed", "cells", "total mW"], hold_rows,
                            ["total", hold.cells, mw(hold.total, 3)]))
    out.append("\n")

    # Unclassified cells
    out.append(heading("Unclassified cells", "-"))
    notes = []
    if unassigned.cells:
        to_ports = [name for name in unassigned_names if reaches_port(cells, readers, name, output_ports)]
        notes.append(f"{unassigned.cells} cells of unnamed logic feed no named cell ({mw(unassigned.total)} mW, "
                     f"listed as a unit of their own). {len(to_ports)} of them drive output ports through the "
                     f"port buffers, and the other {unassigned.cells - len(to_ports)} reach neither a named "
                     f"cell nor a port.")
    if unknown_prefixes:
        notes.append("Top-level names of unknown kind, counted as other logic: " +
                     ", ".join(f"{prefix}* ({count})" for prefix, count in unknown_prefixes.most_common()) + ".")
    loose_gates = [name for name, kind in class_of.items() if kind == "clock gates" and name not in clock_gates]
    if loose_gates:
        notes.append(f"{len(loose_gates)} clock gates are not reached from a clock port, "
                     f"such as {loose_gates[0]}.")
    if not strays and not classes["registers off the clock trace"].cells and not loose_gates:
        notes.append("Every register and clock gate is reached from a clock port, and the clock nets feed "
                     "nothing but tree buffers, gate and register clock pins and memory clock pins.")
    if not unknown_prefixes:
        notes.append("Every top-level name is of a known kind (see Power by class).")
    if strays:
        kinds = Counter((cells[name][0], pin) for name, pin, _ in strays)
        notes.append(f"{len(strays)} pins read a clock net outside the tree's buffers, gates, registers and "
                     f"memories: " + ", ".join(f"{master}.{pin} ({count})" for (master, pin), count
                                               in kinds.most_common(8)) + ".")
    if classes["registers off the clock trace"].cells:
        notes.append(f"{classes['registers off the clock trace'].cells} registers are not reached from a "
                     f"clock port.")
    if latches:
        notes.append(f"{len(latches)} latches, counted as other logic.")
    if "lane, unmatched names" in lane_groups:
        notes.append(f"{lane_groups['lane, unmatched names']['cells']} lane cells match no lane group.")
    unbuffered = [memory["name"] for memory in memories if memory["buffer"] is None]
    if unbuffered:
        notes.append(f"{len(unbuffered)} memories have no {MEMORY_BUFFER_PREFIX}* buffer on their clock pin.")
    out.append("".join(textwrap.fill(note, width=100, initial_indent="- ", subsequent_indent="  ",
                                     break_long_words=False, break_on_hyphens=False) + "\n" for note in notes))
    text = "".join(out)

    with open(args.out, "w") as handle:
        handle.write(text)

    # Summary
    part = {kind: mw(tally.total) for kind, tally in classes.items()}
    print(f"power_report: table {milliwatts(table.total):.2f} mW + fixed memory part "
          f"{milliwatts(fixed_total):.2f} mW = {estimate_mw:.2f} mW, report.json power_mw "
          f"{figures['power_mw']:.2f} mW (difference {difference_mw:+.2f} mW, {difference_pct:+.3f}%)")
    print(f"memories {memories_mw:.2f} mW (fixed {milliwatts(fixed_total):.2f}, views {views_mw:.2f}) against "
          f"macro_power_mw {figures['macro_power_mw']:.2f} ({macro_difference_mw:+.2f})")
    print(f"clock network {milliwatts(clock_network):.2f} mW (trunk and branch {part['trunk and branch buffers']}, "
          f"memory buffers {part['memory clock buffers']}, other tree buffers {part['other tree buffers']}, "
          f"gates {part['clock gates']})")
    print("registers " + ", ".join(f"{kind.removeprefix('registers, ')} {classes[kind].cells} {part[kind]} mW"
                                   for kind in register_kinds))
    print(f"hold buffers {hold.cells} {part['hold buffers']} mW, other logic {milliwatts(other):.2f} mW, "
          f"spares {part['spare cells']} mW, taps and fillers {part['taps, fillers and decaps']} mW")
    print(f"gating the {len(memories)} memory clocks: views {milliwatts(views_total):.2f} -> "
          f"{milliwatts(gated_total):.2f} mW, saving {milliwatts(saving_total):.2f} mW "
          f"(plus {milliwatts(buffer_saving_total):.2f} mW in their clock buffers)")
    print(f"report written to {args.out}")
    if abs(difference_pct) > RECONCILE_PCT:
        print(f"power_report: FAIL, the table and power_mw differ by {difference_pct:+.3f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
