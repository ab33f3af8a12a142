#!/usr/bin/env python3
# Weak carrier at exponent 0

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ice_model as model

PRBS = 40
RMS = 20
SEED = 5
TOLERANCE = 0.01


def noise_part(rng):
    return max(-256, min(255, round(rng.gauss(0, RMS))))


def noise_element(rng):
    # draw one element of 32 receivers, 20 LSB rms on I and Q
    return [(noise_part(rng), noise_part(rng)) for _ in range(model.RECEIVERS)]


def data_beats(element):
    beats = []
    for beat in range(4):
        word = 0
        for receiver in range(8):
            i, q = element[8 * beat + receiver]
            word |= ((q & 0x1FF) << 9 | (i & 0x1FF)) << (18 * receiver)
        beats.append(word)
    return beats


def main():
    rng = random.Random(SEED)
    block = model.IceModel()
    starts = model.DEFAULT_CONFIGURATION.starts
    unrounded = [0] * model.SUBBANDS
    beats = []

    # send one slot of noise-only PRBs at exponent 0 under the default subband map
    print(f"weak carrier: {PRBS} PRBs, exponent 0, {RMS} LSB rms")
    for prb in range(PRBS):
        header = prb << 128
        if prb == PRBS - 1:
            header |= 1 << 141
        block.accept(model.KIND_HEADER, header)
        subband = model.subband_of(prb, starts)
        for _ in range(6):
            element = noise_element(rng)
            unrounded[subband] += sum(i * i + q * q for i, q in element)
            for word in data_beats(element):
                beats = block.accept(model.KIND_DATA, word) or beats
    if len(beats) != model.SUBBANDS * model.REPORT_BEATS:
        print("FAIL: the slot gave no reports")
        return 1

    # compare each trace with the unrounded diagonal sum on the reference scale
    # One unit of the reference scale is two products of sample values.
    failed = False
    for subband in range(model.SUBBANDS):
        if not unrounded[subband]:
            continue
        report = beats[model.REPORT_BEATS * subband:model.REPORT_BEATS * (subband + 1)]
        exponent = report[0][0] >> 6 & 31
        trace = model.to_signed(report[1][0] >> 32, 32) << exponent
        noise = (report[2][0] & 0xFFFFFFFF) << exponent
        expected = unrounded[subband] / 2
        print(f"subband {subband}: unrounded diagonal sum {expected:.1f}, "
              f"reported trace {trace}, noise floor {noise}, E {exponent}")
        if abs(trace - expected) > TOLERANCE * expected or noise == 0:
            print(f"FAIL: subband {subband} does not show the carrier's power")
            failed = True
    if failed:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
