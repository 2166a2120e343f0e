#!/usr/bin/env python3
"""Holds a placed or routed DEF of dml_doa, and the flow's settings, to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

KIT_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
    "fakeram7_128x64.lef",
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "reg_clk"}
KEYS = {"floorplan_die", "floorplan_utilization", "floorplan_notch", "floorplan_pins", "floorplan_macros", "floorplan_tiles",
        "floorplan_tile_density", "floorplan_layers", "scan_chains", "slvt_share"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Unreadable(Exception):
    pass


# targets of the placed design, before the tree and its repairs
PLACEMENT_KEYS = ("floorplan_utilization", "floorplan_tile_density")

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def sections(text):
    """Statements of each DEF section, split at ';' outside parentheses."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def transform(rect, origin, orient):
    (x1, y1, x2, y2), (x, y) = rect, origin
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "FN": lambda a, b: (-a, b),
            "FS": lambda a, b: (a, -b), "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    points = [turn(a, b) for a, b in corners]
    xs = [x + a for a, _ in points]
    ys = [y + b for _, b in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(value) for value in die.groups())}

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((name, int(x), int(y), int(count_x), int(step_x)))

    parts = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in parts:
            raise Unreadable(f"{path}: no {needed} section")

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            name = statement.split()[1] if len(statement.split()) > 1 else statement
            raise Unreadable(f"{path}: component {name} is not placed")
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, int(x), int(y), orient, status)

    design["pins"] = {}
    for statement in parts["PINS"]:
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = []
        pending = []
        for token in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r"|\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
            if token.group(1):
                pending.append((token.group(1), tuple(int(value) for value in token.group(2, 3, 4, 5))))
            else:
                origin = (int(token.group(6)), int(token.group(7)))
                shapes += [(layer, transform(rect, origin, token.group(8))) for layer, rect in pending]
                pending = []
        if not shapes:
            raise Unreadable(f"{path}: pin {name} is not placed")
        design["pins"][name] = (use.group(1) if use else "SIGNAL", shapes)

    design["nets"] = {}
    design["wires"] = []
    for statement in parts["NETS"]:
        name = statement.split()[1]
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1:
            design["wires"] += [(name, layer, shape) for layer, shape in route_shapes(head[1], 0)]

    design["grid"] = []
    for statement in parts.get("SPECIALNETS", []):
        name = statement.split()[1]
        for routed in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)", statement)[1:]:
            design["grid"] += [(name, layer, shape) for layer, shape in route_shapes(routed, None)]
    return design


def route_shapes(text, default_width):
    """Boxes of a DEF routing statement: segments with their widths and via points."""
    shapes = []
    for piece in re.split(r"\bNEW\b", text):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        width = int(words[1]) if default_width is None and len(words) > 1 and words[1].isdigit() else (default_width or 0)
        points = []
        previous = None
        index = 0
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                points.append(point)
                previous = point
                index += 4
            else:
                index += 1
        half = width // 2
        if len(points) == 1:
            x, y = points[0]
            shapes.append((layer, (x, y, x, y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            else:
                shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
    return shapes


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs; default the kit's")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0, help="points either side of the target")
    parser.add_argument("--tile-density", type=float, default=45.0, help="largest density of a pair tile in percent")
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--pending", default="signoff/pending", help="open items; a listed key does not fail")
    parser.add_argument("--no-pending", action="store_true", help="a layout for which no item is open")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: fillers are left out, and utilization and tile density, "
                             "which the plan sets for placement, are printed but not judged")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare flops, which no chain holds")
    parser.add_argument("--slvt-def", metavar="DEF",
                        help="final layout of a flow that recovers Vt after its last repair, whose cells "
                             "give the SLVT share in place of the checked layout's")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    violations = []

    def note(text):
        lines.append(text)

    def fail(text, key):
        if args.routed and key in PLACEMENT_KEYS:
            lines.append(f"NOT JUDGED AFTER ROUTING [{key}] " + text)
            return
        violations.append((key, text))
        lines.append(f"VIOLATION [{key}] " + text)

    try:
        settings = read_config(args.config)
        lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        sizes = read_lef_sizes(args.lef or [os.path.join(lef_folder, name) for name in KIT_LEFS])
        design = parse_def(args.def_file)
        for name in ("CORE_UTILIZATION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACROS"):
            if name not in settings:
                raise Unreadable(f"{args.config}: {name} is not set")
    except (OSError, ValueError, IndexError, Unreadable) as error:
        sys.exit(f"check_floorplan: cannot read the inputs: {error}")

    scale = design["scale"]
    x0, y0, x1, y1 = design["die"]
    side = x1 - x0
    if y1 - y0 != side:
        fail(f"die is {side / scale:.3f} x {(y1 - y0) / scale:.3f} um, not square", "floorplan_die")
    half = side // 2
    notch = (x0 + half, y0 + half, x1, y1)
    note(f"die {side / scale:.3f} um square, notch from ({notch[0] / scale:.3f}, {notch[1] / scale:.3f})")

    macros_wanted = settings["MACROS"].split()
    components = design["components"]
    if args.routed:
        components = {name: item for name, item in components.items() if not item[0].startswith("FILLER")}
    for name, (master, x, y, orient, status) in components.items():
        if master not in sizes:
            sys.exit(f"check_floorplan: cannot read the inputs: no LEF size for {master} ({name})")

    def box_of(name):
        master, x, y, orient, _ = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * scale), y + round(height * scale))

    # utilization over the L
    rows = design["rows"]
    if not rows:
        fail("no rows", "floorplan_utilization")
        core = (x0, y0, x1, y1)
    else:
        core = (min(row[1] for row in rows), min(row[2] for row in rows),
                max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + round(0.27 * scale))
    core_l = (core[2] - core[0]) * (core[3] - core[1]) - max(0, core[2] - notch[0]) * max(0, core[3] - notch[1])
    macro_names = [name for name, item in components.items() if item[0] in macros_wanted]
    cells = [name for name in components if name not in macro_names]
    area = lambda names: sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in names)
    cell_area = area(cells)
    macro_area = area(macro_names)
    utilization = 100.0 * (cell_area + macro_area) / (core_l / scale ** 2)
    target = float(settings["CORE_UTILIZATION"])
    note(f"utilization over the L: {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
         f"L core {core_l / scale ** 2:.0f} um2, target {target:.0f}%)")
    if abs(utilization - target) > args.utilization_tolerance:
        fail(f"utilization over the L is {utilization:.1f}%, more than {args.utilization_tolerance} points from {target:.0f}%", "floorplan_utilization")

    # nothing in the notch
    for name, x, y, count, step in rows:
        if overlaps((x, y, x + count * step, y + round(0.27 * scale)), notch):
            fail(f"row {name} reaches into the notch", "floorplan_notch")
    inside = [name for name in components if overlaps(box_of(name), notch)]
    for name in inside[:10]:
        fail(f"cell {name} lies in the notch", "floorplan_notch")
    if len(inside) > 10:
        fail(f"{len(inside) - 10} more cells lie in the notch", "floorplan_notch")
    for kind, shapes in (("wire", design["wires"]), ("grid shape", design["grid"])):
        reaching = [(net, layer, box) for net, layer, box in shapes if overlaps(box, notch)]
        for net, layer, box in reaching[:10]:
            fail(f"{kind} of {net} on {layer} at ({box[0] / scale:.3f}, {box[1] / scale:.3f}) lies in the notch", "floorplan_notch")
        if len(reaching) > 10:
            fail(f"{len(reaching) - 10} more {kind}s lie in the notch", "floorplan_notch")
    note(f"notch: {len(design['wires'])} wire and {len(design['grid'])} grid shapes looked at")

    # pins: det_ on the west edge, all others on the south edge, none on notch edges
    for name, (use, shapes) in design["pins"].items():
        for layer, box in shapes:
            if overlaps(box, notch) or (box[1] >= notch[1] and box[2] >= x1) or (box[0] >= notch[0] and box[3] >= y1):
                fail(f"pin {name} lies in the notch or on a notch edge", "floorplan_pins")
        if use in ("POWER", "GROUND"):
            continue
        layer, box = shapes[0]
        west, south = box[0] <= x0, box[1] <= y0
        if name.startswith("det_"):
            if not west:
                fail(f"pin {name} is not on the west edge", "floorplan_pins")
        elif not south:
            fail(f"pin {name} is not on the south edge", "floorplan_pins")
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {layer}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}", "floorplan_pins")

    # memories: upright or mirrored, on the rows' grid
    if len(macro_names) != 14:
        fail(f"{len(macro_names)} memories found, 14 expected", "floorplan_macros")
    site = round(0.054 * scale)
    row_height = round(0.27 * scale)
    for name in macro_names:
        master, x, y, orient, status = components[name]
        if ORIENTATIONS.get(orient) not in ("R0", "MY"):
            fail(f"memory {name} is {ORIENTATIONS.get(orient, orient)}, not R0 or MY", "floorplan_macros")
        if (x - core[0]) % site or (y - core[1]) % row_height:
            fail(f"memory {name} is off the site and row grid", "floorplan_macros")
        box = box_of(name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"memory {name} reaches outside the core", "floorplan_macros")
        if status not in ("FIXED", "PLACED"):
            fail(f"memory {name} is {status}", "floorplan_macros")
    for index, name in enumerate(macro_names):
        for other in macro_names[index + 1:]:
            one, two = box_of(name), box_of(other)
            if one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]:
                fail(f"memories {name} and {other} overlap", "floorplan_macros")

    # pair tiles: two steering banks with the lanes between them, two lanes at 8 lanes and one
    # at 4 (lane L takes banks 2L and 2L+1)
    lane_pattern = re.compile(r"^[^.]*\\?\[(\d+)\\?\]\.u_lane\.")
    lanes = 1 + max((int(found.group(1)) for found in map(lane_pattern.match, cells) if found), default=-1)
    if lanes not in (4, 8):
        fail(f"{lanes} lanes found, 4 or 8 expected", "floorplan_tiles")
        lanes = 8
    note(f"{lanes} lanes, {lanes // 4} in each pair tile")
    banks = sorted((name for name in macro_names if "u_steer_bank" in name),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if len(banks) != 8:
        fail(f"{len(banks)} steering banks found, 8 expected", "floorplan_tiles")
    else:
        for tile in range(4):
            west, east = box_of(banks[2 * tile]), box_of(banks[2 * tile + 1])
            if west[0] > east[0]:
                fail(f"tile {tile}: bank {2 * tile} is not west of bank {2 * tile + 1}", "floorplan_tiles")
            if ORIENTATIONS.get(components[banks[2 * tile]][3]) != "MY" or ORIENTATIONS.get(components[banks[2 * tile + 1]][3]) != "R0":
                fail(f"tile {tile}: banks are not MY (west) and R0 (east)", "floorplan_tiles")
            low, high = (west[1], notch[1]) if west[3] <= notch[1] else (notch[1], west[3])
            box = (min(west[0], east[0]), low, max(west[2], east[2]), high)
            free = (box[2] - box[0]) * (box[3] - box[1]) - sum((bank[2] - bank[0]) * (bank[3] - bank[1]) for bank in (west, east))
            members = set()
            for name in cells:
                cell = box_of(name)
                centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
                if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                    members.add(name)
            # A lane's registers may also use the south strip below its tile.
            reach = (box[0], y0 if box[3] <= notch[1] else box[1], box[2], box[3])
            for lane in range(lanes // 4 * tile, lanes // 4 * (tile + 1)):
                pattern = re.compile(r"^[^.]*\\?\[" + str(lane) + r"\\?\]\.u_(lane|vrf_slice)\.")
                # Snapshot staging is loaded once a detection from the detection buffer, so it may sit anywhere on that path.
                registers = [name for name in cells if pattern.match(name) and "staging" not in name]
                inside = sum(1 for name in registers if reach[0] <= components[name][1] < reach[2] and reach[1] <= components[name][2] < reach[3])
                if not registers or inside < 0.9 * len(registers):
                    fail(f"tile {tile}: {inside} of {len(registers)} registers of lane {lane} lie in it or the strip below", "floorplan_tiles")
            density = 100.0 * area(members) / (free / scale ** 2)
            note(f"tile {tile}: ({box[0] / scale:.1f}, {box[1] / scale:.1f})-({box[2] / scale:.1f}, {box[3] / scale:.1f}) um, "
                 f"{len(members)} cells, density {density:.1f}%")
            if density > args.tile_density:
                fail(f"tile {tile} density {density:.1f}% is over {args.tile_density:.0f}%", "floorplan_tile_density")

    # signal routing layers, as set and as routed
    layers = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    if layers != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]]:
        fail(f"the flow routes signals on {layers[0]}-{layers[1]}, not {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}", "floorplan_layers")
    stray = collections.Counter(layer for net, layer, box in design["wires"] if layer not in SIGNAL_LAYERS and layer != "M1")
    for layer, count in stray.items():
        fail(f"{count} signal wire shapes on {layer}", "floorplan_layers")

    # scan flops, their enables and chains
    driver = {}
    readers = collections.defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN" or pin in OUTPUT_PINS:
                driver[net] = (owner, pin)
            if owner != "PIN" and pin not in OUTPUT_PINS:
                readers[net].append((owner, pin))

    def source_port(owner, pin, through):
        """Port behind a pin, through buffers, inverter pairs and clock gates."""
        inverted = False
        for _ in range(200):
            net = pin_net.get((owner, pin))
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return None if inverted else pin
            master = components[owner][0]
            if not master.startswith(through):
                return None
            inverted ^= master.startswith(("INV", "CKINV"))
            pin = "CLK" if master.startswith("ICG") else "A"
        return None

    flops = [name for name in cells if re.match(r"(SDF|DFF|DHL|DLL)", components[name][0])]
    if args.spares:
        spares = [name for name in flops if name.startswith(args.spares)]
        flops = [name for name in flops if not name.startswith(args.spares)]
        note(f"spare flops: {len(spares)} ({args.spares}*) left out, since no chain holds them")
    plain = [name for name in flops if not components[name][0].startswith("SDF")]
    for name in plain[:10]:
        fail(f"register {name} is no scan flop ({components[name][0]})", "scan_chains")
    domain = {}
    for name in flops:
        domain[name] = source_port(name, "CLK", ("BUF", "INV", "ICG", "HB", "CKINV"))
        if domain[name] not in ("clk", "reg_clk"):
            fail(f"scan flop {name} is clocked from {domain[name]}, not from clk or reg_clk", "scan_chains")
    scan_flops = [name for name in flops if name not in plain]
    unenabled = [name for name in scan_flops if source_port(name, "SE", ("BUF", "HB", "INV", "CKINV")) != "scan_en"]
    for name in unenabled[:10]:
        fail(f"scan flop {name} has its SE pin off scan_en", "scan_chains")
    if len(unenabled) > 10:
        fail(f"{len(unenabled) - 10} more scan flops have SE off scan_en", "scan_chains")
    counts = collections.Counter(domain.values())
    note(f"scan flops: {len(scan_flops)} ({counts['clk']} on clk, {counts['reg_clk']} on reg_clk)")

    stitched = [name for name in scan_flops if (name, "SI") in pin_net]
    if not stitched:
        note("scan chains: not stitched yet")
    else:
        chains = collections.Counter()
        for name in scan_flops:
            if (name, "SI") not in pin_net:
                fail(f"scan flop {name} is left out of the chains", "scan_chains")
                continue
            owner, pin = driver.get(pin_net[(name, "SI")], (None, None))
            while owner not in (None, "PIN") and components[owner][0].startswith(("BUF", "HB", "INV", "CKINV")):
                owner, pin = driver.get(pin_net.get((owner, "A")), (None, None))
            if owner == "PIN":
                match = re.match(r"scan_in\[(\d+)\]", pin)
                if not match or CHAIN_CLOCKS.get(int(match.group(1))) != domain[name]:
                    fail(f"scan flop {name} on {domain[name]} starts at {pin}", "scan_chains")
                chains[pin] += 1
            elif owner is None or owner not in domain or domain[owner] != domain[name]:
                fail(f"scan flop {name} on {domain[name]} follows {owner} on {domain.get(owner)}", "scan_chains")
        note(f"scan chains: {len(stitched)} flops stitched, {len(chains)} chains start at scan_in")

    # threshold voltages
    vt_cells = components
    if args.slvt_def:
        vt_cells = {name: item for name, item in parse_def(args.slvt_def)["components"].items()
                    if not item[0].startswith("FILLER")}
        note(f"SLVT share from the final layout {args.slvt_def}, since Vt is recovered after the last repair")
    standard = [name for name, item in vt_cells.items()
                if item[0].endswith(("_L", "_SL")) and not item[0].startswith(("TAPCELL", "FILLER"))]
    slvt = sum(vt_cells[name][0].endswith("_SL") for name in standard)
    share = 100.0 * slvt / max(1, len(standard))
    note(f"SLVT: {slvt} of {len(standard)} cells, {share:.1f}%")
    if share > args.slvt_limit:
        fail(f"SLVT share {share:.1f}% is over {args.slvt_limit:.0f}%", "slvt_share")

    # open items
    listed = set()
    if not args.no_pending and os.path.exists(args.pending):
        for row in open(args.pending):
            row = row.strip()
            if row and not row.startswith("#"):
                listed.add(row.split()[0])
    failing_keys = {key for key, text in violations}
    judged = KEYS - set(PLACEMENT_KEYS) if args.routed else KEYS
    for key in sorted(listed & judged - failing_keys):
        fail(f"{args.pending} lists {key}, but nothing under it fails", "pending")
    unlisted = [(key, text) for key, text in violations if key not in listed]
    lines.append(f"{len(violations) - len(unlisted)} violations listed in {args.pending}")

    report = "\n".join(lines) + f"\n{len(unlisted)} violations\n"
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")
    sys.exit(1 if unlisted else 0)


if __name__ == "__main__":
    main()
