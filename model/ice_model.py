#!/usr/bin/env python3
# Eindhoven-ICE reference model

import argparse
import sys
from dataclasses import dataclass, field

RECEIVERS = 32
SUBBANDS = 8
ELEMENTS = 6
BEATS_PER_ELEMENT = 4
RECEIVERS_PER_BEAT = 8
DATA_BEATS = ELEMENTS * BEATS_PER_ELEMENT

ALIGN_LIMIT = 15
PRB_SUM_BITS = 24
SAMPLE_BITS = 9
VECTOR_BITS = 10
NOISE_DIVISOR = RECEIVERS - 1
EIGENVALUE_LIMIT = (1 << 32) - 1
ERROR_LIMIT = 0xFFFF
SLOT_NUMBER_BITS = 16
REPORT_BEATS = 14

DITHER_SEED = 0xACE1
DITHER_TAPS = 0xB400
DITHER_MASK = 63
DITHER_OFFSET = 32
DITHER_GAIN = 8

KIND_DATA = 0
KIND_HEADER = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OP_BEAT = 0
OP_RESET = 1
RESET_AFTER_REPORTS = 0
RESET_AFTER_DELAY = 1
STIM_DIGITS = 37
REPORT_DIGITS = 17
REPORT_REQUIRED = 0
REPORT_CUTTABLE = 1

# upper-triangle entries (i, j), i <= j, in row order
ENTRIES = tuple((i, j) for i in range(RECEIVERS) for j in range(i, RECEIVERS))
ENTRY_INDEX = {entry: number for number, entry in enumerate(ENTRIES)}


# number formats

def bitlen(value):
    return value.bit_length()


def rne(value, shift):
    if shift == 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_divide(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat32(value):
    return saturate(value, 32)


def sat16(value):
    return saturate(value, 16)


def sat10(value):
    return saturate(value, 10)


def sat9(value):
    return saturate(value, 9)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def part_peak(values):
    return max((max(abs(re), abs(im)) for re, im in values), default=0)


# stream beats

@dataclass(frozen=True)
class Header:
    exponents: tuple
    prb: int
    symbol: int
    last: bool


@dataclass(frozen=True)
class Configuration:
    starts: tuple
    k: int
    iterations: int


DEFAULT_CONFIGURATION = Configuration(
    starts=(0, 34, 68, 102, 136, 170, 204, 238), k=4, iterations=8)


def decode_data_beat(data):
    samples = []
    for r in range(RECEIVERS_PER_BEAT):
        word = (data >> (18 * r)) & 0x3FFFF
        samples.append((to_signed(word, 9), to_signed(word >> 9, 9)))
    return samples


def decode_header(data):
    exponents = tuple((data >> (4 * r)) & 0xF for r in range(RECEIVERS))
    return Header(exponents=exponents,
                  prb=(data >> 128) & 0x1FF,
                  symbol=(data >> 137) & 0xF,
                  last=bool((data >> 141) & 1))


def decode_configuration(data):
    starts = tuple((data >> (9 * s)) & 0x1FF for s in range(SUBBANDS))
    return Configuration(starts=starts,
                         k=(data >> 72) & 0xF,
                         iterations=(data >> 76) & 0xF)


def configuration_is_valid(configuration):
    return 1 <= configuration.iterations <= 8


def subband_of(prb, starts):
    # the highest subband number wins, so two equal starts leave the lower one empty
    subband = 0
    for s, start in enumerate(starts):
        if start <= prb:
            subband = s
    return subband


# covariance

def covariance_product(x_i, x_j):
    i_i, q_i = x_i
    i_j, q_j = x_j
    return (i_i * i_j + q_i * q_j, q_i * i_j - i_i * q_j)


def per_prb_sum(elements):
    sums = [[0, 0] for _ in ENTRIES]
    for samples in elements:
        for number, (i, j) in enumerate(ENTRIES):
            re, im = covariance_product(samples[i], samples[j])
            sums[number][0] += re
            sums[number][1] += im

    # six exact products always fit
    for re, im in sums:
        assert saturate(re, PRB_SUM_BITS) == re and saturate(im, PRB_SUM_BITS) == im
    return [tuple(part) for part in sums]


def elements_of(beats):
    elements = []
    for element in range(ELEMENTS):
        samples = []
        for beat in range(BEATS_PER_ELEMENT):
            samples.extend(decode_data_beat(beats[BEATS_PER_ELEMENT * element + beat]))
        elements.append(samples)
    return elements


# fold

def prb_alignment(exponents, previous):
    return min(ALIGN_LIMIT, max(previous, 2 * max(exponents) + 1))


def align(value, exponent_i, exponent_j, alignment):
    t = exponent_i + exponent_j - alignment
    if t >= 0:
        return sat32(value << t)
    return sat32(rne(value, -t))


@dataclass
class SubbandState:
    slot_sum: list = field(default_factory=lambda: [(0, 0)] * len(ENTRIES))
    written: bool = False
    alignment: int = 0
    slot_peak: int = 0
    average: list = field(default_factory=lambda: [(0, 0)] * len(ENTRIES))
    exponent: int = 0
    r_peak: int = 0
    history: bool = False
    vector: tuple = None


def fold(state, sums, exponents):
    alignment = prb_alignment(exponents, state.alignment)
    rise = alignment - state.alignment
    for number, (i, j) in enumerate(ENTRIES):
        aligned = tuple(align(part, exponents[i], exponents[j], alignment)
                        for part in sums[number])

        # write the first PRB of the slot alone, rescale and add the later ones
        if state.written:
            old = state.slot_sum[number]
            aligned = tuple(sat32(rne(old_part, rise) + part)
                            for old_part, part in zip(old, aligned))
        state.slot_sum[number] = aligned

        # track the peak on the reference scale
        state.slot_peak = max(state.slot_peak, part_peak([aligned]) << (alignment - 1))
    state.alignment = alignment
    state.written = True


# averaging

def new_exponent(slot_peak, r_peak):
    peak = max(slot_peak, r_peak)
    return max(0, bitlen(peak) - 15)


def average_part(slot, alignment, average, exponent, exponent_new, k, first):
    reference = slot << (alignment - 1)
    if first:
        return sat16(rne(reference, exponent_new))
    return sat16(rne(reference + ((1 << k) - 1) * (average << exponent), k + exponent_new))


def averaging_update(state, k):
    exponent_new = new_exponent(state.slot_peak, state.r_peak)
    first = not state.history
    state.average = [
        tuple(average_part(s, state.alignment, r, state.exponent, exponent_new, k, first)
              for s, r in zip(slot, average))
        for slot, average in zip(state.slot_sum, state.average)]
    state.exponent = exponent_new
    state.r_peak = part_peak(state.average) << exponent_new
    state.history = True


# dither

class Dither:
    def __init__(self, state=DITHER_SEED):
        self.state = state

    def draw(self):
        low = self.state & 1
        self.state >>= 1
        if low:
            self.state ^= DITHER_TAPS
        return (self.state & DITHER_MASK) - DITHER_OFFSET

    def offsets(self):
        # I before Q, so the two draws stay in this order
        return tuple((self.draw(), self.draw()) for _ in range(RECEIVERS))


def fallback_vector(dither):
    return tuple((DITHER_GAIN * i_part, DITHER_GAIN * q_part)
                 for i_part, q_part in dither.offsets())


def start_vector(stored, dither):
    if stored is None:
        return fallback_vector(dither)
    return tuple((sat9(i_part + i_offset), sat9(q_part + q_offset))
                 for (i_part, q_part), (i_offset, q_offset) in zip(stored, dither.offsets()))


# power iteration

def hermitian_matrix(average):
    matrix = [[None] * RECEIVERS for _ in range(RECEIVERS)]
    for number, (i, j) in enumerate(ENTRIES):
        re, im = average[number]
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix


def multiply(matrix, vector):
    y = []
    for row in matrix:
        re_sum = 0
        im_sum = 0
        for (a, b), (c, d) in zip(row, vector):
            re_sum += a * c - b * d
            im_sum += a * d + b * c
        y.append((re_sum, im_sum))
    return y


def normalize(y, bits):
    shift = bitlen(part_peak(y)) - (bits - 1)
    if shift > 0:
        entries = [(saturate(rne(re, shift), bits), saturate(rne(im, shift), bits))
                   for re, im in y]
    else:
        entries = [(re << -shift, im << -shift) for re, im in y]
    return tuple(entries), shift


def is_zero(y):
    return all(re == 0 and im == 0 for re, im in y)


def power_iteration(matrix, start, iterations, dither):
    vector = start
    fallback = False
    for _ in range(iterations):
        previous = vector
        y = multiply(matrix, previous)

        # replace a zero result by a dither vector, never store zero
        if is_zero(y):
            vector = fallback_vector(dither)
            fallback = True
        else:
            vector, _ = normalize(y, SAMPLE_BITS)
    return previous, y, vector, fallback


# results

def eigenvalue(v, y):
    numerator = sum(i_v * i_y + q_v * q_y for (i_v, q_v), (i_y, q_y) in zip(v, y))
    denominator = sum(i_v * i_v + q_v * q_v for i_v, q_v in v)
    if numerator <= 0 or denominator == 0:
        return 0
    return min(rne_divide(numerator, denominator), EIGENVALUE_LIMIT)


def trace(average):
    return sum(average[ENTRY_INDEX[(r, r)]][0] for r in range(RECEIVERS))


def noise_floor(trace_value, eigenvalue_value):
    if trace_value <= eigenvalue_value:
        return 0
    return rne_divide(trace_value - eigenvalue_value, NOISE_DIVISOR)


def eigenvector(y):
    # a zero y gives zero entries and sh10 = -9, as the formula gives
    return normalize(y, VECTOR_BITS)


# report

@dataclass
class Report:
    subband: int
    no_prb: bool
    no_history: bool
    fallback: bool
    exponent: int
    iterations: int
    errors: int
    slot_number: int
    eigenvalue: int = 0
    trace: int = 0
    noise_floor: int = 0
    sh10: int = 0
    eigenvector: tuple = tuple((0, 0) for _ in range(RECEIVERS))


def report_beats(report):
    header = (report.subband
              | report.no_prb << 3
              | report.no_history << 4
              | report.fallback << 5
              | report.exponent << 6
              | report.iterations << 11
              | report.errors << 16
              | report.slot_number << 32)
    beats = [header,
             to_unsigned(report.eigenvalue, 32) | to_unsigned(report.trace, 32) << 32,
             to_unsigned(report.noise_floor, 32) | to_unsigned(report.sh10, 8) << 32]

    # pack three 20-bit entries a beat, entry 32 does not exist
    for beat in range(3, REPORT_BEATS):
        word = 0
        for q in range(3):
            entry = 3 * (beat - 3) + q
            if entry < RECEIVERS:
                i_part, q_part = report.eigenvector[entry]
                value = to_unsigned(i_part, 10) | to_unsigned(q_part, 10) << 10
                word |= value << (20 * q)
        beats.append(word)
    return [(word, beat == REPORT_BEATS - 1) for beat, word in enumerate(beats)]


# block

class IceModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = DEFAULT_CONFIGURATION
        self.active = DEFAULT_CONFIGURATION
        self.errors = 0
        self.slot_number = 0
        self.in_slot = False
        self.header = None
        self.beats = []
        self.subbands = [SubbandState() for _ in range(SUBBANDS)]
        self.dither = Dither()
        self.reports = []

    def count_error(self):
        self.errors = min(self.errors + 1, ERROR_LIMIT)

    def accept(self, kind, data):
        # return the report beats that this beat completes
        if kind == KIND_DATA:
            return self.accept_data(data)
        if kind == KIND_HEADER:
            return self.accept_header(data)
        if kind == KIND_CONFIG:
            self.accept_configuration(data)
            return []
        self.count_error()
        return []

    def accept_data(self, data):
        if self.header is None:
            self.count_error()
            return []
        self.beats.append(data)
        if len(self.beats) < DATA_BEATS:
            return []
        return self.close_prb()

    def accept_header(self, data):
        beats = []

        # pad a short PRB with zero beats, which may end its slot
        if self.header is not None:
            self.count_error()
            self.beats.extend([0] * (DATA_BEATS - len(self.beats)))
            beats = self.close_prb()

        # take the pending configuration at the first header of a slot
        # A configuration beat between slots, or before the first slot after reset,
        # therefore applies to the slot that follows it.
        if not self.in_slot:
            self.active = self.pending
            self.in_slot = True
        self.header = decode_header(data)
        self.beats = []
        return beats

    def accept_configuration(self, data):
        configuration = decode_configuration(data)
        if self.header is not None or not configuration_is_valid(configuration):
            self.count_error()
            return
        self.pending = configuration

    def close_prb(self):
        header = self.header
        subband = subband_of(header.prb, self.active.starts)
        sums = per_prb_sum(elements_of(self.beats))
        fold(self.subbands[subband], sums, header.exponents)
        self.header = None
        self.beats = []
        if header.last:
            return self.end_slot()
        return []

    def end_slot(self):
        # headers carry the error count at the slot end
        beats = []
        self.reports = []
        for subband in range(SUBBANDS):
            report = self.post_slot_subband(subband)
            self.reports.append(report)
            beats.extend(report_beats(report))

        # start the next slot clean
        for state in self.subbands:
            state.written = False
            state.alignment = 0
            state.slot_peak = 0
        self.slot_number = (self.slot_number + 1) % (1 << SLOT_NUMBER_BITS)
        self.in_slot = False
        return beats

    def post_slot_subband(self, subband):
        state = self.subbands[subband]
        configuration = self.active
        no_prb = not state.written
        if state.written:
            averaging_update(state, configuration.k)

        report = Report(subband=subband, no_prb=no_prb, no_history=not state.history,
                        fallback=False, exponent=state.exponent, iterations=0,
                        errors=self.errors, slot_number=self.slot_number)
        if not state.history:
            return report

        # draw the start vector, then any fallbacks, in subband order
        start = start_vector(state.vector, self.dither)
        matrix = hermitian_matrix(state.average)
        v, y, state.vector, report.fallback = power_iteration(
            matrix, start, configuration.iterations, self.dither)
        report.iterations = configuration.iterations

        # results of the last iteration
        report.eigenvalue = eigenvalue(v, y)
        report.trace = trace(state.average)
        report.noise_floor = noise_floor(report.trace, report.eigenvalue)
        report.eigenvector, report.sh10 = eigenvector(y)
        return report


# case files

def encode_beat(kind, data):
    return OP_BEAT << 146 | kind << 144 | data


def encode_reset(cycles, mode, delay=0):
    return OP_RESET << 146 | delay << 32 | mode << 16 | cycles


def decode_stim_word(word):
    if word >> 146 == OP_BEAT:
        return ("beat", (word >> 144) & 3, word & ((1 << 144) - 1))
    return ("reset", word & 0xFFFF, (word >> 16) & 1, (word >> 32) & 0xFFFF)


def encode_report(flag, data, last):
    return flag << 66 | int(last) << 64 | data


def read_memh(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            words.extend(int(token, 16) for token in text.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: word 0 does not match the word count")
    return words[1:]


def run_stimulus(operations, model=None, on_slot=None):
    # report words of a slot that a following mode-1 reset may cut off are marked
    # A reset operation may carry a fifth field, the number of the slot's report words
    # that must still arrive before it. The stimulus file has no room for it.
    model = model or IceModel()
    words = []
    last_slot = None
    for operation in operations:
        if operation[0] == "beat":
            beats = model.accept(operation[1], operation[2])
            if beats:
                last_slot = len(words)
                if on_slot:
                    on_slot(model)
            words.extend(encode_report(REPORT_REQUIRED, data, last) for data, last in beats)
            continue
        required = operation[4] if len(operation) > 4 else 0
        if required and (operation[2] != RESET_AFTER_DELAY or last_slot is None
                         or last_slot + required > len(words)):
            raise ValueError(f"a reset requires {required} report words of a slot it cannot cut")
        if operation[2] == RESET_AFTER_DELAY and last_slot is not None:
            for number in range(last_slot + required, len(words)):
                words[number] |= REPORT_CUTTABLE << 66
        model.reset()
        last_slot = None
    return words


def describe_report(words):
    header = words[0] & ((1 << 64) - 1)
    results = words[1] & ((1 << 64) - 1)
    extra = words[2] & ((1 << 64) - 1)
    flags = "".join(name for bit, name in ((3, "P"), (4, "H"), (5, "F")) if header >> bit & 1)
    return (f"slot {header >> 32 & 0xFFFF:5d} subband {header & 7} flags {flags or '-':3s} "
            f"E {header >> 6 & 0x1F:2d} iterations {header >> 11 & 0xF} "
            f"errors {header >> 16 & 0xFFFF:5d} eigenvalue {results & 0xFFFFFFFF:10d} "
            f"trace {to_signed(results >> 32, 32):8d} noise {extra & 0xFFFFFFFF:8d} "
            f"sh10 {to_signed(extra >> 32, 8):3d}")


def main():
    parser = argparse.ArgumentParser(description="Run a case's stimulus through the model.")
    parser.add_argument("stim", help="stimulus file (NAME.stim)")
    parser.add_argument("--decode", action="store_true", help="print one line per report")
    arguments = parser.parse_args()

    operations = [decode_stim_word(word) for word in read_memh(arguments.stim)]
    words = run_stimulus(operations)
    if arguments.decode:
        for start in range(0, len(words), REPORT_BEATS):
            print(describe_report(words[start:start + REPORT_BEATS]))
    else:
        for word in words:
            print(f"{word:0{REPORT_DIGITS}x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
