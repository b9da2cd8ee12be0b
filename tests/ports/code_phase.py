#!/usr/bin/env python3
"""Own finger code phase from the reference model"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from pcc_model import COMMIT, FINGER_BASE, F_CTRL, F_DELAY, F_GAIN, F_RATE, TABLE_BASE, WORDS, Pcc


class Recorder(Pcc):
    """Keeps F_CODE_NOW of finger 0 for every sample."""

    def __init__(self, fingers):
        super().__init__(fingers)
        self.codes = []

    # store() is called once per sample, before the finger advances to it
    def store(self, n, valid, bit_q, bit_i):
        if n > 0:
            self.codes.append(self.read(FINGER_BASE + 4 * 7))
        super().store(n, valid, bit_q, bit_i)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delay", type=int, required=True)
    parser.add_argument("--rate", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--samples", type=int, default=1024)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    model = Recorder(4)

    # Fill the tables and the delay line, which the gain of 0 makes irrelevant
    for table in range(3):
        for row in range(64):
            for half in range(2):
                assert model.write(TABLE_BASE + 0x200 * table + 8 * row + 4 * half, 0)
    model.memory = {address: 0 for address in range(WORDS)}

    # Commit finger 0 before the first sample, as the bench does before the first strobe change
    for address, data in ((F_DELAY, arguments.delay), (F_RATE, arguments.rate), (F_GAIN, 0), (F_CTRL, 1)):
        if not model.write(FINGER_BASE + 4 * address, data):
            sys.exit("the model refuses the write of 0x%x to finger register %d" % (data, address))
    assert model.write(COMMIT, 0)

    fe = [(0, 0)] * (arguments.samples + 1)
    mod = [(0, 0, 0)] * (arguments.samples + 1)
    model.run(fe, mod, [])
    codes = model.codes[:arguments.samples]
    with open(arguments.out, "w") as handle:
        for code in codes:
            handle.write("%08x\n" % code)
    print("code phase of finger 0 for samples 0 to %d written to %s; sample 70 gives 0x%08x"
          % (len(codes) - 1, arguments.out, codes[70]))


if __name__ == "__main__":
    main()
