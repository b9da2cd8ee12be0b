#!/usr/bin/env python3
"""Test case generator"""

import argparse
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pcc_model import FAR_CODE, LOOP_A, LOOP_B, OWN_CODE, TABLE_BASE, FINGER_BASE, Pcc
from scenario import FarCarrier, Path, Scenario, delay_register, recommended_tables
from schedule import ACCESS_SAMPLES, Schedule, loop_a, loop_b

OWN_CODE_WORD = 0x6B1C3E95
FAR_CODE_WORD = 0x2D74B9C1
HZ = (1 << 32) / 38.75e6
COMMAND = "python3 model/make_cases.py"

# recommended loop shifts for finger gains of about 400 to 1,500
ACQUIRE_A = loop_a(mu=0, dll_p=13, dll_i=22)
ACQUIRE_B = loop_b(pll_p=1, pll_i=13)
TRACK_B = loop_b(pll_p=2, pll_i=14)

# own paths: delay (chips), gain (replica units), carrier offset (Hz)
OWN_PATHS = [
    (2060.37, 1400, 0.3, 300),
    (2068.81, 950, -1.9, 340),
    (2081.13, 750, 2.6, -100),
    (2095.58, 600, -0.8, 180),
    (2140.22, 520, 1.2, -360),
    (2230.66, 460, -2.4, 45),
    (2310.45, 430, 0.5, 540),
    (2420.93, 400, -1.1, -225),
    (2105.71, 560, 0.9, 120),
    (2171.34, 480, -0.4, -80),
    (2266.08, 440, 2.1, 260),
    (2380.52, 410, -2.9, -410),
]

FAR_DELAYS = [41, 42, 40, 39, 43, 100, 5, 77, 60, 20, 90, 110]


def own_paths(count, drift=None):
    paths = []
    for k in range(count):
        delay, magnitude, angle, offset = OWN_PATHS[k]
        rate = 0.0 if drift is None else drift.get(k, 0.0)
        paths.append(Path(delay, magnitude * cmath.exp(1j * angle), int(round(offset * HZ)), rate))
    return paths


def far_carrier():
    return FarCarrier(FAR_CODE_WORD, 11.0, 41.3, phase=0.4, freq=int(round(25 * HZ)))


def load_tables(schedule, fingers, sample=16, engines=None):
    words = recommended_tables()
    for engine in range(fingers // 4 if engines is None else engines):
        sample = schedule.tables(sample, engine, words)
    return sample


def first_commit(schedule, position=32):
    """Sample of the first COMMIT slot after every queued write has completed."""
    end = schedule.last_end()
    window = -(-(end - position) // 128)
    return 128 * window + position


def start_commit(schedule, paths, writes):
    """COMMIT slot that starts the fingers once the writes still to come and the delay line are ready."""
    commit = first_commit(schedule) + 128 * (1 + writes * ACCESS_SAMPLES // 128)
    earliest = max(delay_register(path.delay + 0.1) for path in paths) // 16 + 128
    commit += max(0, -(-(earliest - commit) // 128)) * 128
    return commit


def start_fingers(schedule, sample, paths, start, errors, fingers):
    for f, path in enumerate(paths):
        gain_error, phase_error, code_error, freq_error = errors[f]
        schedule.finger(sample, f, path.delay + code_error / 64, path.gain * (1 + gain_error),
                        path.freq + freq_error, (path.freq * start) / (1 << 32) + phase_error)


def random_errors(count, seed):
    generator = random.Random(seed)
    return [(generator.uniform(-0.1, 0.1), generator.uniform(-0.02, 0.02),
             generator.uniform(-3, 3), int(generator.uniform(-20, 20) * HZ)) for _ in range(count)]


class Case:
    def __init__(self, name, fingers, scenario, schedule, samples, measure, enabled):
        self.name = name
        self.fingers = fingers
        self.scenario = scenario
        self.schedule = schedule
        self.samples = samples
        self.measure = measure
        self.enabled = enabled

    def run(self):
        began = time.time()
        fe, mod, own_power = self.scenario.generate(self.samples)
        model = Pcc(self.fingers)
        self.schedule.check_windows()
        res, dsp, outcomes = model.run(fe, mod, self.schedule.writes())
        for index, (line, okay) in enumerate(zip(self.schedule.lines, outcomes)):
            if line[3] != okay:
                raise AssertionError("%s: write %d (sample %d, address 0x%04x) gives %s"
                                     % (self.name, index, line[0], line[1], "OKAY" if okay else "ERROR"))
        first, last = self.measure
        span = last - first + 1
        self.own_power = sum(own_power[first:last + 1]) / span
        self.residual_power = sum(i * i + q * q for i, q in res[first:last + 1]) / span
        self.input_power = sum(i * i + q * q for i, q in fe[first:last + 1]) / span
        self.limit = int(self.own_power / 100)
        self.fe, self.mod, self.res, self.dsp = fe, mod, res, dsp
        self.seconds = time.time() - began
        depth = 10 * math.log10(self.own_power / max(self.residual_power, 1e-9))
        print("%s: %d samples, %d writes, %d results, own %.0f, residual %.1f (%.1f dB), limit %d, %.1f s"
              % (self.name, self.samples, len(outcomes), len(dsp), self.own_power,
                 self.residual_power, depth, self.limit, self.seconds))
        if self.residual_power > 0.6 * self.limit:
            raise AssertionError("%s: residual power %.1f is not well below the limit %d"
                                 % (self.name, self.residual_power, self.limit))

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        first, last = self.measure
        config = ["%06x%02x%04x%08x" % (sample, 1 if okay else 2, address, data)
                  for sample, address, data, okay in self.schedule.lines]
        info = [self.fingers, self.samples, len(config), len(self.dsp), 0, first, last,
                self.limit, self.enabled]
        write_lines(folder, "info.hex", ["%08x" % value for value in info])
        write_lines(folder, "config.hex", config)
        write_lines(folder, "fe.hex", ["%03x%03x" % (q & 0xFFF, i & 0xFFF) for i, q in self.fe])
        write_lines(folder, "mod.hex", ["%x" % (valid << 2 | bit_q << 1 | bit_i)
                                        for valid, bit_q, bit_i in self.mod])
        write_lines(folder, "res.hex", ["%03x%03x" % (q & 0xFFF, i & 0xFFF) for i, q in self.res])
        write_lines(folder, "dsp.hex", ["%x%x%04x%04x" % (m, tap, q & 0xFFFF, i & 0xFFFF)
                                        for m, tap, q, i in self.dsp])


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def workload(fingers, loop=ACQUIRE_A, weakest=None):
    """Every own finger cancelling, far fingers despreading, tracking settings committed mid-run."""
    paths = own_paths(fingers)
    if weakest is not None:
        paths[-1].gain *= weakest / abs(paths[-1].gain)
    scenario = Scenario(OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=11)
    schedule = Schedule()
    sample = load_tables(schedule, fingers)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, loop)
    schedule.write(sample, LOOP_B, ACQUIRE_B)
    for m in range(fingers):
        schedule.far(sample, m, FAR_DELAYS[m])
    commit = start_commit(schedule, paths, 6 * fingers)
    start = commit - commit % 128 + 128
    start_fingers(schedule, sample, paths, start, random_errors(fingers, 5), fingers)
    assert first_commit(schedule) <= commit
    schedule.commit(commit)

    # switch to tracking and move one far finger
    track = start + 128 * 60 + 40
    schedule.write(track, LOOP_B, TRACK_B)
    schedule.far(track, fingers - 1, 64)
    schedule.commit(track + 8, 1 << (16 + fingers - 1))

    settle = start + 128 * 80
    samples = settle + 128 * 32
    return Case("workload", fingers, scenario, schedule, samples, (settle, samples - 1), fingers)


def drift(fingers, loop=ACQUIRE_A, loop_on=ACQUIRE_B):
    """Four fingers of engine 0, two of them with drifting path delays."""
    windows = 150
    paths = own_paths(4)
    schedule = Schedule()
    sample = load_tables(schedule, fingers, engines=1)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, loop)
    schedule.write(sample, LOOP_B, loop_on)
    schedule.far(sample, 0, FAR_DELAYS[0])
    commit = start_commit(schedule, paths, 24)
    start = commit - commit % 128 + 128

    # drift 1/32 chip and -1/8 chip over the run
    for k, total in ((0, 1 / 32), (1, -1 / 8)):
        paths[k].drift = total / (128 * windows)
        paths[k].delay -= paths[k].drift * start
    start_fingers(schedule, sample, paths, start, random_errors(4, 7), fingers)
    assert first_commit(schedule) <= commit
    schedule.commit(commit)
    scenario = Scenario(OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=12)
    samples = start + 128 * windows
    return Case("drift", fingers, scenario, schedule, samples, (samples - 128 * 24, samples - 1), 4)


def restart(fingers):
    """Fingers disabled, restarted and re-enabled, table writes refused and accepted."""
    paths = own_paths(fingers)
    words = recommended_tables()
    schedule = Schedule()
    sample = load_tables(schedule, fingers)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, ACQUIRE_A)
    schedule.write(sample, LOOP_B, ACQUIRE_B)
    for m in range(fingers):
        schedule.far(sample, m, FAR_DELAYS[m])
    commit = start_commit(schedule, paths, 6 * fingers)
    start = commit - commit % 128 + 128
    start_fingers(schedule, sample, paths, start, random_errors(fingers, 8), fingers)
    schedule.commit(commit)
    last = fingers - 1
    engine = last // 4
    moved = list(range(4 * engine, fingers))

    # refused writes
    window = start + 128 * 6
    schedule.write(window + 20, 0x0000, 0x12345678, okay=False)
    schedule.write(window + 20, FINGER_BASE + 0x04, 131071, okay=False)
    schedule.write(window + 20, FINGER_BASE + 0x18, 0, okay=False)
    schedule.write(window + 20, 0x0004, 0, okay=False)
    schedule.write(window + 20, 0x000C, 1)

    # disable the last engine, a table write right after the COMMIT is refused
    window = start + 128 * 10
    for f in moved:
        schedule.write(window + 16, FINGER_BASE + 0x20 * f, 0)
    schedule.commit(window + 40)
    new_errors = random_errors(fingers, 9)
    row = -delay_register(paths[moved[0]].delay + new_errors[moved[0]][2] / 64) % 16
    prompt = TABLE_BASE + 0x200 * (3 * engine + 1)
    schedule.write(window + 40, prompt + 8 * row, words[1][row] ^ 0x7F7F7F7F, okay=False, timed=True)

    # back-to-back writes after the COMMIT, copied only by the next one
    gain_error, phase_error, code_error, freq_error = new_errors[2]
    schedule.finger(window + 40, 2, paths[2].delay + 2 / 64, paths[2].gain * 1.05,
                    paths[2].freq + freq_error,
                    (paths[2].freq * (start + 128 * 13)) / (1 << 32) + 0.01)
    schedule.far(window + 40, 1, FAR_DELAYS[1] + 3)

    # accepted table write once the copy is clear, one tap changed by one
    window += 256
    changed = words[1][row + 16] + 1
    schedule.write(window + 24, prompt + 8 * (row + 16), changed & 0xFFFFFFFF, timed=True)
    schedule.write(window + 24, prompt + 8 * (row + 16) + 4, changed >> 32, timed=True)

    # restart finger 2 and far finger 1 with the settings written above
    window += 128
    schedule.commit(window + 32, 1 << 2 | 1 << 17)

    # restart bit on a finger that the same COMMIT disables
    window = start + 128 * 16
    schedule.write(window + 16, FINGER_BASE + 0x20 * 3, 0)
    schedule.commit(window + 32, 1 << 3)

    # re-enable the last engine and finger 3 with new start values
    window = start + 128 * 24
    restart_at = window + 128
    for f in moved + [3]:
        gain_error, phase_error, code_error, freq_error = new_errors[f]
        path = paths[f]
        schedule.finger(window - 376, f, path.delay + code_error / 64, path.gain * (1 + gain_error),
                        path.freq + freq_error, (path.freq * restart_at) / (1 << 32) + phase_error)
    schedule.commit(window + 48)

    # restart two running fingers in different engines
    window = start + 128 * 34
    again = window + 128
    for f in (0, last):
        path = paths[f]
        schedule.write(window + 16, FINGER_BASE + 0x20 * f + 0x10,
                       int((path.freq * again) / (1 << 32) * (1 << 32)) % (1 << 32))
    schedule.commit(window + 48, 1 << 0 | 1 << last)

    settle = start + 128 * 90
    samples = settle + 128 * 24
    scenario = Scenario(OWN_CODE_WORD, paths, far_carrier(), noise=3.0, seed=13)
    return Case("restart", fingers, scenario, schedule, samples, (settle, samples - 1), fingers)


CASES = {"workload": workload, "drift": drift, "restart": restart}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--fingers", type=int, default=8, choices=(4, 8, 12))
    parser.add_argument("--output", default=os.path.join("tests", "cases"))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        case = CASES[name](arguments.fingers)
        case.run()
        case.write(arguments.output)
        print("%s: written to %s" % (name, os.path.join(arguments.output, name)))


if __name__ == "__main__":
    main()
