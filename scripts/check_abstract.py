#!/usr/bin/env python3
"""Holds the LEF abstract of dml_doa to its pins, supplies, the obstructed L and the open notch."""
import argparse
import sys


def read_abstract(path):
    macros = []
    pins = {}
    obstructions = {}
    size = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": 0, "rects": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                rect = tuple(round(float(value) * 1000) for value in values)
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin:
                    pins[pin]["shapes"] += 1
                    pins[pin]["rects"].append(rect)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macros, size, pins, obstructions


def uncovered(rects, region):
    """Area of region, in nm2, that the rectangles leave open, and one open point."""
    x1, y1, x2, y2 = region
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x1, x2} | {box[0] for box in clipped} | {box[2] for box in clipped})
    open_area = 0
    hole = None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        reach = y1
        for low, high in spans + [(y2, y2)]:
            if low > reach:
                open_area += (right - left) * (low - reach)
                hole = hole or ((left + right) / 2000, (reach + low) / 2000)
            reach = max(reach, high)
    return open_area, hole


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="dml_doa")
    parser.add_argument("--supplies", nargs="*", default=["VDD:POWER", "VSS:GROUND"])
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers that must cover the L")
    args = parser.parse_args()

    try:
        macros, size, pins, obstructions = read_abstract(args.lef)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check_abstract: {args.lef}: {error}")
    faults = []
    if macros != [args.macro]:
        faults.append(f"macros {macros}, expected only {args.macro}")
    if not size or size[0] != size[1]:
        faults.append(f"size {size}, expected a square die")
        size = size or (0, 0)
    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    if not signal_pins:
        faults.append("no signal pins")
    faults += [f"pin {name} has no shapes" for name, pin in pins.items() if not pin["shapes"]]
    for supply in args.supplies:
        name, use = supply.split(":")
        if name not in pins or pins[name]["use"] != use:
            faults.append(f"no {use} pin {name}")

    # The block fills the L, and the notch belongs to the neighbour in it.
    side = round(size[0] * 1000)
    half = side // 2
    notch = (half, half, side, side)
    for layer in args.layers:
        for arm in ((0, 0, side, half), (0, half, half, side)):
            open_area, hole = uncovered(obstructions.get(layer, []), arm)
            if open_area:
                faults.append(f"{layer}: {open_area / 1e6:.3f} um2 of the L left open, e.g. at ({hole[0]:.3f}, {hole[1]:.3f})")
    for layer, rects in obstructions.items():
        open_area, _ = uncovered(rects, notch)
        if open_area < (side - half) ** 2:
            faults.append(f"{layer}: {((side - half) ** 2 - open_area) / 1e6:.3f} um2 of the notch obstructed")
    for name, pin in pins.items():
        for rect in pin["rects"]:
            if rect[2] > half and rect[3] > half:
                faults.append(f"pin {name} has a shape in the notch")

    print(f"{args.lef}: {len(signal_pins)} signal pins, supplies {' '.join(args.supplies)}, "
          f"obstructions on {len(obstructions)} layers, notch open from ({notch[0] / 1000:.3f}, {notch[1] / 1000:.3f})")
    for fault in faults:
        print(f"check_abstract: {fault}", file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
