#!/usr/bin/env python3
"""Global-route usage of each pair tile, layer by layer, from the routes that the global route wrote."""
import argparse
import collections
import os
import re
import sys

from check_floorplan import KIT_LEFS, read_lef_sizes, transform

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    sys.exit(f"route_usage: {text}")


def read_def(path):
    """Units, die, gcell grid, tracks and the fixed memories of a DEF, read line by line."""
    design = {"tracks": collections.defaultdict(list), "grid": {}, "macros": []}
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif line.startswith("GCELLGRID"):
                words = line.split()
                design["grid"][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith("TRACKS"):
                words = line.split()
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                design["tracks"][(words[8], words[1])] += [start + index * step for index in range(count)]
            elif "u_steer_bank" in line and "FIXED" in line:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["macros"].append((name, master, int(x), int(y), orient))
    for key in ("scale", "die"):
        if key not in design:
            fail(f"{path}: no {key}")
    if set(design["grid"]) != {"X", "Y"}:
        fail(f"{path}: no GCELLGRID in X and Y")
    return design


def read_segments(path):
    """Straight wires of every net as (layer, fixed coordinate, low, high, along x)."""
    wires = []
    with open(path) as text:
        inside = False
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                inside = True
            elif words == [")"]:
                inside = False
            elif not inside and len(words) == 1:
                pass
            elif inside and len(words) == 6:
                x1, y1, layer, x2, y2, other = words
                if layer != other:
                    continue
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if y1 == y2 and x1 != x2:
                    wires.append((layer, y1, min(x1, x2), max(x1, x2), True))
                elif x1 == x2 and y1 != y2:
                    wires.append((layer, x1, min(y1, y2), max(y1, y2), False))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not wires:
        fail(f"{path}: no wires")
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with its gcell grid")
    parser.add_argument("--segments", required=True, help="global routes, net by net")
    parser.add_argument("--lef", nargs="*", help="macro LEFs; default the kit's")
    parser.add_argument("--adjust", nargs=3, type=float, required=True, metavar=("M2", "M3", "UPPER"),
                        help="the global route's capacity adjustments of M2, M3 and M4 upwards")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.segments):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    design = read_def(args.def_file)
    limits = {layer: 100.0 * (1 - args.adjust[min(index, 2)]) for index, layer in enumerate(LAYERS)}
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = read_lef_sizes(args.lef or [os.path.join(lef_folder, name) for name in KIT_LEFS])
    scale = design["scale"]
    x0, y0, x1, y1 = design["die"]
    half = (x1 - x0) // 2

    # pair tiles, as the floorplan check draws them
    banks = sorted(design["macros"], key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])
    if len(banks) != 8:
        fail(f"{len(banks)} steering banks in the DEF, 8 expected")
    boxes = []
    for name, master, x, y, orient in banks:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        boxes.append(transform((0, 0, round(width * scale), round(height * scale)), (x, y), orient))
    tiles = []
    for tile in range(4):
        west, east = boxes[2 * tile], boxes[2 * tile + 1]
        low, high = (west[1], y0 + half) if west[3] <= y0 + half else (y0 + half, west[3])
        tiles.append((min(west[0], east[0]), low, max(west[2], east[2]), high))

    # wires over each gcell edge; an edge is named by the gcell on its west or south side
    grid_x, grid_y = design["grid"]["X"], design["grid"]["Y"]
    step_x, step_y = grid_x[2], grid_y[2]
    used = collections.Counter()
    for layer, fixed, low, high, along_x in read_segments(args.segments):
        if layer not in LAYERS:
            continue
        step = step_x if along_x else step_y
        row = fixed // (step_y if along_x else step_x)
        for position in range(low, high, step):
            used[(layer, along_x, position // step, row)] += 1

    # tracks across an edge: a layer's tracks that run along the wires within the gcell's width
    lines = ["Global-route usage of the pair tiles", "=" * 36, "",
             "Usage is the wires that cross a gcell edge over the layer's tracks across it, before the",
             "grid's straps and the routing adjustments take their share. Edges whose gcells lie on a",
             "steering bank are left out. The limit is what the global route may fill after the",
             "adjustments.", "",
             "====  =====  =====  ========  ======  ======  =======",
             "tile  layer  edges  worst %   p90 %   mean %  limit %",
             "====  =====  =====  ========  ======  ======  ======="]
    for layer in LAYERS:
        if (layer, "Y") not in design["tracks"] and (layer, "X") not in design["tracks"]:
            fail(f"no tracks for {layer} in the DEF")
    for tile, box in enumerate(tiles):
        for layer in LAYERS:
            along_x = any(key[0] == layer and key[1] for key in used)
            along_y = any(key[0] == layer and not key[1] for key in used)
            if along_x == along_y:
                fail(f"{layer}: wires run both ways or not at all")
            tracks = sorted(design["tracks"][(layer, "Y" if along_x else "X")])
            if not tracks:
                fail(f"{layer}: no tracks across its wires")
            shares = []
            across = step_y if along_x else step_x
            first_row, last_row = (box[1] // across, (box[3] - 1) // across) if along_x else (box[0] // across, (box[2] - 1) // across)
            step = step_x if along_x else step_y
            first, last = (box[0] // step, (box[2] - 1) // step - 1) if along_x else (box[1] // step, (box[3] - 1) // step - 1)
            for row in range(first_row, last_row + 1):
                count = sum(1 for track in tracks if row * across <= track < (row + 1) * across)
                if not count:
                    continue
                for position in range(first, last + 1):
                    centres = [((position + offset) * step + step // 2, row * across + across // 2) for offset in (0, 1)]
                    if not along_x:
                        centres = [(y, x) for x, y in centres]
                    if any(bank[0] <= x < bank[2] and bank[1] <= y < bank[3] for bank in boxes for x, y in centres):
                        continue
                    shares.append(100.0 * used[(layer, along_x, position, row)] / count)
            if not shares:
                fail(f"tile {tile} {layer}: no gcell edges")
            shares.sort()
            p90 = shares[min(len(shares) - 1, int(0.9 * len(shares)))]
            lines.append(f"{tile:<4}  {layer:<5}  {len(shares):<5}  {shares[-1]:<8.1f}  {p90:<6.1f}  {sum(shares) / len(shares):<6.1f}  {limits[layer]:<7.0f}")
    lines += ["====  =====  =====  ========  ======  ======  =======", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
