#!/usr/bin/env python3
"""Loop study of the recommended tables"""

import argparse
import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import FAR_CODE_WORD, HZ, OWN_CODE_WORD, far_carrier, load_tables
from pcc_model import FAR_CODE, LOOP_A, LOOP_B, OWN_CODE, Pcc
from scenario import Path, Scenario
from schedule import Schedule, loop_a, loop_b

DELAY = 2060.37
START = 128 * 80


def loop_radius(proportional, integral):
    """Largest root of the window-rate code loop with the increments applied half a window late."""
    p, i = proportional, integral
    matrix = [[1, 1, -p - i], [0, 1, -i], [1, 0, -p / 2 - i / 8]]
    trace = matrix[0][0] + matrix[1][1] + matrix[2][2]
    minors = sum(matrix[a][a] * matrix[b][b] - matrix[a][b] * matrix[b][a]
                 for a, b in ((0, 1), (0, 2), (1, 2)))
    determinant = (matrix[0][0] * (matrix[1][1] * matrix[2][2] - matrix[1][2] * matrix[2][1])
                   - matrix[0][1] * (matrix[1][0] * matrix[2][2] - matrix[1][2] * matrix[2][0])
                   + matrix[0][2] * (matrix[1][0] * matrix[2][1] - matrix[1][1] * matrix[2][0]))
    coefficients = (-trace, minors, -determinant)
    roots = [complex(0.4, 0.9) ** k for k in range(3)]
    for _ in range(500):
        updated = []
        for k, root in enumerate(roots):
            value = ((root + coefficients[0]) * root + coefficients[1]) * root + coefficients[2]
            divisor = 1
            for m, other in enumerate(roots):
                if m != k:
                    divisor *= root - other
            updated.append(root - value / divisor)
        roots = updated
    return max(abs(root) for root in roots)


def analytic_grid(slope, dll_p_values, dll_i_values):
    print("linear code loop at |h| = 1024: largest root (above 1 diverges)")
    print("dll_i\\dll_p " + " ".join("%5d" % p for p in dll_p_values))
    for dll_i in dll_i_values:
        cells = []
        for dll_p in dll_p_values:
            proportional = 0 if dll_p == 31 else slope / 4096 / (1 << dll_p)
            integral = 0 if dll_i == 31 else slope / 32 / (1 << dll_i)
            cells.append("%5.3f" % loop_radius(proportional, integral))
        print("%11d " % dll_i + " ".join(cells))


def run_finger(dll_p, dll_i, pll_p=1, pll_i=13, mu=0, magnitude=1024, code_error=6,
               freq_error=0, phase_error=0.0, windows=80, drift=0.0, dll_on=True, phases=None,
               gain_scale=1.0, gains=None):
    """Run one finger with a code offset, return its code error per window and the residual depth."""
    path = Path(DELAY, magnitude * cmath.exp(0.7j), int(round(300 * HZ)), drift)
    scenario = Scenario(OWN_CODE_WORD, [path], far_carrier(), noise=3.0, seed=21)
    schedule = Schedule()
    sample = load_tables(schedule, 4)
    schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
    schedule.write(sample, FAR_CODE, FAR_CODE_WORD)
    schedule.write(sample, LOOP_A, loop_a(mu, dll_p, dll_i))
    schedule.write(sample, LOOP_B, loop_b(pll_p, pll_i, dll_on=dll_on))
    schedule.finger(sample, 0, DELAY + code_error / 64, path.gain * gain_scale, path.freq + freq_error,
                    (path.freq * START) / (1 << 32) + phase_error)
    schedule.commit(START - 96)
    samples = START + 128 * windows
    fe, mod, own_power = scenario.generate(samples)
    trace = []
    res, _, _ = Pcc(4).run(fe, mod, schedule.writes(), trace)
    errors = []
    for n, _, code, *_ in trace:
        true = 16 * (n - 1) - 64 * (path.delay_at(n - 1) + 3)
        error = (code / 4096 - true + (1 << 27)) % (1 << 28) - (1 << 27)
        errors.append(error)
    if gains is not None:
        for n, _, _, theta, _, _, gain_i, gain_q, _ in trace:
            replica = complex(gain_i, gain_q) / 4096 * cmath.exp(2j * math.pi * (theta >> 24) / 256)
            gains.append(abs(replica - path.rotation(n - 1)) / magnitude)
    if phases is not None:
        for n, _, _, theta, _, _, gain_i, gain_q, _ in trace:
            replica = cmath.phase(complex(gain_i, gain_q)) + 2 * math.pi * (theta >> 24) / 256
            true = cmath.phase(path.rotation(n - 1))
            phases.append(math.degrees((replica - true + math.pi) % (2 * math.pi) - math.pi))
    last = range(samples - 128 * 16, samples)
    residual = sum(res[n][0] ** 2 + res[n][1] ** 2 for n in last) / len(last)
    own = sum(own_power[n] for n in last) / len(last)
    return errors, 10 * math.log10(own / residual)


def classify(errors):
    """Settled, slow or diverged from the code error of every window in 1/64 chip."""
    tail = [abs(e) for e in errors[-16:]]
    if max(abs(e) for e in errors) > 32 or max(tail) > 8:
        return "diverged", None
    if max(tail) > 1.5:
        return "slow", None
    settle = len(errors)
    while settle > 0 and abs(errors[settle - 1]) <= 1.5:
        settle -= 1
    return "settled", settle + 1


def discriminator():
    """Mean e_dll per 1/64 chip that the finger lags the path, with every loop off."""
    slopes = []
    for offset in (-8, -4, 4, 8):
        path = Path(DELAY, 1024 * cmath.exp(0.7j), int(round(300 * HZ)))
        scenario = Scenario(OWN_CODE_WORD, [path], None, noise=0.0, seed=21)
        schedule = Schedule()
        sample = load_tables(schedule, 4)
        schedule.write(sample, OWN_CODE, OWN_CODE_WORD)
        schedule.write(sample, LOOP_B, 0)
        schedule.finger(sample, 0, DELAY + offset / 64, path.gain, path.freq,
                        (path.freq * START) / (1 << 32))
        schedule.commit(START - 96)
        samples = START + 128 * 20
        fe, mod, _ = scenario.generate(samples)
        trace = []
        Pcc(4).run(fe, mod, schedule.writes(), trace)
        values = [row[8][7] for row in trace[1:]]
        slopes.append(sum(values) / len(values) / offset)
    return sum(slopes) / len(slopes)


def grid(magnitude, dll_p_values, dll_i_values):
    print("code loop at |h| = %d, start error 6/64 chip (S settled after n windows, s slow, X diverged)"
          % magnitude)
    print("dll_i\\dll_p " + " ".join("%4d" % p for p in dll_p_values))
    for dll_i in dll_i_values:
        cells = []
        for dll_p in dll_p_values:
            state, settle = classify(run_finger(dll_p, dll_i, magnitude=magnitude)[0])
            cells.append("S%3d" % settle if state == "settled" else {"slow": "   s", "diverged": "   X"}[state])
        print("%11d " % dll_i + " ".join(cells), flush=True)


def carrier_grid(pll_p_values, pll_i_values):
    print("carrier loop at |h| = 1024, start errors 100 Hz and 0.05 turn (S settled within 3 degrees"
          " after n windows, s slow, X diverged)")
    print("pll_i\\pll_p " + " ".join("%4d" % p for p in pll_p_values))
    for pll_i in pll_i_values:
        cells = []
        for pll_p in pll_p_values:
            phases = []
            run_finger(13, 24, pll_p, pll_i, code_error=0, freq_error=int(round(100 * HZ)),
                       phase_error=0.05, windows=100, phases=phases)
            tail = [abs(a) for a in phases[-16:]]
            if max(tail) > 30:
                cells.append("   X")
            elif max(tail) > 3:
                cells.append("   s")
            else:
                settle = len(phases)
                while settle > 0 and abs(phases[settle - 1]) <= 3:
                    settle -= 1
                cells.append("S%3d" % (settle + 1))
        print("%11d " % pll_i + " ".join(cells), flush=True)


def lag_table(magnitudes, settings):
    """Mean code error over the last 20 of 150 windows, from a start error of zero."""
    print("mean code error (1/64 chip) over windows 130 to 150, no start error")
    print("|h|          " + " ".join("  %2d/%2d" % pair for pair in settings))
    for magnitude in magnitudes:
        cells = []
        for dll_p, dll_i in settings:
            errors = run_finger(dll_p, dll_i, magnitude=magnitude, code_error=0, windows=150)[0]
            cells.append("%7.2f" % (sum(errors[-20:]) / 20))
        print("%4d         " % magnitude + " ".join(cells), flush=True)


def drift_variants():
    """Residual of the drift case with the recommended code loop, without dll_p and without the DLL."""
    from make_cases import ACQUIRE_B, drift
    print("drift case: residual power over its measuring window, code error of the drifting fingers")
    variants = (("recommended", loop_a(0, 13, 22), ACQUIRE_B),
                ("dll_p 31", loop_a(0, 31, 22), ACQUIRE_B),
                ("DLL off", loop_a(0, 13, 22), loop_b(1, 13, dll_on=False)))
    for label, first, second in variants:
        case = drift(8, first, second)
        fe, mod, own_power = case.scenario.generate(case.samples)
        trace = []
        res, _, _ = Pcc(8).run(fe, mod, case.schedule.writes(), trace)
        begin, end = case.measure
        residual = sum(i * i + q * q for i, q in res[begin:end + 1]) / (end - begin + 1)
        own = sum(own_power[begin:end + 1]) / (end - begin + 1)
        finals = []
        for f in (0, 1):
            n, _, code = [row for row in trace if row[1] == f][-1][:3]
            path = case.scenario.paths[f]
            true = 16 * (n - 1) - 64 * (path.delay_at(n - 1) + 3)
            finals.append((code / 4096 - true + (1 << 27)) % (1 << 28) - (1 << 27))
        print("  %-12s residual %8.1f, limit %d, %s, code errors %.1f and %.1f"
              % (label, residual, int(own / 100), "pass" if residual <= int(own / 100) else "FAIL",
                 finals[0], finals[1]), flush=True)


def code_errors(case, trace, finger):
    path = case.scenario.paths[finger]
    errors = []
    for n, f, code, *_ in trace:
        if f == finger:
            true = 16 * (n - 1) - 64 * (path.delay_at(n - 1) + 3)
            errors.append((code / 4096 - true + (1 << 27)) % (1 << 28) - (1 << 27))
    return errors


def weak_finger(settings):
    """Code error of the weakest workload finger at |h| = 260 and 400."""
    from make_cases import workload
    print("workload with its weakest finger at |h| = 260 or 400: its code error (1/64 chip) at the end,"
          " and the largest error of the strongest finger")
    for dll_p, dll_i in settings:
        cells = []
        for weakest in (260, 400):
            case = workload(8, loop_a(0, dll_p, dll_i), weakest)
            fe, mod, _ = case.scenario.generate(case.samples)
            trace = []
            Pcc(8).run(fe, mod, case.schedule.writes(), trace)
            cells.append("%7.2f" % code_errors(case, trace, 7)[-1])
        strongest = max(abs(e) for e in code_errors(case, trace, 0))
        print("  dll_p %2d dll_i %2d  %s  strongest %.1f" % (dll_p, dll_i, " ".join(cells), strongest),
              flush=True)


def gain_loop():
    """Fraction of the gain error that the gain loop removes per window, from a 10% start error."""
    gains = []
    run_finger(13, 22, code_error=0, gain_scale=1.1, windows=60, gains=gains)
    first, last = 2, 42
    ratio = (gains[last] / gains[first]) ** (1 / (last - first))
    print("gain loop at mu 0: error %.3f after 2 windows, %.3f after 42, %.1f%% removed per window"
          % (gains[first], gains[last], 100 * (1 - ratio)))


def trajectory(label, errors, step=4):
    print("%-26s" % label + " ".join("%6.1f" % errors[k] for k in range(0, len(errors), step)))


def main():
    parser = argparse.ArgumentParser(description="Run the loop study of the reference model.")
    parser.add_argument("--quick", action="store_true", help="only the trajectories")
    parser.add_argument("--carrier", action="store_true", help="only the carrier loop grid")
    arguments = parser.parse_args()

    slope = discriminator()
    print("DLL discriminator at |h| = 1024: e_dll = %.3g per 1/64 chip of lag" % slope)
    for dll_p in (11, 12, 13, 14):
        print("  dll_p %2d: proportional correction %.2f of the error per window"
              % (dll_p, slope / 4096 / (1 << dll_p)))

    analytic_grid(slope, [31] + list(range(8, 19)), [14, 16, 18, 19, 20, 21, 22, 24, 26, 31])
    print("code error in 1/64 chip every fourth window after the start")
    for dll_p, dll_i in ((31, 18), (31, 20), (31, 22), (13, 22), (13, 24)):
        errors, depth = run_finger(dll_p, dll_i)
        trajectory("dll_p %2d dll_i %2d (%5.1f dB)" % (dll_p, dll_i, depth), errors)
    if arguments.quick:
        return

    gain_loop()
    drift_variants()
    if arguments.carrier:
        carrier_grid(list(range(0, 6)), [8, 10, 11, 12, 13, 14, 16, 18, 31])
        return
    weak_finger(((13, 20), (13, 22), (13, 24)))
    lag_table((300, 400, 600, 1024, 1500, 2047), ((13, 20), (13, 22), (13, 24), (12, 21)))
    grid(1024, list(range(8, 19)), [14, 16, 18, 19, 20, 21, 22, 24, 26, 31])
    grid(2047, list(range(10, 19)), [18, 20, 22, 24, 31])
    grid(300, list(range(6, 15)), [14, 16, 18, 20, 22, 24, 31])
    carrier_grid(list(range(0, 6)), [8, 10, 11, 12, 13, 14, 16, 18, 31])


if __name__ == "__main__":
    main()
