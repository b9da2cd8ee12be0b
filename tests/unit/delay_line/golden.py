#!/usr/bin/env python3
"""Vectors for the delay line testbench"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import pcc_model  # noqa: E402

SYMBOLS = 98304
WORDS = 3072
PHASE_CYCLES = 1200
REQUESTS = 14


class Packer:
    """Packing and storage as the specification gives them."""

    def __init__(self):
        self.word = 0
        self.memory = {}

    def store(self, index, valid, bit_q, bit_i):
        if not valid:
            return
        symbol = (index >> 7) % SYMBOLS
        slot = symbol % 32
        self.word &= ~(3 << (2 * slot))
        self.word |= (bit_q << 1 | bit_i) << (2 * slot)
        if slot == 31:
            self.memory[(symbol // 32) % WORDS] = self.word

    def pair(self, symbol):
        return self.memory[(symbol // 32) % WORDS] >> (2 * (symbol % 32)) & 3


def word_cycles(rng, word):
    """One cycle per symbol of a word, with gaps, repeats and a lost last slot."""
    cycles = []
    kind = rng.randrange(6)
    for slot in range(32):
        symbol = word * 32 + slot
        repeats = 1
        if kind == 1 and slot in (3, 17, 31):
            repeats = 2
        for _ in range(repeats):
            valid = 1
            if kind == 2 and slot in (0, 9, 10, 30):
                valid = 0
            if kind == 3 and slot == 31 and rng.randrange(2):
                valid = 0
            index = symbol * 128 + rng.randrange(128)
            cycles.append((valid, rng.randrange(2), rng.randrange(2), index))
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fingers", type=int, default=8, choices=(4, 8, 12))
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    fingers = arguments.fingers
    rng = random.Random(arguments.seed + fingers)

    # words of each phase: both ends and the middle of every memory, the
    # wrap from the last symbol to the first, then random words
    first = []
    for bank in range(6):
        first += [512 * bank, 512 * bank + 511, 512 * bank + rng.randrange(1, 511)]
    first += [3071, 0, 1]
    first = list(dict.fromkeys(first))
    taken = set(first)
    later = []
    for _ in range(2):
        words = []
        while len(words) < 12:
            word = rng.randrange(WORDS)
            if word not in taken:
                taken.add(word)
                words.append(word)
        later.append(words)
    phases = [first] + later + [[]]

    packer = Packer()
    model = pcc_model.Pcc(fingers)
    stimulus = []
    readable = []
    requests = []
    for number, words in enumerate(phases):
        cycles = []
        for word in words:
            cycles += word_cycles(rng, word)
        assert len(cycles) < PHASE_CYCLES
        while len(cycles) < PHASE_CYCLES:
            cycles.append((0, 0, 0, rng.randrange(1 << 24) % (SYMBOLS * 128)))

        # reads of this phase target words completed in earlier phases
        if number > 0:
            for finger in range(fingers):
                for _ in range(REQUESTS):
                    symbol = rng.choice(readable) * 32 + rng.randrange(32)
                    requests.append((number, finger, packer.pair(symbol), symbol))
                    bit_i, bit_q = model.symbol_bits(symbol)
                    assert packer.pair(symbol) == bit_q << 1 | bit_i

        for valid, bit_q, bit_i, index in cycles:
            packer.store(index, valid, bit_q, bit_i)
            model.store(index, valid, bit_q, bit_i)
        stimulus += cycles
        readable += [word for word in words if word in packer.memory]

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "stimulus.hex"), "w") as handle:
        for valid, bit_q, bit_i, index in stimulus:
            handle.write("%07x\n" % (valid << 26 | bit_q << 25 | bit_i << 24 | index))
    with open(os.path.join(arguments.output, "requests.hex"), "w") as handle:
        for number, finger, pair, symbol in requests:
            handle.write("%x%x%x%05x\n" % (number, finger, pair, symbol))
    with open(os.path.join(arguments.output, "sizes.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n" % (len(stimulus), len(requests), PHASE_CYCLES))
    print("delay line golden: %d fingers, %d cycles, %d words stored, %d requests, matches the reference model"
          % (fingers, len(stimulus), len(packer.memory), len(requests)))


if __name__ == "__main__":
    main()
