#!/usr/bin/env python3
# Weak carrier against the fixed alignment

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ice_model as model

PRBS = 40
RMS = 20
SEED = 5


def noise_element(rng):
    # draw one element of 32 receivers, 20 LSB rms on I and Q
    return [(max(-256, min(255, round(rng.gauss(0, RMS)))), max(-256, min(255, round(rng.gauss(0, RMS)))))
            for _ in range(model.RECEIVERS)]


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
    unrounded = 0
    beats = []

    # send one slot of noise-only PRBs at exponent 0 into subband 0
    print(f"weak carrier: {PRBS} PRBs, exponent 0, {RMS} LSB rms")
    for prb in range(PRBS):
        header = prb << 128
        if prb == PRBS - 1:
            header |= 1 << 141
        block.accept(model.KIND_HEADER, header)
        for _ in range(6):
            element = noise_element(rng)
            unrounded += sum(i * i + q * q for i, q in element)
            for word in data_beats(element):
                beats = block.accept(model.KIND_DATA, word) or beats

    # compare the reported trace with the unrounded diagonal sum at slot scale
    header = beats[0][0]
    exponent = header >> 6 & 31
    trace = model.to_signed(beats[1][0] >> 32, 32) << exponent
    expected = unrounded / 2 ** model.ALIGN_F
    print(f"unrounded diagonal sum at slot scale {expected:.1f}, reported trace at slot scale {trace}")
    if trace < expected / 2:
        print("FAIL: the reported trace is far below the carrier's power")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
