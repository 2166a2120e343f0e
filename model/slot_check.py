#!/usr/bin/env python3
"""Cycle-by-cycle check of the candidate slot against the register-file ports."""

import argparse
import collections
import sys

# Coefficient loop stages
MULTIPLIER_STAGES = 2
REDUCTION_STAGES = 2
ACCUMULATE_STAGES = 1
ROUND_STAGES = 1
BROADCAST_STAGES = 2
WIRE_STAGES = 1

# P2 lane path from the operand registers to the W1 write
GRAM_SCHMIDT_STAGES = 1

ELEMENTS = 32

WRITE_PORTS = ("W0", "W1", "CW")

Access = collections.namedtuple("Access", "cycle port vector row value operation")


def name(value):
    if isinstance(value, tuple):
        return "%s(%d)" % value
    return str(value)


def slot_accesses(lanes, slot, loop_stages, load_shift, write_shift):
    """Accesses of one slot: P1 and P2 of candidate n = slot, P3 and P4 of n - 1, load of a(n + 1).

    A read in cycle t delivers the row to the operand registers at the end of t,
    and a write in cycle t changes the row at the end of t. A row may therefore be
    overwritten in the cycle of its last read, but not read in the cycle it is written.
    """
    beats = ELEMENTS // lanes
    start = 4 * beats * slot
    current = slot
    previous = slot - 1
    lane_path = MULTIPLIER_STAGES + GRAM_SCHMIDT_STAGES + 1
    accesses = []

    for r in range(beats):
        # P1 of n
        cycle = start + r
        accesses.append(Access(cycle, "R0", "V1", r, "u", "P1 of %d" % current))
        accesses.append(Access(cycle, "R1", "V2", r, ("a", current), "P1 of %d" % current))

        # P3 and P4 of n - 1
        if previous >= 0:
            cycle = start + beats + r
            accesses.append(Access(cycle, "R0", "V3", r, ("b", previous), "P3 of %d" % previous))
            accesses.append(Access(cycle, "R1", "V0", r, "x", "P3 of %d" % previous))
            cycle = start + 2 * beats + r
            accesses.append(Access(cycle, "R0", "V3", r, ("b", previous), "P4 of %d" % previous))
            accesses.append(Access(cycle, "R1", "V3", r, ("b", previous), "P4 of %d" % previous))

        # P2 of n, its multiply one cycle after the read
        cycle = start + 3 * beats + r
        accesses.append(Access(cycle, "R0", "V1", r, "u", "P2 of %d" % current))
        accesses.append(Access(cycle, "R2", "V2", r, ("a", current), "P2 of %d" % current))
        accesses.append(Access(cycle + 1, "C", "coefficient", 0, ("c", current), "P2 of %d" % current))
        accesses.append(Access(cycle + lane_path + write_shift, "W1", "V3", r, ("b", current),
                               "P2 of %d" % current))

        # Steering load of n + 1
        cycle = start + 3 * beats + 1 + r + load_shift
        accesses.append(Access(cycle, "W0", "V2", r, ("a", current + 1), "load of %d" % (current + 1)))

    # c leaves the last stage of the loop into the lanes' coefficient registers
    accesses.append(Access(start + beats - 1 + loop_stages, "CW", "coefficient", 0, ("c", current),
                           "P1 of %d" % current))
    return accesses


def check(lanes, candidates, loop_stages, load_shift, write_shift, trace=False):
    beats = ELEMENTS // lanes
    errors = []

    # Coefficient loop budget
    last_p1_read = beats - 1
    first_p2_multiply = 3 * beats + 1
    budget = first_p2_multiply - last_p1_read - 1
    if loop_stages > budget:
        errors.append("coefficient loop needs %d cycles, the slot gives %d" % (loop_stages, budget))

    accesses = []
    for slot in range(candidates):
        accesses.extend(slot_accesses(lanes, slot, loop_stages, load_shift, write_shift))
    writes = [access for access in accesses if access.port in WRITE_PORTS]

    # b cannot be written before the lane path has produced it
    lane_path = MULTIPLIER_STAGES + GRAM_SCHMIDT_STAGES + 1
    if write_shift < 0:
        errors.append("W1 writes b %d cycles after its P2 read, the lane path takes %d"
                      % (lane_path + write_shift, lane_path))

    # One access per port and one write per row in a cycle
    per_port = collections.Counter((access.cycle, access.port) for access in accesses)
    for (cycle, port), count in sorted(per_port.items()):
        if count > 1:
            errors.append("cycle %d: %s used %d times" % (cycle, port, count))
    per_row = collections.defaultdict(list)
    for access in writes:
        per_row[(access.cycle, access.vector, access.row)].append(access)
    for (cycle, vector, row), hits in sorted(per_row.items()):
        if len(hits) > 1:
            ports = ", ".join(hit.port for hit in hits)
            errors.append("cycle %d: %s row %d written twice (%s)" % (cycle, vector, row, ports))

    # Replay reads against the row contents; reads in a cycle see the rows before its writes
    contents = collections.defaultdict(lambda: None)
    for r in range(beats):
        contents[("V0", r)] = "x"
        contents[("V1", r)] = "u"
        contents[("V2", r)] = ("a", 0)
    written_at = {(access.vector, access.row, access.value): access for access in writes}
    by_cycle = collections.defaultdict(list)
    for access in accesses:
        by_cycle[access.cycle].append(access)

    for cycle in sorted(by_cycle):
        for access in by_cycle[cycle]:
            if access.port in WRITE_PORTS:
                continue
            held = contents[(access.vector, access.row)]
            if held == access.value:
                continue
            where = "%s row %d through %s" % (access.vector, access.row, access.port)
            producer = written_at.get((access.vector, access.row, access.value))
            if producer is not None and producer.cycle >= cycle:
                errors.append("cycle %d: %s reads %s before %s writes %s in cycle %d"
                              % (cycle, access.operation, where, producer.port, name(access.value),
                                 producer.cycle))
            else:
                errors.append("cycle %d: %s needs %s in %s, already overwritten by %s"
                              % (cycle, access.operation, name(access.value), where, name(held)))
        for access in by_cycle[cycle]:
            if access.port in WRITE_PORTS:
                contents[(access.vector, access.row)] = access.value

    if trace:
        print_trace(accesses, lanes)
    return budget, errors


def print_trace(accesses, lanes):
    slot_length = 4 * (ELEMENTS // lanes)
    ports = ("R0", "R1", "R2", "W0", "W1")
    table = collections.defaultdict(dict)
    for access in accesses:
        if access.port in ports:
            table[access.cycle][access.port] = "%s.%d %s" % (access.vector, access.row, name(access.value))
    print("%5s %5s  " % ("cycle", "slot") + "".join("%-14s" % port for port in ports))
    for cycle in sorted(table):
        cells = "".join("%-14s" % table[cycle].get(port, "-") for port in ports)
        print("%5d %5d  %s" % (cycle, cycle % slot_length, cells))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the candidate slot cycle by cycle.")
    parser.add_argument("--lanes", type=int, choices=(4, 8), action="append",
                        help="lane count to check (default 8 and 4)")
    parser.add_argument("--candidates", type=int, default=6)
    parser.add_argument("--load-shift", type=int, default=0,
                        help="move the W0 load of V2 by this many cycles")
    parser.add_argument("--write-shift", type=int, default=0,
                        help="move the W1 write of V3 by this many cycles")
    parser.add_argument("--wire-stages", type=int, default=WIRE_STAGES)
    parser.add_argument("--trace", action="store_true", help="print the port use of every cycle")
    args = parser.parse_args(argv)

    loop_stages = (MULTIPLIER_STAGES + REDUCTION_STAGES + ACCUMULATE_STAGES + ROUND_STAGES
                   + BROADCAST_STAGES + args.wire_stages)
    failed = False
    for lanes in args.lanes or (8, 4):
        budget, errors = check(lanes, args.candidates, loop_stages, args.load_shift, args.write_shift,
                               args.trace)
        for error in errors:
            print("slot_check: %d lanes: %s" % (lanes, error))
        verdict = "FAIL" if errors else "pass"
        print("slot_check: %d lanes, %d candidates, %d-cycle slot, coefficient loop %d of %d cycles: %s"
              % (lanes, args.candidates, 4 * ELEMENTS // lanes, loop_stages, budget, verdict))
        failed |= bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
