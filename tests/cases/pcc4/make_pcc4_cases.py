#!/usr/bin/env python3
"""Four-finger case generator"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCES = os.path.join(ROOT, "build", "pcc4", "src")
FINGERS = 4
CASES = ["workload", "drift", "restart"]
OWN_CASES = ["relock", "fetch", "clip"]

if not os.path.isfile(os.path.join(SOURCES, "model", "pcc_model.py")):
    sys.exit("make_pcc4_cases: no patched model in %s, run make pcc4-src first" % SOURCES)

# Load the patched model before the ECO's clip generator, whose own path
# entry names the released model. Both then share these modules.
sys.path.insert(0, os.path.join(SOURCES, "tb"))
sys.path.insert(0, os.path.join(SOURCES, "model"))

import make_cases
from make_cases import (ACQUIRE_A, ACQUIRE_B, OWN_CODE_WORD, far_carrier, first_commit, load_tables,
                        own_paths, random_errors, start_commit, write_lines)
import make_fetch_case
from make_relock_case import relock_files
from pcc_model import FAR_CODE, LOOP_A, LOOP_B, OWN_CODE
from scenario import Scenario
from schedule import Schedule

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
        else:
            files = relock() if name == "relock" else stopped_fetch()
            os.makedirs(folder, exist_ok=True)
            for file_name, lines in files.items():
                write_lines(folder, file_name, lines)
        print("%s: written to %s" % (name, folder))


if __name__ == "__main__":
    main()
