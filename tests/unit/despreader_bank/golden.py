#!/usr/bin/env python3
"""Vectors for the despreader bank testbench"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import pcc_model  # noqa: E402

WINDOW = 128
COPY_POSITION = WINDOW - 4


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


class Far:
    def __init__(self):
        self.enabled = False
        self.delay = 0
        self.waiting = False
        self.active = False
        self.acc = [0] * 6


def despread(fingers, residuals, commits):
    """Results (finger, tap, i, q, end sample) of the far fingers.

    commits holds (sample, edge, code, enables, delays, restart mask) in
    time order. The active settings change at core edge 'edge' after the
    residual register takes that sample. The engines' copy instant ends on
    the edge that takes residual 128 k - 4, and window k uses the settings
    and the restart requests as they stood before that edge. Window 0 uses
    the settings from before the first sample."""
    far = [Far() for _ in range(fingers)]
    active_code, active_enable, active_delay = 0, [0] * fingers, [0] * fingers
    restart = 0
    copy = (active_code, list(active_enable), list(active_delay), restart)
    code = 0
    results = []
    upcoming = list(commits)
    for n, (res_i, res_q) in enumerate(residuals):
        if n % WINDOW == COPY_POSITION:
            copy = (active_code, list(active_enable), list(active_delay), restart)
            restart = 0
        while upcoming and upcoming[0][0] <= n:
            _, _, active_code, active_enable, active_delay, mask = upcoming.pop(0)
            restart |= mask
        if n % WINDOW == 0:
            code, copy_enable, copy_delay, copy_restart = copy
            for m, finger in enumerate(far):
                enable = bool(copy_enable[m])
                delay = copy_delay[m]
                if not enable:
                    finger.waiting = finger.active = False
                elif not finger.enabled or copy_restart >> m & 1 or delay != finger.delay:
                    finger.waiting, finger.active = True, False
                finger.enabled, finger.delay = enable, delay
        for m, finger in enumerate(far):
            p = (n - finger.delay) % WINDOW
            if finger.waiting and p == 0:
                finger.waiting, finger.active = False, True
            if not finger.active:
                continue
            if p == 0:
                finger.acc = [0] * 6
            taps = ((p + 2) % WINDOW >> 2, p >> 2, (p - 2) % WINDOW >> 2)
            for tap, chip in enumerate(taps):
                sign = -1 if code >> chip & 1 else 1
                finger.acc[2 * tap] += sign * res_i
                finger.acc[2 * tap + 1] += sign * res_q
            if p == WINDOW - 1:
                for tap in range(3):
                    results.append((m, tap, sat(finger.acc[2 * tap] >> 3, 16),
                                    sat(finger.acc[2 * tap + 1] >> 3, 16), n))
    return results


def model_sample(sample):
    """Sample at which the reference model must see a commit.

    The model copies at the window start itself, so a commit that the
    copy instant of window k no longer takes moves to the start of window k."""
    if sample % WINDOW >= COPY_POSITION:
        return sample - sample % WINDOW + WINDOW
    return sample


def reference(fingers, residuals, commits):
    """The same results from the project's reference model, driven by register writes."""
    model = pcc_model.Pcc(fingers)
    writes = []
    for sample, _, code, enables, delays, mask in commits:
        sample = model_sample(sample)
        writes.append((sample, pcc_model.FAR_CODE, code))
        for m in range(fingers):
            writes.append((sample, pcc_model.FAR_BASE + 0x10 * m + 4, delays[m]))
            writes.append((sample, pcc_model.FAR_BASE + 0x10 * m, enables[m]))
        writes.append((sample, pcc_model.COMMIT, mask << 16))
    mod = [(0, 0, 0)] * len(residuals)
    _, dsp, outcomes = model.run(residuals, mod, writes)
    assert all(outcomes)
    return [(m, tap, i, q) for m, tap, q, i in dsp]


def scenario(fingers, rng):
    """Residuals and commits: assorted starts, a common window end, restarts,
    moves, a disable, a saturating stretch, commits on each side of the copy
    instant and restart requests repeated within one window."""
    windows = 44
    residuals = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(windows * WINDOW)]
    commits = []
    everyone = [1] * fingers

    def commit(window, position, code, enables, delays, mask=0, edge=2):
        commits.append((window * WINDOW + position, edge, code, list(enables), list(delays), mask))

    # assorted delays, the two fingers of one unit alike and apart
    delays = [rng.randrange(WINDOW) for _ in range(fingers)]
    delays[0], delays[1] = 0, 127
    delays[2] = delays[3]
    code = rng.getrandbits(32)
    commit(0, 20, code, everyone, delays)

    # every finger ends its window on the same sample
    same = [37] * fingers
    commit(4, 50, code, everyone, same)

    # restart half of the fingers in mid-window, new code for all
    code = rng.getrandbits(32)
    commit(7, 90, code, everyone, same, mask=sum(1 << m for m in range(0, fingers, 2)))

    # move one finger, disable another, then enable it again
    moved = list(same)
    moved[1] = 100
    enables = list(everyone)
    enables[fingers - 1] = 0
    commit(10, 30, code, enables, moved)
    delays = [rng.randrange(WINDOW) for _ in range(fingers)]
    commit(12, 64, code, everyone, delays)

    # saturate: every sample -2048, with a code of all ones then all zeros
    for n in range(15 * WINDOW, 19 * WINDOW):
        residuals[n] = (-2048, -2048)
    commit(14, 40, 0xFFFFFFFF, everyone, [0] * fingers)
    commit(16, 40, 0x00000000, everyone, [0] * fingers)
    commit(17, 20, 0xFFFFFFFF, everyone, [5] * fingers)

    # the largest positive residual against a mixed code
    for n in range(20 * WINDOW, 22 * WINDOW):
        residuals[n] = (2047, -2048)
    commit(19, 70, rng.getrandbits(32), everyone, [rng.randrange(WINDOW) for _ in range(fingers)])

    # all off, then on again with a restart of every finger
    commit(23, 40, code, [0] * fingers, delays)
    commit(25, 40, code, everyone, delays, mask=(1 << fingers) - 1)

    # Each side of the copy instant: new code and delays on the last core
    # edge that the copy still takes, then on the copy's own edge and after
    # it, up to the window start
    spread = [40 + rng.randrange(60) for _ in range(fingers)]
    commit(26, 30, code, everyone, spread)
    for window, position, edge in ((27, COPY_POSITION - 1, 3), (28, COPY_POSITION, 0), (29, COPY_POSITION, 1),
                                   (30, COPY_POSITION + 1, 2), (31, WINDOW - 1, 3)):
        code = rng.getrandbits(32)
        spread = [40 + rng.randrange(60) for _ in range(fingers)]
        commit(window, position, code, everyone, spread, edge=edge)

    # A far restart requested twice, or three times, before one copy acts
    # once, and a request in the copy's own cycle acts at the next window
    odd = sum(1 << m for m in range(1, fingers, 2))
    even = sum(1 << m for m in range(0, fingers, 2))
    commit(34, 10, code, everyone, spread, mask=odd)
    commit(34, 20, code, everyone, spread, mask=odd)
    commit(36, 12, code, everyone, spread, mask=even)
    commit(36, 16, code, everyone, spread, mask=even)
    commit(36, 19, code, everyone, spread, mask=even)
    commit(38, COPY_POSITION - 1, code, everyone, spread, mask=odd, edge=3)
    commit(39, COPY_POSITION, code, everyone, spread, mask=even, edge=0)
    commit(40, 50, code, everyone, spread, mask=odd)
    commit(40, COPY_POSITION, code, everyone, spread, mask=odd, edge=0)
    return residuals, commits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fingers", type=int, default=8, choices=(4, 8, 12))
    parser.add_argument("--seed", type=int, default=3)
    arguments = parser.parse_args()
    fingers = arguments.fingers
    rng = random.Random(arguments.seed + fingers)
    residuals, commits = scenario(fingers, rng)

    results = despread(fingers, residuals, commits)
    model = reference(fingers, residuals, commits)
    assert [r[:4] for r in results] == model, "golden and reference model disagree"
    clamped = sum(1 for r in results if 32767 in (r[2], r[3]) or -32768 in (r[2], r[3]))
    assert clamped > 0

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "residuals.hex"), "w") as handle:
        for res_i, res_q in residuals:
            handle.write("%03x%03x\n" % (res_i & 0xFFF, res_q & 0xFFF))
    with open(os.path.join(arguments.output, "commits.hex"), "w") as handle:
        for sample, edge, code, enables, delays, mask in commits:
            enable_bits = sum(e << m for m, e in enumerate(enables))
            delay_bits = sum(d << (7 * m) for m, d in enumerate(delays))
            handle.write("%x%06x%08x%03x%03x%021x\n" % (edge, sample, code, enable_bits, mask, delay_bits))
    with open(os.path.join(arguments.output, "results.hex"), "w") as handle:
        for m, tap, res_i, res_q, end in results:
            handle.write("%x%x%04x%04x%06x\n" % (m, tap, res_i & 0xFFFF, res_q & 0xFFFF, end))
    with open(os.path.join(arguments.output, "sizes.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n" % (len(residuals), len(commits), len(results)))
    print("despreader golden: %d fingers, %d samples, %d commits, %d results (%d clamped), "
          "matches the reference model" % (fingers, len(residuals), len(commits), len(results), clamped))


if __name__ == "__main__":
    main()
