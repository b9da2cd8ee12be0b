#!/usr/bin/env python3
"""Vectors for the subtractor testbench"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import pcc_model  # noqa: E402


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def residual(x, replica):
    return sat(x - replica, 12)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--samples", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # mix small replicas with ones that drive the residual into both limits
    lines = []
    for n in range(arguments.samples):
        row = []
        parts = []
        for _ in range(2):
            x = rng.randint(-2048, 2047)
            kind = rng.randrange(4)
            if kind == 0:
                replica = rng.randint(-131072, 131071)
            elif kind == 1:
                replica = rng.choice((-131072, 131071, -4096, 4095, x - 2047, x + 2048, x - 2048, x + 2047))
            else:
                replica = rng.randint(-3000, 3000)
            replica = max(-131072, min(131071, replica))
            expected = residual(x, replica)
            assert expected == pcc_model.sat(x - replica, 12)
            parts.append((x, replica, expected))
        (x_i, s_i, r_i), (x_q, s_q, r_q) = parts
        row = "%03x%03x%05x%05x%03x%03x" % (x_i & 0xFFF, x_q & 0xFFF, s_i & 0x3FFFF, s_q & 0x3FFFF,
                                           r_i & 0xFFF, r_q & 0xFFF)
        lines.append(row)

    os.makedirs(arguments.output, exist_ok=True)
    path = os.path.join(arguments.output, "subtractor.hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("subtractor golden: %d samples written to %s" % (len(lines), path))


if __name__ == "__main__":
    main()
