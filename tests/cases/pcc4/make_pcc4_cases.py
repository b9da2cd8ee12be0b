#!/usr/bin/env python3
"""Four-finger case generator"""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCES = os.path.join(ROOT, "build", "pcc4", "src")
FINGERS = 4
CASES = ["workload", "drift", "restart"]
OWN_CASES = ["relock", "fetch", "loopshift", "clip"]

if not os.path.isfile(os.path.join(SOURCES, "model", "pcc_model.py")):
    sys.exit("make_pcc4_cases: no patched model in %s, run make pcc4-src first" % SOURCES)

# Load the patched model before the ECO's clip generator, whose own path
# entry names the released model. Both then share these modules.
sys.path.insert(0, os.path.join(SOURCES, "tb"))
sys.path.insert(0, os.path.join(SOURCES, "model"))

import make_cases
from make_cases import (ACQUIRE_A, ACQUIRE_B, FAR_CODE_WORD, FAR_DELAYS, OWN_CODE_WORD, Case, far_carrier,
                        first_commit, load_tables, own_paths, random_errors, start_commit, write_lines)
import make_fetch_case
from make_relock_case import relock_files
from pcc_model import COS, FAR_CODE, LOOP_A, LOOP_B, OWN_CODE, SIN, WARM_UP, Pcc, sat, tap_values
from scenario import Path, Scenario, recommended_tables
from schedule import Schedule, loop_a, loop_b

sys.path.append(os.path.join(ROOT, "tests", "cases", "eco1"))
import make_clip_case

# Relock: fingers 0 and 2 trade paths while 1 and 3 keep theirs. The
# released paths 0 and 4 lie two and a half symbols apart, so finger 2 takes
# path 4 and each moved finger needs new symbols.
RELOCK_PATHS = (0, 1, 4, 3)
SWAP = (0, 2)

# Stopped fetch: the delays of engine 1 of the eight-finger case. Fingers 1
# and 3 enter a new symbol four and three samples before a window start, and
# the finger before each reads a word more than 32 symbols away.
FETCH_DELAYS = ((110, 40), (65, 124), (112, 85), (67, 125))
STOPPED = (1, 3)

# Loop shift: the code loop alone at dll_p = dll_i = 0, the carrier and
# gain loops off, and an offset on I that no finger cancels.
LOOPSHIFT_OFFSET = 256
LOOPSHIFT_A = loop_a(mu=0, dll_p=0, dll_i=0)
LOOPSHIFT_B = loop_b(pll_p=0, pll_i=0, gain_on=False, pll_on=False, dll_on=True)


def relock():
    paths = [own_paths(8)[k] for k in RELOCK_PATHS]
    scenario = Scenario(OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=14)
    schedule = Schedule()
    sample = load_tables(schedule, FINGERS)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, 0)
    schedule.write(sample, LOOP_A, ACQUIRE_A)
    schedule.write(sample, LOOP_B, ACQUIRE_B)

    # start every finger on its own path
    errors = random_errors(FINGERS, 15)
    commit = start_commit(schedule, paths, 6 * FINGERS)
    start = commit - commit % 128 + 128
    for f, path in enumerate(paths):
        gain_error, phase_error, code_error, freq_error = errors[f]
        schedule.finger(sample, f, path.delay + code_error / 64, path.gain * (1 + gain_error),
                        path.freq + freq_error, (path.freq * start) / (1 << 32) + phase_error)
    schedule.commit(commit)

    # restart the swapped pair on each other's paths in one COMMIT
    first, second = SWAP
    assert abs(paths[first].delay - paths[second].delay) >= 64
    window = start + 128 * 20
    restart_at = window + 128 * 3
    for f, path in ((first, paths[second]), (second, paths[first])):
        schedule.finger(window + 8, f, path.delay, path.gain, path.freq, (path.freq * restart_at) / (1 << 32))
    commit = first_commit(schedule)
    assert commit - commit % 128 + 128 == restart_at
    schedule.commit(commit, 1 << first | 1 << second)

    settle = restart_at + 128 * 24
    samples = settle + 128 * 16
    return relock_files(FINGERS, scenario, schedule, samples, (settle, samples - 1))


def stopped_fetch():
    # The released generator takes its finger table and stopped fingers from
    # these two names, and tb/ is frozen, so setting them here is safe.
    make_fetch_case.FINGER_DELAYS = FETCH_DELAYS
    make_fetch_case.STOPPED = STOPPED
    return make_fetch_case.stopped_fetch(FINGERS)


class OffsetScenario(Scenario):
    """The scenario's samples with a fixed offset on I."""

    def __init__(self, offset, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.offset = offset

    def generate(self, samples):
        fe, mod, own_power = super().generate(samples)
        return [(sat(i + self.offset, 12), q) for i, q in fe], mod, own_power


def even_rows(words):
    """Each row's taps made even, rounded down, with a row sum of 2 modulo 4."""
    rows = []
    for word in words:
        taps = [tap - (tap & 1) for tap in tap_values(word)]
        if sum(taps) % 4 == 0:
            largest = max(range(8), key=lambda t: abs(taps[t]))
            taps[largest] -= 2 if taps[largest] > 0 else -2
        rows.append(sum((tap & 0xFF) << (8 * t) for t, tap in enumerate(taps)))
    return rows


def loopshift():
    # Load the late table as the early one too, so that both sums of every
    # window are equal and the code loop's error is 0 however its shifts
    # are set. Any difference between the early and late sums then reaches
    # the code phase whole.
    _, prompt, late = recommended_tables()
    late = even_rows(late)
    for row, word in enumerate(late):
        taps = tap_values(word)
        if any(tap % 2 for tap in taps) or sum(taps) % 4 != 2:
            raise AssertionError("loopshift: late row %d has taps %s" % (row, taps))
    schedule = Schedule()
    sample = schedule.tables(16, 0, (late, prompt, late))
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, LOOPSHIFT_A)
    schedule.write(sample, LOOP_B, LOOPSHIFT_B)
    schedule.far(sample, 0, FAR_DELAYS[0])

    # Start every finger on its path with a real gain and the NCO at 0, so
    # that the replica needs no carrier loop and h_Q stays 0.
    paths = [Path(path.delay, abs(path.gain)) for path in own_paths(FINGERS)]
    commit = start_commit(schedule, paths, 6 * FINGERS)
    start = commit - commit % 128 + 128
    for f, path in enumerate(paths):
        schedule.finger(sample, f, path.delay, path.gain, 0, 0)
    schedule.commit(commit)

    # Run twice as long as the start takes, so that the fingers run through
    # the last two thirds of the case.
    windows = -(-(2 * start + 512) // 128)
    samples = start + 128 * windows
    scenario = OffsetScenario(LOOPSHIFT_OFFSET, OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=17)
    fe, mod, own_power = scenario.generate(samples)
    schedule.check_windows()
    trace = []
    res, dsp, outcomes = Pcc(FINGERS).run(fe, mod, schedule.writes(), trace)
    for index, (line, okay) in enumerate(zip(schedule.lines, outcomes)):
        if line[3] != okay:
            raise AssertionError("loopshift: write %d (sample %d, address 0x%04x) gives %s"
                                 % (index, line[0], line[1], "OKAY" if okay else "ERROR"))

    # The code loop holds still: no error, no step, no rate
    if not trace:
        raise AssertionError("loopshift: no loop step")
    for n, f, _, theta, freq, rho, gain_i, gain_q, pending in trace:
        if pending[7] != 0 or pending[4] != 0 or pending[5] != 0 or rho != 0:
            raise AssertionError("loopshift: finger %d has code loop error %d at sample %d" % (f, pending[7], n))
        if theta != 0 or freq != 0 or gain_q != 0 or gain_i >> 12 == 0:
            raise AssertionError("loopshift: finger %d NCO or gain moved by sample %d" % (f, n))

    # Each de-rotated residual I is 8 or more away from 0, so that a change
    # of 2 in a late I value moves that window's late sum
    nearest = min(abs((i * COS[0] + q * SIN[0]) >> 9) for i, q in res[start + WARM_UP:])
    if nearest < 8:
        raise AssertionError("loopshift: a de-rotated residual I of %d" % nearest)

    # Measure the cancellation about the offset over the second half of the run
    first = samples - (samples - start) // 2
    own = sum(own_power[first:]) / (samples - first)
    left = sum((i - LOOPSHIFT_OFFSET) ** 2 + q * q for i, q in res[first:]) / (samples - first)
    depth = 10 * math.log10(own / left)
    print("loopshift: fingers start at sample %d, %d loop steps with error 0, "
          "de-rotated residual I at least %d, residual %.1f about the offset, own %.0f (%.1f dB)"
          % (start, len(trace), nearest, left, own, depth))
    if depth < 20:
        raise AssertionError("loopshift: the fingers cancel their paths by only %.1f dB" % depth)

    # Write no measuring window, since the offset stays in every residual
    case = Case("loopshift", FINGERS, scenario, schedule, samples, (1, 0), FINGERS)
    case.fe, case.mod, case.res, case.dsp, case.limit = fe, mod, res, dsp, 0
    return case


def clip():
    case, burst = make_clip_case.clip(FINGERS)
    case.run()

    # Reach both limits on I and on Q, inside the burst and nowhere else
    end = burst + make_clip_case.BURST_LENGTH
    for part, name in enumerate("IQ"):
        for limit in make_clip_case.LIMITS:
            where = [n for n, sample in enumerate(case.res) if sample[part] == limit]
            if not where:
                raise AssertionError("clip: no residual on %s at %d" % (name, limit))
            if where[0] < burst or where[-1] >= end:
                raise AssertionError("clip: residual on %s at %d outside samples %d to %d: %s"
                                     % (name, limit, burst, end - 1, where[:4]))
            print("clip: residual on %s at %+d at %d samples, first at sample %d"
                  % (name, limit, len(where), where[0]))
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the four-finger cases of level pcc4.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "pcc4"))
    parser.add_argument("cases", nargs="*", default=CASES + OWN_CASES)
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES + OWN_CASES)
    if unknown:
        parser.error("unknown case %s" % ", ".join(sorted(unknown)))
    for name in arguments.cases:
        folder = os.path.join(arguments.output, name)
        if name in CASES:
            case = make_cases.CASES[name](FINGERS)
            case.run()
            case.write(arguments.output)
        elif name == "clip":
            clip().write(arguments.output)
        elif name == "loopshift":
            loopshift().write(arguments.output)
        else:
            files = relock() if name == "relock" else stopped_fetch()
            os.makedirs(folder, exist_ok=True)
            for file_name, lines in files.items():
                write_lines(folder, file_name, lines)
        print("%s: written to %s" % (name, folder))


if __name__ == "__main__":
    main()
