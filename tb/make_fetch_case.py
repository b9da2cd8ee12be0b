#!/usr/bin/env python3
"""Stopped-fetch case generator"""

import argparse
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "model"))

from make_cases import OWN_CODE_WORD, load_tables, own_paths, write_lines
from pcc_model import FAR_CODE, FINGER_BASE, LOOP_A, LOOP_B, OWN_CODE, Pcc
from scenario import TABLE_LEAD, Path, Scenario
from schedule import Schedule

# F_DELAY units in one symbol
SYMBOL = 2048

# Delay of each finger in symbols, and the position in the window at which
# its code phase enters a new symbol. Fingers 3 and 7 enter theirs four and
# three samples before a window start, so that each still waits for a symbol
# when it is stopped there. The finger before each of them reads a word more
# than 32 symbols away.
FINGER_DELAYS = ((64, 10), (66, 25), (110, 40), (65, 124), (68, 55), (70, 70), (112, 85), (67, 125))
STOPPED = (3, 7)

# windows in which they stay stopped, once in each round
ROUNDS = (3, 2, 2, 3)


def delay_value(symbols, position):
    """F_DELAY whose code phase enters a new symbol at the given position of each window."""
    return SYMBOL * symbols + 16 * position


def stopped_fetch(fingers):
    base = own_paths(fingers)
    delays = [delay_value(*pair) for pair in FINGER_DELAYS]
    paths = [Path(delays[f] / 64 - TABLE_LEAD, base[f].gain, base[f].freq) for f in range(fingers)]
    scenario = Scenario(OWN_CODE_WORD, paths, None, noise=3.0, seed=16)
    schedule = Schedule()
    sample = load_tables(schedule, fingers)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, 0)
    schedule.write(sample, LOOP_A, 0)
    schedule.write(sample, LOOP_B, 0)

    # start every finger once the stream holds the oldest symbol that they read
    start = 128 * (max(symbols for symbols, _ in FINGER_DELAYS) + 2)
    for f, path in enumerate(paths):
        schedule.finger(sample, f, path.delay, path.gain, path.freq, (path.freq * start) / (1 << 32))
    schedule.commit(start - 96)

    # Stop fingers 3 and 7 for some windows while the others run, then start
    # them again with the delay that puts each back on the symbol at which it
    # stopped.
    window = start + 128 * 8
    shift = 0
    for gap in ROUNDS:
        for f in STOPPED:
            schedule.write(window + 8, FINGER_BASE + 0x20 * f, 0)
        schedule.commit(window + 32)
        stopped_at = window + 128
        shift += gap
        restart_at = stopped_at + 128 * gap
        for f in STOPPED:
            path = paths[f]
            schedule.write(restart_at - 256 + 8, FINGER_BASE + 0x20 * f + 0x04, delays[f] + SYMBOL * shift)
            schedule.write(restart_at - 256 + 8, FINGER_BASE + 0x20 * f + 0x10, (path.freq * restart_at) % (1 << 32))
            schedule.write(restart_at - 256 + 8, FINGER_BASE + 0x20 * f, 1)
        schedule.commit(restart_at - 128 + 48)
        window = restart_at + 128 * 6

    samples = window + 128 * 4
    return case_files(fingers, scenario, schedule, samples)


def case_files(fingers, scenario, schedule, samples):
    # The restarted fingers no longer follow their paths, so the case has no
    # measuring window and no power limit.
    fe, mod, _ = scenario.generate(samples)
    schedule.check_windows()
    res, dsp, outcomes = Pcc(fingers).run(fe, mod, schedule.writes())
    for index, (line, okay) in enumerate(zip(schedule.lines, outcomes)):
        if line[3] != okay:
            raise AssertionError("stopped fetch: write %d (sample %d, address 0x%04x) gives %s"
                                 % (index, line[0], line[1], "OKAY" if okay else "ERROR"))
    print("stopped fetch: %d samples, %d writes, %d results" % (samples, len(outcomes), len(dsp)))
    config = ["%06x%02x%04x%08x" % (sample, 1 if okay else 2, address, data)
              for sample, address, data, okay in schedule.lines]
    info = [fingers, samples, len(config), len(dsp), 0, 1, 0, 0, fingers]
    return {
        "info.hex": ["%08x" % value for value in info],
        "config.hex": config,
        "fe.hex": ["%03x%03x" % (q & 0xFFF, i & 0xFFF) for i, q in fe],
        "mod.hex": ["%x" % (valid << 2 | bit_q << 1 | bit_i) for valid, bit_q, bit_i in mod],
        "res.hex": ["%03x%03x" % (q & 0xFFF, i & 0xFFF) for i, q in res],
        "dsp.hex": ["%x%x%04x%04x" % (m, tap, q & 0xFFFF, i & 0xFFFF) for m, tap, q, i in dsp],
    }


def main():
    parser = argparse.ArgumentParser(description="Write the stopped-fetch case of the testbench.")
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases", "fetch"))
    arguments = parser.parse_args()
    files = stopped_fetch(8)
    os.makedirs(arguments.output, exist_ok=True)
    for name, lines in files.items():
        write_lines(arguments.output, name, lines)
    print("stopped fetch: written to %s" % arguments.output)


if __name__ == "__main__":
    main()
