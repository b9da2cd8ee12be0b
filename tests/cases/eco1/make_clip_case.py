#!/usr/bin/env python3
"""Clip case of ECO 1: residuals at both code limits on I and on Q in a run

Writes tests/cases/clip from the reference model, which gives the
residual of every sample. Four fingers of engine 0 cancel their own paths,
a burst of front-end samples at the input codes' limits drives the residual
to +2047 and -2048 on I and on Q, and the loops then settle again before
the measuring window. The case sits beside the other eight-finger cases,
since the sign-off bench's case run reads one case folder. The case run
compares every residual with res.hex and, on release 1.2, expects
STATUS.CLIP to read 1 at the end of the case, since some residual lies at a
code limit. The residual does not depend on the release, so the released
model writes the case.

Run from the repository root:

   python3 tests/cases/eco1/make_clip_case.py
"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from make_cases import (ACQUIRE_A, ACQUIRE_B, FAR_CODE_WORD, FAR_DELAYS, OWN_CODE_WORD, Case,
                        far_carrier, first_commit, load_tables, own_paths, random_errors,
                        start_commit, start_fingers)
from pcc_model import FAR_CODE, LOOP_A, LOOP_B, OWN_CODE
from scenario import Scenario
from schedule import Schedule

WINDOWS = 110
BURST_WINDOW = 40
BURST_OFFSET = 60
BURST_LENGTH = 32
LIMITS = (2047, -2048)


class BurstScenario(Scenario):
    """The scenario's samples with a burst at the input codes' limits."""

    def __init__(self, first, length, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.first = first
        self.length = length

    def generate(self, samples):
        fe, mod, own_power = super().generate(samples)
        for k in range(self.length):
            # I and Q step through the four pairs of limits, so that each
            # residual limit is met whatever the sign of the replica
            pair = k % 4
            fe[self.first + k] = (LIMITS[pair & 1], LIMITS[pair >> 1])
        return fe, mod, own_power


def clip(fingers):
    paths = own_paths(4)
    schedule = Schedule()
    sample = load_tables(schedule, fingers, engines=1)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, ACQUIRE_A)
    schedule.write(sample, LOOP_B, ACQUIRE_B)
    schedule.far(sample, 0, FAR_DELAYS[0])
    commit = start_commit(schedule, paths, 24)
    start = commit - commit % 128 + 128
    start_fingers(schedule, sample, paths, start, random_errors(4, 21), fingers)
    assert first_commit(schedule) <= commit
    schedule.commit(commit)
    burst = start + 128 * BURST_WINDOW + BURST_OFFSET
    scenario = BurstScenario(burst, BURST_LENGTH, OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=21)
    samples = start + 128 * WINDOWS
    case = Case("clip", fingers, scenario, schedule, samples, (samples - 128 * 24, samples - 1), 4)
    return case, burst


def main():
    output = os.path.join(ROOT, "tests", "cases")
    case, burst = clip(8)
    case.run()

    # The burst must put a residual at each limit on I and on Q, and only the
    # burst may reach a limit
    seen = {(part, limit): [] for part in (0, 1) for limit in LIMITS}
    for n, sample in enumerate(case.res):
        for part in (0, 1):
            if sample[part] in LIMITS:
                seen[(part, sample[part])].append(n)
    for (part, limit), where in sorted(seen.items()):
        name = "IQ"[part]
        if not where:
            raise AssertionError("clip: no residual on %s at %d" % (name, limit))
        outside = [n for n in where if not burst <= n < burst + BURST_LENGTH]
        if outside:
            raise AssertionError("clip: residual on %s at %d outside the burst, samples %s"
                                 % (name, limit, outside[:4]))
        print("clip: residual on %s at %+d at %d samples, first at sample %d"
              % (name, limit, len(where), where[0]))
    case.write(output)
    print("clip: written to %s" % os.path.join(output, "clip"))


if __name__ == "__main__":
    main()
