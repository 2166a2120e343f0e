#!/usr/bin/env python3
"""Bit-exact reference model of one dml_doa detection and its result beats."""

import argparse
import collections
import sys

ELEMENTS = 32
GRID_POINTS = 256
DETECTION_BEATS = 16
GRID_WORDS = 8
MIN_ENERGY = 256
ACC_MAX = (1 << 39) - 1
LIKELIHOOD_MAX = (1 << 32) - 1

ZERO_VECTOR = [(0, 0)] * ELEMENTS

# Clamps counted by width, so a case generator can tell which grids saturate
clamp_count = collections.Counter()

Winner = collections.namedtuple("Winner", "index energy norm")
Result = collections.namedtuple("Result", "tag index_a index_b likelihood_a likelihood_b no_a no_b")


# Arithmetic

def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        clamp_count[bits] += 1
        return high
    if value < low:
        clamp_count[bits] += 1
        return low
    return value


def sat16(value):
    return sat(value, 16)


def sat18(value):
    return sat(value, 18)


def sat40(value):
    if value > ACC_MAX:
        clamp_count[40] += 1
        return ACC_MAX
    if value < -ACC_MAX:
        clamp_count[40] += 1
        return -ACC_MAX
    return value


def check_lanes(lanes):
    if lanes not in (4, 8):
        raise ValueError("LANES must be 4 or 8, not %r" % (lanes,))


def beat_elements(lanes):
    check_lanes(lanes)
    rows = ELEMENTS // lanes
    return [[rows * lane + row for lane in range(lanes)] for row in range(rows)]


# Candidate operations

def inner_product(first, second, beats):
    """Accumulate sum(conj(first_k) * second_k) beat by beat with 40-bit clamps."""
    total_re = total_im = 0
    for beat in beats:
        beat_re = beat_im = 0
        for k in beat:
            f_re, f_im = first[k]
            s_re, s_im = second[k]
            beat_re += f_re * s_re + f_im * s_im
            beat_im += f_re * s_im - f_im * s_re
        total_re = sat40(total_re + beat_re)
        total_im = sat40(total_im + beat_im)
    return total_re, total_im


def energy(vector, beats):
    total = 0
    for beat in beats:
        beat_sum = 0
        for k in beat:
            v_re, v_im = vector[k]
            beat_sum += v_re * v_re + v_im * v_im
        total = sat40(total + beat_sum)
    return total


def coefficient(u, a, beats):
    projection_re, projection_im = inner_product(u, a, beats)
    return sat16(rhu(projection_re, 20)), sat16(rhu(projection_im, 20))


def orthogonalize(u, a, c):
    c_re, c_im = c
    b = []
    for (a_re, a_im), (u_re, u_im) in zip(a, u):
        b_re = (a_re << 14) - (c_re * u_re - c_im * u_im)
        b_im = (a_im << 14) - (c_re * u_im + c_im * u_re)
        b.append((sat18(rhu(b_re, 14)), sat18(rhu(b_im, 14))))
    return b


def candidate(u, a, x, beats):
    """Return c, b, p and d of one candidate, P1 to P4."""
    c = coefficient(u, a, beats)
    b = orthogonalize(u, a, c)
    p = inner_product(b, x, beats)
    d = energy(b, beats)
    return c, b, p, d


# Passes and detection

def run_pass(grid, x, u, masked, lanes=8):
    """Search the grid with u fixed; return the Winner or None if nothing is valid."""
    beats = beat_elements(lanes)
    best = None
    for index, a in enumerate(grid):
        _, _, p, d = candidate(u, a, x, beats)
        if d < MIN_ENERGY or index == masked:
            continue
        n = p[0] * p[0] + p[1] * p[1]
        if best is None or n * best.norm > best.energy * d:
            best = Winner(index, n, d)
    return best


def likelihood(winner):
    if winner is None:
        return 0
    return min((winner.energy // winner.norm) >> 4, LIKELIHOOD_MAX)


def detect(grid, x, tag=0, lanes=8):
    sweep = run_pass(grid, x, ZERO_VECTOR, None, lanes)
    single = sweep.index if sweep else 0

    first = run_pass(grid, x, grid[single], single, lanes)

    # Without a target B, pass 2 repeats the single-target sweep
    if first:
        second = run_pass(grid, x, grid[first.index], first.index, lanes)
    else:
        second = run_pass(grid, x, ZERO_VECTOR, None, lanes)

    return Result(
        tag=tag,
        index_a=second.index if second else 0,
        index_b=first.index if first else 0,
        likelihood_a=likelihood(second),
        likelihood_b=likelihood(first),
        no_a=second is None,
        no_b=first is None,
    )


def result_beats(result):
    beat0 = (result.tag & 0xFFFF) | result.index_a << 16 | result.index_b << 24
    beat0 |= int(result.no_a) << 32 | int(result.no_b) << 33
    beat1 = result.likelihood_a | result.likelihood_b << 32
    return beat0, beat1


# Sample and file formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    re, im = sample
    if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
        raise ValueError("sample out of 16-bit range: %r" % (sample,))
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_elements(samples):
    word = 0
    for m, sample in enumerate(samples):
        word |= pack_sample(sample) << (32 * m)
    return word


def unpack_elements(word, count):
    return [unpack_sample(word >> (32 * m)) for m in range(count)]


def grid_lines(grid):
    lines = []
    for point in grid:
        for w in range(GRID_WORDS):
            lines.append("%032x" % pack_elements(point[4 * w:4 * w + 4]))
    return lines


def detection_lines(x):
    return ["%016x" % pack_elements(x[2 * j:2 * j + 2]) for j in range(DETECTION_BEATS)]


def result_lines(result):
    return ["%016x" % beat for beat in result_beats(result)]


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_grid(path):
    words = read_hex(path)
    if len(words) != GRID_POINTS * GRID_WORDS:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), GRID_POINTS * GRID_WORDS))
    grid = []
    for i in range(GRID_POINTS):
        point = []
        for word in words[GRID_WORDS * i:GRID_WORDS * (i + 1)]:
            point.extend(unpack_elements(word, 4))
        grid.append(point)
    return grid


def read_detections(path):
    words = read_hex(path)
    if len(words) % DETECTION_BEATS:
        raise ValueError("%s: %d words is not a whole number of detections" % (path, len(words)))
    detections = []
    for start in range(0, len(words), DETECTION_BEATS):
        x = []
        for word in words[start:start + DETECTION_BEATS]:
            x.extend(unpack_elements(word, 2))
        detections.append(x)
    return detections


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the result beats of dml_doa for a grid and detections.")
    parser.add_argument("--grid", required=True, help="grid file, 2048 steering beats")
    parser.add_argument("--det", required=True, help="detection file, 16 beats per detection")
    parser.add_argument("--tags", help="tag file, one tag per detection (default 0)")
    parser.add_argument("--lanes", type=int, default=8, choices=(4, 8))
    args = parser.parse_args(argv)

    grid = read_grid(args.grid)
    detections = read_detections(args.det)
    tags = read_hex(args.tags) if args.tags else [0] * len(detections)
    if len(tags) != len(detections):
        sys.exit("%d tags for %d detections" % (len(tags), len(detections)))

    for x, tag in zip(detections, tags):
        for line in result_lines(detect(grid, x, tag, args.lanes)):
            print(line)


if __name__ == "__main__":
    main()
