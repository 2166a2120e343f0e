#!/usr/bin/env python3
"""Derive the gates of a functional ECO from two synthesized netlists.

The patch changes the enables of the clock gates named on the command line. Each net
is reduced to a structural key, built from cell types and pins back to registers,
macros and ports, in both netlists. The patched cone of each enable is walked from the
gate: a gate whose key the release netlist also has, and whose instance is still in the
routed layout, is reused there, and the rest become new cells. Synthesis restructures
much of the design after any change, so the rest of the netlist is not compared here;
equivalence with the patched RTL is proved on the final netlist.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def clean(name):
    return name[1:] if name.startswith("\\") else name


def function_class(master):
    """NAND2x1_ASAP7_75t_L and NAND2x2_ASAP7_75t_SL are both NAND2."""
    return re.sub(r"(x\d+(p\d+)?)?(f)?_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.ports = set()
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    if re.match(r"^\s*(input|output)\b", line):
                        for word in re.findall(r"(\\\S+|[A-Za-z_]\w*)\s*[,;]", line):
                            self.ports.add(clean(word))
                        continue
                    match = INSTANCE.match(line)
                    if not match or match.group(1) in ("module", "wire", "assign"):
                        continue
                    current = (match.group(1), clean(match.group(2)), {})
                    line = match.group(3)
                for pin, net in PIN.findall(line):
                    if net.startswith("{"):
                        bits = re.findall(r"\\\S+|[^,\s{}]+", net)
                        for index, bit in enumerate(reversed(bits)):
                            current[2][f"{pin}[{index}]"] = clean(bit)
                    else:
                        current[2][pin] = clean(net)
                if line.rstrip().endswith(");"):
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    for pin, net in pins.items():
                        if is_output(master, pin) and net:
                            self.driver[net] = (name, pin)
                    current = None
        if not self.cells:
            sys.exit(f"eco_cones: no cell read from {path}")


class Keys:
    """Structural keys, shared by both netlists so that they compare."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of_net(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = self.leaf(netlist, top)
            if key is not None:
                memo[top] = self.intern(key)
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if not is_output(master, p))
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = self.intern((master, pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
        return memo[net]

    @staticmethod
    def leaf(netlist, net):
        if re.fullmatch(r"\d+'b[01]", net):
            return ("const", net[-1])
        if net not in netlist.driver:
            if net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports:
                return ("port", net)
            return ("undriven", net)
        name, pin = netlist.driver[net]
        if BOUNDARY.match(netlist.cells[name][0]):
            return ("register", name, pin)
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release database")
    parser.add_argument("--enable", action="append", required=True,
                        help="a clock gate whose enable the patch changes")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="edit list, one Tcl list a line")
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)

    keys = Keys()
    release_memo, patched_memo = {}, {}
    changed = []
    for name in args.enable:
        if not patched.cells.get(name, ("",))[0].startswith("ICG"):
            sys.exit(f"eco_cones: {name} is no clock gate of the patched netlist")
        if name not in release.cells or name not in layout.cells:
            sys.exit(f"eco_cones: clock gate {name} is not in the release")
        before = keys.of_net(release, release.cells[name][1]["ENA"], release_memo)
        after = keys.of_net(patched, patched.cells[name][1]["ENA"], patched_memo)
        if before == after:
            sys.exit(f"eco_cones: the enable of {name} is the same in both netlists")
        changed.append((name, "ENA"))

    # release gates by key, as candidates for reuse in the layout
    reusable = {}
    for net, key in release_memo.items():
        if net in release.driver:
            name, pin = release.driver[net]
            master = release.cells[name][0]
            if BOUNDARY.match(master) or name not in layout.cells:
                continue
            if function_class(layout.cells[name][0]) != function_class(master):
                continue
            reusable.setdefault(key, (name, pin))

    new_cells = {}
    edits = []
    reused = set()

    def source(net):
        key = patched_memo[net]
        leaf = Keys.leaf(patched, net)
        if leaf is not None:
            if leaf[0] == "register":
                if leaf[1] not in layout.cells:
                    sys.exit(f"eco_cones: register {leaf[1]} is not in the layout")
                return ["inst", leaf[1], leaf[2]]
            if leaf[0] == "const":
                return ["const", leaf[1]]
            if leaf[0] == "port":
                return ["port", leaf[1]]
            sys.exit(f"eco_cones: {net} has no driver in the patched netlist")
        if key in reusable:
            reused.add(reusable[key])
            return ["inst", reusable[key][0], reusable[key][1]]
        name, pin = patched.driver[net]
        if name not in new_cells:
            master, pins = patched.cells[name]
            cell = f"{args.prefix}{len(new_cells)}"
            new_cells[name] = cell
            edits.append(["cell", cell, master, name])
            for input_pin, input_net in sorted(pins.items()):
                if not is_output(master, input_pin):
                    edits.append(["connect", cell, input_pin] + source(input_net))
        return ["new", new_cells[name], pin]

    for name, pin in changed:
        edits.append(["enable", name, pin] + source(patched.cells[name][1][pin]))

    with open(args.out, "w") as handle:
        for edit in edits:
            handle.write(" ".join("{" + str(word) + "}" for word in edit) + "\n")

    print(f"eco_cones: {len(changed)} changed enables: " + ", ".join(name for name, _ in changed))
    print(f"eco_cones: {len(new_cells)} new cells, {len(reused)} release gates reused")


if __name__ == "__main__":
    main()
