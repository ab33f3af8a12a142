#!/usr/bin/env python3
# Eindhoven-ICE model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ice_model as model  # noqa: E402

failures = []
ONES = ((255, 0),) * model.RECEIVERS


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"  FAIL {name}: got {got}, expected {expected}")


def section(title):
    print(f"checking {title}")


def diagonal_average(values):
    average = [(0, 0)] * len(model.ENTRIES)
    for r, value in enumerate(values):
        average[model.ENTRY_INDEX[(r, r)]] = (value, 0)
    return average


def header_data(prb, exponent=0, last=False):
    data = 0
    for r in range(model.RECEIVERS):
        data |= exponent << (4 * r)
    return data | prb << 128 | int(last) << 141


def configuration_data(starts, k, iterations):
    data = 0
    for s, start in enumerate(starts):
        data |= start << (9 * s)
    return data | k << 72 | iterations << 76


def entry_sums(values):
    sums = [(0, 0)] * len(model.ENTRIES)
    for entry, value in values.items():
        sums[model.ENTRY_INDEX[entry]] = value
    return sums


def draws_after(count, state=model.DITHER_SEED):
    dither = model.Dither(state)
    for _ in range(count):
        dither.draw()
    return dither.state


def test_rne():
    section("rne ties and the rounded division")
    check("rne(2.5)", model.rne(5, 1), 2)
    check("rne(3.5)", model.rne(7, 1), 4)
    check("rne(-2.5)", model.rne(-5, 1), -2)
    check("rne(-3.5)", model.rne(-7, 1), -4)
    check("rne(1.5)", model.rne(6, 2), 2)
    check("rne(2.5) by 4", model.rne(10, 2), 2)
    check("rne(2.75)", model.rne(11, 2), 3)
    check("rne(2.25)", model.rne(9, 2), 2)
    check("rne(-2.75)", model.rne(-11, 2), -3)
    check("rne shift 0", model.rne(-7, 0), -7)
    check("10 / 4", model.rne_divide(10, 4), 2)
    check("14 / 4", model.rne_divide(14, 4), 4)
    check("334050 / 8160", model.rne_divide(334050, 8160), 41)


def test_saturation():
    section("sat32, sat16, sat10 and sat9 at the limits")
    check("sat32 high", model.sat32(1 << 31), (1 << 31) - 1)
    check("sat32 in range", model.sat32((1 << 31) - 1), (1 << 31) - 1)
    check("sat32 low", model.sat32(-(1 << 31) - 1), -(1 << 31))
    check("sat32 at low", model.sat32(-(1 << 31)), -(1 << 31))
    check("sat16 high", model.sat16(32768), 32767)
    check("sat16 low", model.sat16(-32769), -32768)
    check("sat16 at low", model.sat16(-32768), -32768)
    check("sat10 high", model.sat10(512), 511)
    check("sat10 low", model.sat10(-513), -512)
    check("sat9 high", model.sat9(256), 255)
    check("sat9 low", model.sat9(-257), -256)
    check("sat9 in range", model.sat9(-256), -256)


def test_alignment():
    section("the alignment of a PRB")
    check("e_max 0", model.prb_alignment([0] * model.RECEIVERS, 0), 1)
    check("e_max 3", model.prb_alignment([0] * 31 + [3], 0), 7)
    check("e_max 7", model.prb_alignment([7] + [2] * 31, 0), 15)
    check("e_max 8 clamps", model.prb_alignment([8] * model.RECEIVERS, 0), 15)
    check("never falls", model.prb_alignment([2] * model.RECEIVERS, 9), 9)

    section("fold alignment for t >= 0 and t < 0")
    check("t = 2", model.align(1000, 9, 8, 15), 4000)
    check("t = 15", model.align(-3, 15, 15, 15), -98304)
    check("t = 15 saturates high", model.align((1 << 23) - 1, 15, 15, 15), (1 << 31) - 1)
    check("t = 15 saturates low", model.align(-(1 << 23), 15, 15, 15), -(1 << 31))
    check("t = -15, 1.5", model.align(49152, 0, 0, 15), 2)
    check("t = -15, 2.5", model.align(81920, 0, 0, 15), 2)
    check("t = -15, -1.5", model.align(-49152, 0, 0, 15), -2)
    check("t = -1, 1.5", model.align(3, 7, 7, 15), 2)
    check("t = -1, 2.5", model.align(5, 7, 7, 15), 2)
    check("weak diagonal 4800 at F = 1", model.align(4800, 0, 0, 1), 2400)

    # no saturation over 3,822 PRBs while every exponent is at most 7
    for e_max in range(8):
        alignment = model.prb_alignment([e_max] * model.RECEIVERS, 0)
        largest = model.align(-786432, e_max, e_max, alignment)
        check(f"largest part at e_max {e_max}", largest, -393216)
    check("3,822 largest parts", 3822 * 393216 < 1 << 31, True)

    # fold two PRBs into one entry: the first writes, the second adds
    state = model.SubbandState()
    sums = entry_sums({(0, 0): (3, -5)})
    model.fold(state, sums, [7] * model.RECEIVERS)
    check("first fold writes", state.slot_sum[0], (2, -2))
    model.fold(state, sums, [7] * model.RECEIVERS)
    check("second fold adds", state.slot_sum[0], (4, -4))
    check("slot peak at F = 15", state.slot_peak, 4 << 14)


def test_rescale():
    section("the rescale of old slot words as F rises")
    state = model.SubbandState()
    entry_00 = model.ENTRY_INDEX[(0, 0)]
    entry_01 = model.ENTRY_INDEX[(0, 1)]
    entry_11 = model.ENTRY_INDEX[(1, 1)]

    # PRB 1 at F = 1: t = -1
    model.fold(state, entry_sums({(0, 0): (600, -40), (0, 1): (7, -5), (1, 1): (48, 80)}),
               [0] * model.RECEIVERS)
    check("PRB 1 alignment", state.alignment, 1)
    check("PRB 1 (0,0)", state.slot_sum[entry_00], (300, -20))
    check("PRB 1 (0,1) 3.5 and -2.5", state.slot_sum[entry_01], (4, -2))
    check("PRB 1 (1,1)", state.slot_sum[entry_11], (24, 40))
    check("PRB 1 peak", state.slot_peak, 300)

    # PRB 2 at F = 5: old words divided by 16, t = -1 on (0,0), -3 on (0,1), -5 on (1,1)
    model.fold(state, entry_sums({(0, 0): (100, 3), (0, 1): (-20, 12)}),
               [2] + [0] * 31)
    check("PRB 2 alignment", state.alignment, 5)
    check("PRB 2 (0,0) 18.75 + 50, -1.25 + 1.5", state.slot_sum[entry_00], (69, 1))
    check("PRB 2 (0,1) 0.25 - 2.5, -0.125 + 1.5", state.slot_sum[entry_01], (-2, 2))
    check("PRB 2 (1,1) ties 1.5 and 2.5", state.slot_sum[entry_11], (2, 2))
    check("PRB 2 peak 69 << 4", state.slot_peak, 1104)

    # PRB 3 asks for F = 1 and keeps F = 5
    model.fold(state, entry_sums({(0, 0): (-64, 48)}), [0] * model.RECEIVERS)
    check("PRB 3 alignment", state.alignment, 5)
    check("PRB 3 (0,0) 69 - 2, 1 + 1.5", state.slot_sum[entry_00], (67, 3))
    check("PRB 3 peak", state.slot_peak, 1104)

    # average at F_s = 5 on the reference scale
    averaged = model.SubbandState(slot_sum=list(state.slot_sum), written=True,
                                  alignment=state.alignment, slot_peak=state.slot_peak)
    model.averaging_update(averaged, 4)
    check("E' of 1104", averaged.exponent, 0)
    check("R'(0,0) is S << 4", averaged.average[entry_00], (1072, 48))

    # PRB 4 at exponent 15 clamps F at 15 and saturates
    model.fold(state, entry_sums({(0, 0): (1, -1), (1, 1): (1 << 16, 0)}),
               [15] * model.RECEIVERS)
    check("PRB 4 alignment", state.alignment, 15)
    check("PRB 4 (0,0) t = 15", state.slot_sum[entry_00], (32768, -32768))
    check("PRB 4 (1,1) saturates", state.slot_sum[entry_11], ((1 << 31) - 1, 0))
    check("PRB 4 peak", state.slot_peak, ((1 << 31) - 1) << 14)
    check("E' of a saturated slot", model.new_exponent(state.slot_peak, 0), 30)


def test_exponent():
    section("the exponent rule after a strong slot")
    check("E of 2^29", model.new_exponent(1 << 29, 0), 15)
    check("E of 32767", model.new_exponent(32767, 0), 0)
    check("E of 32768", model.new_exponent(32768, 0), 1)
    check("E of nothing", model.new_exponent(0, 0), 0)

    # R = 16384 at E = 15 (peak 2^29), then weak slots of 2^14 with k = 1
    state = model.SubbandState()
    state.history = True
    state.exponent = 15
    state.average = [(16384, 0)] + [(0, 0)] * (len(model.ENTRIES) - 1)
    state.r_peak = 1 << 29
    state.alignment = 1
    exponents = []
    values = []
    for _ in range(3):
        state.slot_sum = [(1 << 14, 0)] + [(0, 0)] * (len(model.ENTRIES) - 1)
        state.slot_peak = 1 << 14
        model.averaging_update(state, 1)
        exponents.append(state.exponent)
        values.append(state.average[0][0])
    check("exponents", exponents, [15, 14, 13])
    check("averages of 8192.25, 8192.5 and 8193", values, [8192, 8192, 8193])
    check("R peak", state.r_peak, 8193 << 13)


def test_averaging():
    section("a 2 x 2 corner of the averaging")
    entry_00 = model.ENTRY_INDEX[(0, 0)]
    entry_01 = model.ENTRY_INDEX[(0, 1)]
    entry_11 = model.ENTRY_INDEX[(1, 1)]
    state = model.SubbandState()
    state.history = True
    state.exponent = 2
    state.average = [(0, 0)] * len(model.ENTRIES)
    state.average[entry_00] = (20000, 0)
    state.average[entry_01] = (-300, 201)
    state.average[entry_11] = (800, 0)
    state.r_peak = 20000 << 2
    state.slot_sum = [(0, 0)] * len(model.ENTRIES)
    state.slot_sum[entry_00] = (100000, 0)
    state.slot_sum[entry_01] = (-1001, 1502)
    state.slot_sum[entry_11] = (1992, 0)
    state.slot_peak = 100000
    state.alignment = 1

    # E' = bitlen(100000) - 15 = 2, R' = rne(S + 3 (R << 2), 4)
    model.averaging_update(state, 2)
    check("E'", state.exponent, 2)
    check("R'(0,0) 340000 / 16", state.average[entry_00], (21250, 0))
    check("R'(0,1) (-4601, 3914) / 16", state.average[entry_01], (-288, 245))
    check("R'(1,1) 11592 / 16, a tie", state.average[entry_11], (724, 0))
    check("R peak", state.r_peak, 85000)

    # first update since reset takes S alone
    state = model.SubbandState()
    state.slot_sum = [(0, 0)] * len(model.ENTRIES)
    state.slot_sum[entry_01] = (-98304, 40960)
    state.slot_peak = 98304
    state.alignment = 1
    model.averaging_update(state, 4)
    check("first update E'", state.exponent, 2)
    check("first update R'(0,1)", state.average[entry_01], (-24576, 10240))

    # at F_s = 15 a slot word stands for 2^14 times its value
    state = model.SubbandState()
    state.slot_sum = [(0, 0)] * len(model.ENTRIES)
    state.slot_sum[entry_00] = (3000, 0)
    state.slot_peak = 3000 << 14
    state.alignment = 15
    model.averaging_update(state, 2)
    check("E' of 49,152,000", state.exponent, 11)
    check("R'(0,0) 3000 << 14 >> 11", state.average[entry_00], (24000, 0))

    # then 1000 << 14 with k = 2: 24000 + (8000 - 24000) / 4
    state.slot_sum[entry_00] = (1000, 0)
    state.slot_peak = 1000 << 14
    model.averaging_update(state, 2)
    check("E' kept by the R peak", state.exponent, 11)
    check("R'(0,0) 163,840,000 / 8192", state.average[entry_00], (20000, 0))


def test_products():
    section("the covariance product and R v")
    check("(1 + 2j)(3 - 4j)", model.covariance_product((1, 2), (3, 4)), (11, 2))
    average = [(0, 0)] * len(model.ENTRIES)
    average[model.ENTRY_INDEX[(0, 1)]] = (3, 4)
    y = model.multiply(model.hermitian_matrix(average), ONES)
    check("row 0 takes R01", y[0], (765, 1020))
    check("row 1 takes conj(R01)", y[1], (765, -1020))
    check("other rows", y[2:], [(0, 0)] * 30)


def test_eigenvalue():
    section("the eigenvalue of a diagonal R")
    average = diagonal_average([1000] + [10] * 31)
    matrix = model.hermitian_matrix(average)

    # one iteration: y = (255000, 2550, ...), sh = 10
    v, y, vector, fallback = model.power_iteration(matrix, ONES, 1, model.Dither())
    check("v1 entry 0", vector[0], (249, 0))
    check("v1 entry 1", vector[1], (2, 0))
    check("Rayleigh quotient of all-ones", model.eigenvalue(v, y), 41)
    check("no fallback", fallback, False)

    # eight iterations converge on entry 0
    v, y, vector, fallback = model.power_iteration(matrix, ONES, 8, model.Dither())
    eigenvalue = model.eigenvalue(v, y)
    trace = model.trace(average)
    check("eigenvalue", eigenvalue, 1000)
    check("trace", trace, 1310)
    check("noise floor 310 / 31", model.noise_floor(trace, eigenvalue), 10)
    entries, sh10 = model.eigenvector(y)
    check("eigenvector rest", entries[1:], ((0, 0),) * 31)
    check("eigenvector entry 0 full scale", 256 <= entries[0][0] <= 511, True)
    check("eigenvector scale", model.rne(y[0][0], sh10), entries[0][0])


def test_dither():
    section("the dither generator from reset")
    dither = model.Dither()
    check("state after reset", dither.state, 0xACE1)
    check("first draws", [dither.draw() for _ in range(8)], [16, 24, -4, -18, 7, -13, -23, -28])
    check("state after eight draws", dither.state, 0xC2C4)

    # the sequence repeats after 2^16 - 1 draws and not before
    dither = model.Dither()
    period = 1
    dither.draw()
    while dither.state != model.DITHER_SEED and period <= 1 << 16:
        dither.draw()
        period += 1
    check("period", period, (1 << 16) - 1)

    section("start vectors")
    vector = model.start_vector(None, model.Dither())
    check("no stored vector", vector[:4], ((128, 192), (-32, -144), (56, -104), (-184, -224)))
    stored = ((250, -250), (-254, 100), (0, 128)) + ((0, 0),) * 29
    vector = model.start_vector(stored, model.Dither())
    check("stored vector plus dither", vector[:4], ((255, -226), (-256, 82), (7, 115), (-23, -28)))
    dither = model.Dither()
    model.start_vector(stored, dither)
    check("64 draws", dither.state, draws_after(64))


def test_fallback():
    section("the fallback when y = 0")
    matrix = model.hermitian_matrix([(0, 0)] * len(model.ENTRIES))

    # from state 1 the draws are -32 -32 -32 -32 -32 0 -16 8
    v, y, vector, fallback = model.power_iteration(matrix, ONES, 1, model.Dither(1))
    check("fallback vector", vector[:4], ((-256, -256), (-256, -256), (-256, 0), (-128, 64)))
    check("fallback flag", fallback, True)
    check("result input", v, ONES)

    dither = model.Dither(1)
    v, y, vector, fallback = model.power_iteration(matrix, ONES, 3, dither)
    check("third fallback stored", vector, model.fallback_vector(model.Dither(draws_after(128, 1))))
    check("draws", dither.state, draws_after(192, 1))
    check("eigenvalue", model.eigenvalue(v, y), 0)
    entries, sh10 = model.eigenvector(y)
    check("eigenvector", entries, ((0, 0),) * 32)
    check("sh10", sh10, -9)

    # a zero PRB through the block
    block = model.IceModel()
    block.accept(model.KIND_HEADER, header_data(5, 3, last=True))
    beats = []
    for _ in range(model.DATA_BEATS):
        beats += block.accept(model.KIND_DATA, 0)
    report = block.reports[0]
    check("report beats", len(beats), 8 * model.REPORT_BEATS)
    check("report flags", (report.no_prb, report.no_history, report.fallback),
          (False, False, True))
    check("header beat", beats[0][0], 8 << 11 | 1 << 5)
    check("last flags", [last for _, last in beats[:14]], [False] * 13 + [True])
    check("no-history header", beats[14][0], 1 | 1 << 3 | 1 << 4)
    check("start and eight fallbacks drawn", block.dither.state, draws_after(9 * 64))
    block.reset()
    check("reset sets the dither", block.dither.state, model.DITHER_SEED)


def test_draw_order():
    section("draws in the post-slot sequence")
    block = model.IceModel()
    starts = model.DEFAULT_CONFIGURATION.starts
    sample = 37 | (-21 & 0x1FF) << 9
    for number, subband in enumerate((1, 3)):
        block.accept(model.KIND_HEADER, header_data(starts[subband], 2, last=number == 1))
        for _ in range(model.DATA_BEATS):
            block.accept(model.KIND_DATA, sample)

    # only subbands 1 and 3 iterate, 64 draws each
    dither = model.Dither()
    expected = [model.fallback_vector(dither) for _ in range(2)]
    check("iterating subbands", [report.iterations for report in block.reports],
          [0, 8, 0, 8, 0, 0, 0, 0])
    check("draws", block.dither.state, dither.state)
    check("no fallback", any(report.fallback for report in block.reports), False)

    # rerun subband 3 from its own start vector
    state = block.subbands[3]
    v, y, vector, fallback = model.power_iteration(
        model.hermitian_matrix(state.average), expected[1], 8, model.Dither())
    check("subband 3 starts from draws 65 to 128", vector, state.vector)


def test_errors():
    section("the error count")
    block = model.IceModel()
    block.accept(model.KIND_RESERVED, 0)
    block.accept(model.KIND_DATA, 0)
    block.accept(model.KIND_CONFIG, configuration_data(model.DEFAULT_CONFIGURATION.starts, 1, 0))
    block.accept(model.KIND_CONFIG, configuration_data(model.DEFAULT_CONFIGURATION.starts, 1, 9))
    check("outside a PRB", block.errors, 4)

    block.accept(model.KIND_HEADER, header_data(0))
    for _ in range(model.DATA_BEATS + 1):
        block.accept(model.KIND_DATA, 0)
    check("25th data beat", block.errors, 5)

    block.accept(model.KIND_HEADER, header_data(1, last=True))
    block.accept(model.KIND_DATA, 0)
    block.accept(model.KIND_CONFIG, configuration_data(model.DEFAULT_CONFIGURATION.starts, 1, 2))
    block.accept(model.KIND_RESERVED, 0)
    check("inside a PRB", block.errors, 7)
    check("configuration kept", block.pending, model.DEFAULT_CONFIGURATION)

    # a header ends the short last PRB and its slot
    beats = block.accept(model.KIND_HEADER, header_data(2))
    check("short last PRB ends the slot", len(beats), 8 * model.REPORT_BEATS)
    check("count in the header", beats[0][0] >> 16 & 0xFFFF, 8)

    block.errors = model.ERROR_LIMIT - 1
    block.accept(model.KIND_RESERVED, 0)
    block.accept(model.KIND_RESERVED, 0)
    check("saturation", block.errors, model.ERROR_LIMIT)
    block.reset()
    check("reset", block.errors, 0)


def test_subband_map():
    section("the subband map")
    starts = (0, 50, 50, 100, 150, 150, 200, 250)
    check("equal starts", [model.subband_of(p, starts) for p in (0, 49, 50, 99, 150, 300)],
          [0, 0, 2, 2, 5, 7])
    check("no start below", model.subband_of(3, (10, 20, 30, 40, 50, 60, 70, 80)), 0)


def main():
    test_rne()
    test_saturation()
    test_alignment()
    test_rescale()
    test_exponent()
    test_averaging()
    test_products()
    test_eigenvalue()
    test_dither()
    test_fallback()
    test_draw_order()
    test_errors()
    test_subband_map()
    if failures:
        print(f"FAIL: {len(failures)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
