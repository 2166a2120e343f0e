#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import sys

import dml_model as model
import gen_cases

failures = []


def expect(condition, label):
    if not condition:
        failures.append(label)
        print("FAIL %s" % label)


def test_rounding():
    expect(model.rhu(1, 1) == 1, "rhu(1, 1)")
    expect(model.rhu(-1, 1) == 0, "rhu(-1, 1) rounds half up")
    expect(model.rhu(-3, 1) == -1, "rhu(-3, 1) rounds half up")
    expect(model.rhu(3, 1) == 2, "rhu(3, 1)")
    expect(model.rhu((1 << 19) - 1, 20) == 0, "rhu just below half")
    expect(model.rhu(1 << 19, 20) == 1, "rhu at half")
    expect(model.rhu(-(1 << 19), 20) == 0, "rhu at minus half")
    expect(model.rhu(-(1 << 19) - 1, 20) == -1, "rhu just below minus half")


def test_saturation():
    expect(model.sat16(32767) == 32767 and model.sat16(32768) == 32767, "sat16 high")
    expect(model.sat16(-32768) == -32768 and model.sat16(-32769) == -32768, "sat16 low")
    expect(model.sat18(131072) == 131071 and model.sat18(-131073) == -131072, "sat18")
    expect(model.sat40(1 << 39) == model.ACC_MAX, "sat40 high")
    expect(model.sat40(-(1 << 39)) == -model.ACC_MAX, "sat40 is symmetric")
    expect(model.sat40(-model.ACC_MAX) == -model.ACC_MAX, "sat40 keeps its low limit")


def test_constructed_saturation():
    x = [(0, 0)] * model.ELEMENTS
    for lanes in (8, 4):
        beats = model.beat_elements(lanes)

        # u^H u is 2^36 here, so c clamps to 32767
        u = [(-32768, -32768)] * model.ELEMENTS
        c, _, _, _ = model.candidate(u, u, x, beats)
        expect(c == (32767, 0), "P1 clamps c at %d lanes" % lanes)

        # Element 0 of u turns c * u against a, which pushes b past 18 bits
        u = [(32767, -32768)] + [(-32768, 0)] * 31
        a = [(-32768, -32768)] * model.ELEMENTS
        c, b, _, _ = model.candidate(u, a, x, beats)
        expect(c == (31744, 29696) and b[0] == (-131072, -28670), "P2 clamps b at %d lanes" % lanes)

        big = [(131071, -131072)] * model.ELEMENTS
        expect(model.energy(big, beats) == model.ACC_MAX, "P4 clamps d at %d lanes" % lanes)


def test_likelihood():
    expect(model.likelihood(model.Winner(0, 16 * 300 + 15, 1)) == 300, "likelihood drops 4 bits")
    expect(model.likelihood(model.Winner(0, 10 ** 6, 256)) == 244, "likelihood floors the quotient")
    expect(model.likelihood(model.Winner(0, 1 << 78, 256)) == model.LIKELIHOOD_MAX, "likelihood clamps")
    expect(model.likelihood(None) == 0, "no winner has likelihood 0")


def test_beats():
    expect(model.beat_elements(8)[1] == [1, 5, 9, 13, 17, 21, 25, 29], "beat 1 at 8 lanes")
    expect(model.beat_elements(4)[7] == [7, 15, 23, 31], "beat 7 at 4 lanes")
    try:
        model.beat_elements(6)
        expect(False, "6 lanes refused")
    except ValueError:
        pass


def scaled(point, amplitude):
    return [(round(amplitude * re / 23170), round(amplitude * im / 23170)) for re, im in point]


def test_single_target(grids):
    x = scaled(grids["ula"][100], 8000)
    result = model.detect(grids["ula"], x, 0x1234)
    expect(result.index_a == 100, "single target on grid_ula found at 100, got %d" % result.index_a)
    expect(not result.no_a and not result.no_b, "single target gives both passes a winner")


def test_endfire(grids):
    x = gen_cases.endfire_snapshot()
    for lanes in (8, 4):
        result = model.detect(grids["endfire"], x, 0x4000, lanes)
        expect(result.index_a == 0, "endfire target reported at 0, got %d" % result.index_a)
        expect(result.index_b == gen_cases.ENDFIRE_BROADSIDE,
               "broadside target reported at %d, got %d" % (gen_cases.ENDFIRE_BROADSIDE, result.index_b))

    # Point 255 repeats u = a(0) in pass 1, so its d is rounding noise below the bound
    beats = model.beat_elements(8)
    _, _, _, d = model.candidate(grids["endfire"][0], grids["endfire"][255], x, beats)
    expect(0 < d < model.MIN_ENERGY, "duplicate point d = %d is below 256" % d)


def test_no_target(grids):
    x = gen_cases.endfire_snapshot()
    result = model.detect(grids["zero"], x, 0x5000)
    expect(result.no_a and result.no_b, "all-zero grid sets both no-target flags")
    expect(model.result_beats(result) == (0x300005000, 0), "all-zero grid result beats")

    x = scaled(grids["ula"][gen_cases.SINGLE_POINT], 5000)
    result = model.detect(grids["single"], x, 0x5001)
    expect(not result.no_a and result.index_a == gen_cases.SINGLE_POINT, "single point found as target A")
    expect(result.no_b and result.index_b == 0 and result.likelihood_b == 0, "single point leaves no target B")
    expect(result.likelihood_a > 0, "single point has a likelihood")


def test_formats(grids):
    lines = model.grid_lines(grids["ula"])
    expect(len(lines) == 2048 and all(len(line) == 32 for line in lines), "grid line format")
    x = gen_cases.endfire_snapshot()
    lines = model.detection_lines(x)
    words = [int(line, 16) for line in lines]
    expect(len(lines) == 16 and all(len(line) == 16 for line in lines), "detection line format")
    expect(model.unpack_elements(words[3], 2) == x[6:8], "beat 3 holds elements 6 and 7")
    expect(model.pack_sample((-1, 2)) == 0x0002FFFF, "I in the low half")


def shifted_sat(width, high_shift, low_shift):
    def sat(value, bits):
        if bits != width:
            return gen_cases.plain_sat(value, bits)
        if high_shift is None:
            return value
        high = (1 << (bits - 1)) - 1 + high_shift
        low = -(1 << (bits - 1)) + low_shift
        return max(low, min(high, value))
    return sat


def test_sat_cases(grids):
    tag_base, detections = gen_cases.build_sets()["sat"]

    def results():
        return [model.detect(grids["sat"], x, tag_base + n) for n, x in enumerate(detections)]

    # Every 16- and 18-bit limit fires
    gen_cases.limit_count.clear()
    expected = results()
    for bits in (16, 18):
        for sign in "+-":
            count = gen_cases.limit_count[bits, sign]
            expect(count >= 2, "grid_sat clamps sat%d at its %s limit at least twice, got %d" % (bits, sign, count))

    # Results follow the limits
    for bits in (16, 18):
        for label, high_shift, low_shift in (("removed", None, None), ("high - 1", -1, 0), ("high + 1", 1, 0),
                                            ("low + 1", 0, 1), ("low - 1", 0, -1)):
            model.sat = shifted_sat(bits, high_shift, low_shift)
            try:
                changed = results() != expected
            finally:
                model.sat = gen_cases.signed_sat
            expect(changed, "sat set results change with sat%d %s" % (bits, label))

    # From 16-bit inputs d stays below about 5 * 2^36, so the 40-bit clamp cannot fire and we only
    # check that target B drives d into its top bits
    beats = model.beat_elements(8)
    full = grids["sat"][gen_cases.SAT_FULL_POINT]
    for n, (x, result) in enumerate(zip(detections, expected)):
        _, _, _, d = model.candidate(full, grids["sat"][result.index_b], x, beats)
        expect(d > 1 << 37, "sat detection %d: d of target B = %d is above 2^37" % (n, d))


def test_case_files(grids):
    # A few expected files against the model, so a stale tests/cases shows up
    for set_name, grid_name, prefix, lanes in (("endfire", "endfire", "exp", 8), ("edge", "single", "exp4", 4),
                                               ("one", "mixwrap", "exp", 8), ("sat", "sat", "exp4", 4)):
        tag_base, detections = gen_cases.build_sets()[set_name]
        path = os.path.join(gen_cases.CASE_DIR, "%s_%s_%s.hex" % (prefix, set_name, grid_name))
        expected = []
        for n, x in enumerate(detections):
            expected.extend(model.result_beats(model.detect(grids[grid_name], x, tag_base + n, lanes)))
        expect(os.path.exists(path) and model.read_hex(path) == expected, "%s matches the model" % path)


def main():
    grids = gen_cases.build_grids()
    gen_cases.check_grids(grids)

    test_rounding()
    test_saturation()
    test_constructed_saturation()
    test_beats()
    test_single_target(grids)
    test_endfire(grids)
    test_no_target(grids)
    test_formats(grids)
    test_likelihood()
    test_sat_cases(grids)
    test_case_files(grids)

    if failures:
        print("test_model: %d failed" % len(failures))
        return 1
    print("test_model: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
