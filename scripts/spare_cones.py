#!/usr/bin/env python3
"""Map a functional change onto the spare cells of a routed layout.

The patched synthesis gives the next-state cone of each changed register. Both netlists
are simulated from the same random register and port values, and the cone is cut at
every net whose function the layout already computes. 'cut' writes what remains as
plain logic, for mapping onto the spare types alone. 'assign' gives each mapped gate
the nearest free spare of its type and writes the edit list for the layout stage.
"""
import argparse
import gzip
import math
import random
import re
import sys

import eco_cones
from eco_cones import BOUNDARY, Netlist, is_output

# tie cells drive L and H
eco_cones.OUTPUT_PINS.update({"L", "H"})

WIDTH = 512
MASK = (1 << WIDTH) - 1


# cell functions
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for body in cells:
            name = re.match(r"\s*\"?(\w+)", body).group(1)
            pins = {}
            for pin in re.split(r"\n\s*pin\s*\(", body)[1:]:
                pin_name = re.match(r"\s*\"?(\w+)", pin).group(1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin)
                if direction and direction.group(1) == "output" and function:
                    pins[pin_name] = function.group(1)
            if pins:
                functions[name] = pins
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return text


def verilog_expression(function, pins):
    text = python_expression(function)
    return re.sub(r"\b([A-Z]\w*)\b", lambda m: pins[m.group(1)], text)


def read_positions(def_path):
    """Cell origins from the COMPONENTS section of a DEF, in um."""
    positions = {}
    units = 1000
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not positions:
        sys.exit(f"spare_cones: no placed cell read from {def_path}")
    return positions


def read_net_layers(def_path):
    """The metal layers of each routed net of a DEF."""
    layers = {}
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_cones: no NETS section in {def_path}")
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", text[start:end], re.S):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
    return layers


def leaf_of(netlist, net):
    """The register pin or port behind a net, or None for a gate's net."""
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if BOUNDARY.match(netlist.cells[name][0]):
            return f"{name}/{pin}"
        return None
    if net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports:
        return f"port/{net}"
    return None


def stimulus(leaves):
    """Every pattern for a small support, else biased random ones."""
    leaves = sorted(leaves)
    if len(leaves) <= EXHAUSTIVE:
        size = 1 << len(leaves)
        values = {}
        for index, leaf in enumerate(leaves):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, size, period):
                word |= block << start
            values[leaf] = word
        return values, (1 << size) - 1, True
    generator = random.Random(" ".join(leaves))
    values = {}
    for leaf in leaves:
        word = 0
        for group, depth in enumerate(BIAS):
            bits = generator.getrandbits(GROUP)
            for _ in range(abs(depth) - 1):
                more = generator.getrandbits(GROUP)
                bits = bits & more if depth > 0 else bits | more
            word |= bits << (group * GROUP)
        values[leaf] = word
    return values, (1 << (GROUP * len(BIAS))) - 1, False


EXHAUSTIVE = 16
GROUP = 512
BIAS = [5, 4, 3, 2, 1, -2, -3, -4, -5]


class Cone:
    """Values of a netlist's nets over a set of leaves, under one stimulus."""

    def __init__(self, netlist, functions, fanout=None, skip=lambda name: False):
        self.netlist = netlist
        self.functions = functions
        self.fanout = fanout
        self.skip = skip
        self.support_memo = {}
        self.fixed = {}

    def fix(self, fixed):
        """Nets held at 0 or 1 (True), for a cofactor or a simplification."""
        self.fixed = dict(fixed)
        self.support_memo = {}

    def support(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.support_memo:
                stack.pop()
                continue
            if top in self.fixed:
                self.support_memo[top] = frozenset()
                stack.pop()
                continue
            leaf = leaf_of(self.netlist, top)
            if leaf is not None:
                self.support_memo[top] = frozenset([leaf])
                stack.pop()
                continue
            if top not in self.netlist.driver:
                self.support_memo[top] = frozenset()
                stack.pop()
                continue
            master, pins = self.netlist.cells[self.netlist.driver[top][0]]
            inputs = [n for p, n in pins.items() if not is_output(master, p)]
            missing = [n for n in inputs if n not in self.support_memo]
            if missing:
                stack.extend(missing)
                continue
            self.support_memo[top] = frozenset().union(*[self.support_memo[n] for n in inputs])
            stack.pop()
        return self.support_memo[net]

    def gate(self, name, pin, known, mask):
        master, pins = self.netlist.cells[name]
        if master.startswith("TIELO"):
            return 0
        if master.startswith("TIEHI"):
            return mask
        scope = {p: known[n] for p, n in pins.items() if not is_output(master, p)}
        return eval(python_expression(self.functions[master][pin]), {}, scope) & mask

    def value(self, net, leaves, mask):
        """One net of a cone, from its leaves' values."""
        known = {}
        stack = [net]
        while stack:
            top = stack[-1]
            if top in known:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'b[01]", top):
                known[top] = 0 if top.endswith("0") else mask
                stack.pop()
                continue
            if top in self.fixed:
                known[top] = mask if self.fixed[top] else 0
                stack.pop()
                continue
            leaf = leaf_of(self.netlist, top)
            if leaf is not None:
                known[top] = leaves[leaf]
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if not is_output(master, p)]
            missing = [n for n in inputs if n not in known]
            if missing:
                stack.extend(missing)
                continue
            known[top] = self.gate(name, pin, known, mask)
            stack.pop()
        return known[net]

    def closure(self, leaves, mask, leaf_nets):
        """Every net of the layout that is a function of these leaves alone, with its value."""
        known = {}
        queue = []
        for leaf, net in leaf_nets.items():
            if leaf in leaves:
                known[net] = leaves[leaf]
                queue.append(net)
        for net, (name, _pin) in self.netlist.driver.items():
            master = self.netlist.cells[name][0]
            if master.startswith("TIELO") or master.startswith("TIEHI"):
                known[net] = 0 if master.startswith("TIELO") else mask
        results = {}
        while queue:
            net = queue.pop()
            for name in self.fanout.get(net, ()):
                master, pins = self.netlist.cells[name]
                if self.skip(name) or BOUNDARY.match(master) or master not in self.functions:
                    continue
                inputs = [n for p, n in pins.items() if not is_output(master, p)]
                if any(n not in known for n in inputs):
                    continue
                for pin, out in pins.items():
                    if is_output(master, pin) and out and out not in known:
                        known[out] = self.gate(name, pin, known, mask)
                        results[out] = known[out]
                        queue.append(out)
        return results


def cut(args):
    functions = read_liberty(args.liberty)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    positions = read_positions(args.defs)
    spare = re.compile(re.escape(args.spare_prefix))
    new_registers = set(args.new_register)

    registers = args.register + args.new_register
    for name in registers:
        if name not in patched.cells:
            sys.exit(f"spare_cones: register {name} is not in the patched netlist")
        if name not in new_registers and name not in layout.cells:
            sys.exit(f"spare_cones: register {name} is not in the layout")
        if name in new_registers and name in layout.cells:
            sys.exit(f"spare_cones: new register {name} is in the layout already")

    fanout = {}
    for name, (master, pins) in layout.cells.items():
        if spare.match(name):
            continue
        for pin, net in pins.items():
            if not is_output(master, pin):
                fanout.setdefault(net, []).append(name)
    leaf_nets = {}
    for net in layout.driver:
        leaf = leaf_of(layout, net)
        if leaf is not None:
            leaf_nets[leaf] = net
    for port in layout.ports:
        leaf_nets.setdefault(f"port/{port}", port)

    patched_cone = Cone(patched, functions)
    layout_cone = Cone(layout, functions, fanout, skip=lambda name: spare.match(name))
    target = {name: positions[name] for name in args.register}
    centre = (sum(p[0] for p in target.values()) / len(target), sum(p[1] for p in target.values()) / len(target))

    def distance(net, place):
        x, y = positions.get(layout.driver[net][0], (1e9, 1e9))
        return math.hypot(x - place[0], y - place[1])

    # A net that gains a pin is routed anew, so of nets alike one without wire above the
    # fix's top layer is taken, to leave the upper layers as they are.
    net_layers = read_net_layers(args.defs)
    allowed = {f"M{index}" for index in range(1, int(args.top_layer[1:]) + 1)}

    def choice(nets, place):
        return min(sorted(nets), key=lambda n: (not net_layers.get(n, set()) <= allowed, distance(n, place)))

    def find(net, place):
        """A layout net with the same function, or its complement, and whether it is the complement."""
        support = patched_cone.support(net)
        if any(leaf.split("/")[0] in new_registers for leaf in support):
            return None
        missing = [leaf for leaf in support if leaf not in leaf_nets]
        if missing:
            sys.exit(f"spare_cones: {net} depends on {missing[0]}, which the layout lacks")
        leaves, mask, exact = stimulus(support)
        value = patched_cone.value(net, leaves, mask)
        if exact and value in (0, mask):
            return ("const", value != 0, exact)
        found = layout_cone.closure(leaves, mask, leaf_nets)
        for leaf, leaf_net in leaf_nets.items():
            if leaf in leaves:
                found[leaf_net] = leaves[leaf]
        same = [n for n, v in found.items() if v == value and n in layout.driver]
        other = [n for n, v in found.items() if v == (~value & mask) and n in layout.driver]
        if same:
            return ("net", choice(same, place), False, exact)
        if other:
            return ("net", choice(other, place), True, exact)
        return None

    # the cut cones
    inputs = {}
    words = {}
    gates = []
    outputs = []
    approximate = 0

    def input_word(kind, name, pin, note):
        key = (kind, name, pin)
        if key not in words:
            words[key] = f"{'new' if kind == 'register' else 'in'}_{len(inputs)}"
            inputs[words[key]] = (kind, name, pin, note)
        return words[key]

    def walk(top, place):
        """The word for a net of the patched netlist, with the gates that it needs."""
        nonlocal approximate
        done = {}
        stack = [top]
        while stack:
            net = stack.pop()
            if net in done:
                continue
            if net in patched_cone.fixed:
                done[net] = "1'b1" if patched_cone.fixed[net] else "1'b0"
                continue
            driver = patched.driver.get(net)
            if driver and driver[0] in new_registers:
                done[net] = input_word("register", driver[0], driver[1], "")
                continue
            match = find(net, place) if net != top else None
            if match and match[0] == "const":
                done[net] = "1'b1" if match[1] else "1'b0"
                continue
            if match:
                _kind, layout_net, inverted, exact = match
                approximate += not exact
                word = input_word("net", layout_net, "", "exact" if exact else "random")
                done[net] = ("~" if inverted else "") + word
                continue
            if driver is None or BOUNDARY.match(patched.cells[driver[0]][0]):
                sys.exit(f"spare_cones: {net} reaches a register, macro or port that the layout lacks")
            name, pin = driver
            master, pins = patched.cells[name]
            operands = {p: n for p, n in pins.items() if not is_output(master, p)}
            missing = [n for n in operands.values() if n not in done]
            if missing:
                stack.append(net)
                stack.extend(missing)
                continue
            done[net] = f"n_{len(gates)}"
            gates.append((done[net], verilog_expression(functions[master][pin],
                                                        {p: done[n] for p, n in operands.items()}), master))
        return done[top]

    def cone_nets(top):
        """Gate outputs of a cone, nearest the top first."""
        order, seen, queue = [], {top}, [top]
        while queue:
            net = queue.pop(0)
            driver = patched.driver.get(net)
            if net in patched_cone.fixed or driver is None or BOUNDARY.match(patched.cells[driver[0]][0]):
                continue
            if net != top:
                order.append(net)
            master, pins = patched.cells[driver[0]]
            for p, n in sorted(pins.items()):
                if not is_output(master, p) and n not in seen:
                    seen.add(n)
                    queue.append(n)
        return order

    def delta(register, d_net, place):
        """The new next state as the old one with a term of the new register, which keeps
        the old cone's late paths one gate from the register."""
        patched_cone.fix({})
        support = patched_cone.support(d_net)
        added = [leaf for leaf in support if leaf.split("/")[0] in new_registers]
        if len(added) != 1:
            sys.exit(f"spare_cones: {register} needs one new register in its cone for --delta, not {len(added)}")
        name, pin = added[0].split("/")
        g_net = patched.cells[name][1][pin]
        old_net = layout.cells[register][1]["D"]
        leaves, mask, exact = stimulus((support - {added[0]}) | layout_cone.support(old_net))
        old = layout_cone.value(old_net, leaves, mask)
        patched_cone.fix({g_net: True})
        off = patched_cone.value(d_net, leaves, mask)
        patched_cone.fix({g_net: False})
        on = patched_cone.value(d_net, leaves, mask)
        if off != old:
            sys.exit(f"spare_cones: {register} differs from the layout's next state with the new register at its reset level")
        if off & ~on & mask == 0:
            rising, low, high = True, on & ~off & mask, on
        elif on & ~off & mask == 0:
            rising, low, high = False, on, (on | ~off) & mask
        else:
            sys.exit(f"spare_cones: the new register moves {register}'s next state both ways")

        # Nets of the cone that only matter where the old next state decides are held.
        fixed = {g_net: False}
        for net in cone_nets(d_net):
            for level in (False, True):
                patched_cone.fix({**fixed, net: level})
                value = patched_cone.value(d_net, leaves, mask)
                if low & ~value == 0 and value & ~high & mask == 0:
                    fixed[net] = level
                    break
        patched_cone.fix(fixed)
        term = walk(d_net, place)
        patched_cone.fix({})
        new_word = input_word("register", name, pin, "")
        # the flops give QN, so the new register's output is its complement
        state = f"~{new_word}" if pin == "QN" else new_word
        word = f"n_{len(gates)}"

        # Where an inverter drives the old next state, the term goes in ahead of it, so that
        # the inverter's wire to the register stays as it is.
        driver, driver_pin = layout.driver[old_net]
        driver_master, driver_pins = layout.cells[driver]
        through = args.through_inverter and functions.get(driver_master, {}).get(driver_pin) == "!A"
        if through:
            old_word = input_word("net", driver_pins["A"], "", "exact" if exact else "random")
            if rising:
                gates.append((word, f"{old_word} & ~({state} & {term})", "delta"))
            else:
                gates.append((word, f"{old_word} | ({state} & ~({term}))", "delta"))
            target = (driver, "A")
        else:
            old_word = input_word("net", old_net, "", "exact" if exact else "random")
            if rising:
                gates.append((word, f"{old_word} | ({state} & {term})", "delta"))
            else:
                gates.append((word, f"{old_word} & (~({state}) | {term})", "delta"))
            target = (register, "D")
        print(f"spare_cones: {register} takes its old next state {old_net} "
              f"{'or' if rising else 'and'} a term of {name}; {len(fixed) - 1} nets of the cone held"
              + (f"; the term enters ahead of inverter {driver}" if through else ""))
        return word, target

    for register in registers:
        d_net = patched.cells[register][1]["D"]
        place = target.get(register, centre)
        patched_cone.fix({})
        if register in args.delta:
            word, connection = delta(register, d_net, place)
        else:
            word, connection = walk(d_net, place), (register, "D")
        outputs.append((register, word, connection))

    with open(args.out, "w") as handle:
        handle.write(f"// Cut cones of the change, written by scripts/spare_cones.py from {args.patched}\n")
        for word, (kind, name, pin, note) in inputs.items():
            handle.write(f"// input {word} {kind} {name} {pin or note}\n")
        for register, word, (inst, pin) in outputs:
            handle.write(f"// output d_{registers.index(register)} {register} {inst} {pin}\n")
        ports = [f"input wire {word}" for word in inputs] + \
                [f"output wire d_{index}" for index in range(len(registers))]
        handle.write("module spare_cones (\n  " + ",\n  ".join(ports) + "\n);\n")
        for word, _expression, _master in gates:
            handle.write(f"  wire {word};\n")
        for word, expression, master in gates:
            handle.write(f"  assign {word} = {expression};  // {master}\n")
        for register, word, _target in outputs:
            handle.write(f"  assign d_{registers.index(register)} = {word};\n")
        handle.write("endmodule\n")

    print(f"spare_cones: {approximate} of the cuts rest on random patterns; the rest were compared on every pattern")
    print(f"spare_cones: {len(registers)} registers, {len(gates)} gates of the patched cones left "
          f"after cutting at {len(inputs)} nets of the layout")
    for word, (kind, name, pin, note) in inputs.items():
        print(f"spare_cones: input {word} = {kind} {name} {pin or note}".rstrip())


def read_cut(path):
    """The input and output words of a cut, from the header that 'cut' writes."""
    inputs, outputs = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("// input"):
                inputs[words[2]] = (words[3], words[4], words[5] if len(words) > 5 else "")
            elif line.startswith("// output"):
                outputs[words[2]] = (words[3], words[4], words[5])
    if not outputs:
        sys.exit(f"spare_cones: {path} names no output")
    return inputs, outputs


def read_plan(path):
    clusters, cells = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cluster":
                clusters[words[1]] = words[2]
            elif words and words[0] == "cell" and words[4] == "spare":
                cells[words[2]] = (words[1], words[3])
    if not cells:
        sys.exit(f"spare_cones: no spare cell in {path}")
    return clusters, cells


def assign(args):
    inputs, outputs = read_cut(args.cut)
    mapped = Netlist(args.mapped)
    layout = Netlist(args.layout)
    positions = read_positions(args.defs)
    clusters, spares = read_plan(args.plan)
    free = {name: master for name, (_cluster, master) in spares.items() if name in positions}
    if len(free) != len(spares):
        sys.exit("spare_cones: the layout lacks planned spares")

    # where the cones' ends lie
    fixed = {}
    for word, (kind, name, _pin) in inputs.items():
        if kind == "net":
            if name not in layout.driver:
                sys.exit(f"spare_cones: net {name} has no driver in the layout")
            fixed[word] = positions[layout.driver[name][0]]
    for word, (register, inst, _pin) in outputs.items():
        if inst in positions:
            fixed[word] = positions[inst]
    known = list(fixed.values())
    centre = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))

    # each new register takes the spare flop nearest to the centre of its cone's ends
    chosen = {}
    used = set()
    flop_words = {}
    for word, (kind, name, pin) in inputs.items():
        if kind != "register":
            continue
        out_word = [w for w, (r, _i, _p) in outputs.items() if r == name]
        if not out_word:
            sys.exit(f"spare_cones: new register {name} has no next state")
        candidates = [n for n, m in free.items() if m == args.flop and n not in used
                      and clusters.get(spares[n][0]) == "control"]
        flop = min(sorted(candidates), key=lambda n: math.hypot(positions[n][0] - centre[0], positions[n][1] - centre[1]))
        used.add(flop)
        chosen[name] = flop
        fixed[word] = positions[flop]
        fixed[out_word[0]] = positions[flop]
        flop_words[name] = (flop, word, out_word[0], pin)

    # gate places: each at the mean of what it connects to, repeated until settled
    nets = {}
    for name, (master, pins) in mapped.cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append(name)
    place = {name: centre for name in mapped.cells}
    at_register = {}
    for name, (master, pins) in mapped.cells.items():
        for pin, net in pins.items():
            if is_output(master, pin) and net in outputs and outputs[net][1] in positions:
                at_register[name] = positions[outputs[net][1]]
    place.update(at_register)
    for _ in range(50):
        for name, (master, pins) in mapped.cells.items():
            if name in at_register:
                continue
            points = []
            for pin, net in pins.items():
                if net in fixed:
                    points.append(fixed[net])
                points.extend(place[other] for other in nets.get(net, ()) if other != name)
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # nearest free spare of each gate's type, the gates nearest to a spare first
    order = sorted(mapped.cells)
    gates = {}
    while order:
        best = None
        for name in order:
            master = mapped.cells[name][0]
            candidates = [n for n, m in free.items() if m == master and n not in used]
            if not candidates:
                sys.exit(f"spare_cones: no free spare of type {master}")
            spare = min(sorted(candidates), key=lambda n: math.hypot(positions[n][0] - place[name][0],
                                                                     positions[n][1] - place[name][1]))
            distance = math.hypot(positions[spare][0] - place[name][0], positions[spare][1] - place[name][1])
            if best is None or distance < best[0]:
                best = (distance, name, spare)
        _distance, name, spare = best
        gates[name] = spare
        used.add(spare)
        order.remove(name)
        place[name] = positions[spare]

    # the clock leaf of each new flop, from the subtree of a given register's clock
    leaf_net = layout.cells[args.clock_like][1]["CLK"]
    subtree = re.sub(r"^clknet_leaf_\d+_", "", leaf_net)
    # Only a leaf that clocks flops alone is taken, since a clock gate behind a leaf passes
    # the leaf's change on to its whole subtree.
    sinks = {}
    for name, (master, pins) in layout.cells.items():
        if "CLK" in pins:
            sinks.setdefault(pins["CLK"], []).append(master)
    leaves = [net for net in layout.driver if re.fullmatch(rf"clknet_leaf_\d+_{re.escape(subtree)}", net)
              and all(master.startswith(("SDF", "DFF")) for master in sinks.get(net, ["none"]))]
    if not leaves:
        sys.exit(f"spare_cones: no leaf of subtree {subtree}")

    def net_of(word):
        kind, name, _pin = inputs.get(word, ("", "", ""))
        if kind == "net":
            return name
        return f"{args.prefix}{word.strip('_')}"

    edits = []
    report = []
    flop_of = {}
    for register, (flop, q_word, d_word, pin) in flop_words.items():
        flop_of[q_word] = flop

    def source_place(word):
        """Where the driver of a cone's net stands."""
        kind, name, _pin = inputs.get(word, ("", "", ""))
        if kind == "net":
            return positions[layout.driver[name][0]]
        if word in flop_of:
            return positions[flop_of[word]]
        for gate, (master, pins) in mapped.cells.items():
            if any(is_output(master, p) and n == word for p, n in pins.items()):
                return positions[gates[gate]]
        sys.exit(f"spare_cones: no driver of {word}")

    def connect(inst, pin, word, sink):
        """A pin joined to a net, through spare buffers placed evenly along the straight
        line where a spare drives it from far away. A net of the layout keeps its own
        driver, which is sized for its wire already."""
        net = net_of(word)
        start = source_place(word)
        length = abs(sink[0] - start[0]) + abs(sink[1] - start[1])
        stages = 0 if inputs.get(word, ("",))[0] == "net" else int(length // args.max_wire)
        for stage in range(stages):
            share = (stage + 1) / (stages + 1)
            point = (start[0] + share * (sink[0] - start[0]), start[1] + share * (sink[1] - start[1]))
            candidates = [n for n, m in free.items() if m == args.buffer and n not in used]
            if not candidates:
                sys.exit(f"spare_cones: no free spare of type {args.buffer}")
            buffer = min(sorted(candidates), key=lambda n: math.hypot(positions[n][0] - point[0], positions[n][1] - point[1]))
            used.add(buffer)
            report.append(f"buffer {buffer} {args.buffer} {spares[buffer][0]} {point[0]:.2f} {point[1]:.2f} {net}")
            edits.append(["connect", buffer, "A", net])
            net = f"{args.prefix}{word.strip('_')}_{inst.split('_')[1] if inst.startswith('spare_') else 'd'}_{stage + 1}"
            edits.append(["drive", buffer, "Y", net])
        edits.append(["connect", inst, pin, net])

    for name in sorted(mapped.cells, key=lambda n: gates[n]):
        master, pins = mapped.cells[name]
        spare = gates[name]
        report.append(f"gate {spare} {master} {spares[spare][0]} {place[name][0]:.2f} {place[name][1]:.2f}")
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                edits.append(["drive", spare, pin, net_of(net)])
            else:
                connect(spare, pin, net, positions[spare])
    for register, (flop, q_word, d_word, pin) in flop_words.items():
        leaf = min(sorted(leaves), key=lambda n: math.hypot(positions[layout.driver[n][0]][0] - positions[flop][0],
                                                            positions[layout.driver[n][0]][1] - positions[flop][1]))
        x, y = positions[layout.driver[leaf][0]]
        report.append(f"flop {flop} {free[flop]} {spares[flop][0]} {register} leaf {leaf} "
                      f"{math.hypot(x - positions[flop][0], y - positions[flop][1]):.2f}")
        edits.append(["drive", flop, pin, net_of(q_word)])
        connect(flop, "D", d_word, positions[flop])
        edits.append(["connect", flop, "CLK", leaf])
    for word, (register, inst, pin) in sorted(outputs.items()):
        if inst in layout.cells:
            connect(inst, pin, word, positions[inst])
    with open(args.out, "w") as handle:
        for edit in edits:
            handle.write(" ".join("{" + word + "}" for word in edit) + "\n")
    with open(args.report, "w") as handle:
        handle.write(f"# spares used, written by scripts/spare_cones.py from {args.mapped}\n")
        handle.write("\n".join(report) + "\n")
    with open(args.renames, "w") as handle:
        handle.write(f"# spare flops and the registers they became, written by scripts/spare_cones.py\n")
        for register, (flop, _q, _d, _pin) in flop_words.items():
            handle.write(f"{flop} {register}\n")
    print(f"spare_cones: {len(gates)} gates and {len(flop_words)} flops on spares, {len(edits)} connections")
    for line in report:
        print("spare_cones: " + line)


def constraints(args):
    """Input and output delays of the cut cones, so that mapping keeps late nets shallow."""
    times = {}
    with open(args.times) as handle:
        for line in handle:
            kind, word, value = line.split()
            times[(kind, word)] = float(value)
    inputs, outputs = read_cut(args.cut)
    missing = [w for w in inputs if ("arrival", w) not in times] + [w for w in outputs if ("required", w) not in times]
    if missing:
        sys.exit(f"spare_cones: no time for {missing[0]} in {args.times}")
    period = max(times[("required", w)] for w in outputs)
    with open(args.out, "w") as handle:
        handle.write(f"# Times of the cut cones in ps, written by scripts/spare_cones.py from {args.times}\n")
        handle.write(f"create_clock -name fix -period {period:.1f}\n")
        for word in inputs:
            handle.write(f"set_input_delay -clock fix {times[('arrival', word)]:.1f} [get_ports {word}]\n")
        for word in outputs:
            handle.write(f"set_output_delay -clock fix {period - times[('required', word)]:.1f} [get_ports {word}]\n")
    print(f"spare_cones: constraints for {len(inputs)} inputs and {len(outputs)} outputs, period {period:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cut", help="cut the changed cones at the layout's nets")
    step.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--layout", required=True, help="netlist of the routed layout")
    step.add_argument("--def", dest="defs", required=True, help="DEF of the routed layout")
    step.add_argument("--liberty", action="append", required=True)
    step.add_argument("--register", action="append", default=[], help="a changed register")
    step.add_argument("--new-register", action="append", default=[], help="a register that the patch adds")
    step.add_argument("--delta", action="append", default=[],
                      help="a changed register whose new next state is written as its old one and a term")
    step.add_argument("--spare-prefix", default="spare_")
    step.add_argument("--top-layer", default="M4", help="highest layer that the fix routes on")
    step.add_argument("--through-inverter", action="store_true",
                      help="a delta term enters ahead of an inverter that drives the old next state")
    step.add_argument("--out", required=True)
    step = commands.add_parser("assign", help="give each mapped gate a spare and write the edits")
    step.add_argument("--cut", required=True, help="the cut cones that 'cut' wrote")
    step.add_argument("--mapped", required=True, help="the cut cones mapped onto the spare types")
    step.add_argument("--layout", required=True)
    step.add_argument("--def", dest="defs", required=True)
    step.add_argument("--plan", required=True, help="the spare plan")
    step.add_argument("--flop", default="SDFHx1_ASAP7_75t_L", help="type of the spare flops")
    step.add_argument("--clock-like", required=True, help="a register whose clock subtree new flops join")
    step.add_argument("--prefix", default="eco2_", help="name prefix of new nets")
    step.add_argument("--buffer", default="BUFx2_ASAP7_75t_L", help="type of the spare buffers")
    step.add_argument("--max-wire", type=float, default=40.0,
                      help="longest wire, in um, that a gate drives to a changed register before a buffer")
    step.add_argument("--out", required=True, help="edit list, one Tcl list a line")
    step.add_argument("--report", required=True, help="the spares used, one a line")
    step.add_argument("--renames", required=True, help="spare flops and the registers they became")
    step = commands.add_parser("constraints", help="write the cut cones' times as constraints for mapping")
    step.add_argument("--cut", required=True)
    step.add_argument("--times", required=True, help="arrivals and required times from the layout")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"cut": cut, "assign": assign, "constraints": constraints}[args.command](args)


if __name__ == "__main__":
    main()
