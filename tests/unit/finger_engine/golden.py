#!/usr/bin/env python3
"""Finger engine unit test: stimulus and expected results."""

import argparse
import math
import os
import random

M = 98304 * 32 * 64
CODE_WRAP = M * 4096
SAMPLE_WRAP = 98304 * 128
COSINE = [round(511 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
SINE = [round(511 * math.sin(2 * math.pi * i / 256)) for i in range(256)]

OP_WRITE = 1
OP_WRITE_ERROR = 2
OP_READ = 3
OP_COMMIT = 4
OP_READ_ERROR = 5
OP_SETTINGS = 6
BEFORE_START = 0xFFFFFF


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_bits(symbol):
    # Same hash as the testbench's delay-line stand-in
    return ((symbol * 2246822519) & 0xFFFFFFFF) >> 13 & 3


def residual(n):
    value = (n * 2654435761 + 12345) & 0xFFFFFFFF
    return ((value >> 8) & 0x7FF) - 1024, ((value >> 19) & 0x7FF) - 1024


class Finger:
    def __init__(self):
        self.c = 0
        self.rho = 0
        self.theta = 0
        self.f = 0
        self.g = [0, 0]
        self.warm = 0
        self.acc = [0] * 6
        self.pending = None
        self.ended = False


class Engine:
    def __init__(self, tables, own_code, loop):
        self.tables = tables
        self.own_code_active = own_code
        self.loop_active = dict(loop)
        self.own_code = own_code
        self.loop = dict(loop)
        self.pending_regs = [dict(enable=0, delay=0, gain=0, freq=0, phase=0, rate=0) for _ in range(4)]
        self.active = [dict(r) for r in self.pending_regs]
        self.restart = [False] * 4
        self.copy = [False] * 4
        self.fingers = [Finger() for _ in range(4)]

    def write(self, finger, register, value):
        names = ["enable", "delay", "gain", "freq", "phase", "rate"]
        masks = [1, (1 << 28) - 1, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF]
        self.pending_regs[finger][names[register]] = value & masks[register]

    def commit(self, restart):
        self.active = [dict(r) for r in self.pending_regs]
        for f in range(4):
            if restart >> f & 1:
                self.restart[f] = True

    def settings(self, which, value):
        # Shared settings as the register file drives them, active from the write
        if which == 0:
            self.own_code_active = value
        elif which == 1:
            self.loop_active.update(mu=value & 31, dll_p=value >> 8 & 31, dll_i=value >> 16 & 31)
        else:
            self.loop_active.update(pll_p=value & 31, pll_i=value >> 8 & 31, gain_on=value >> 24 & 1,
                                    pll_on=value >> 25 & 1, dll_on=value >> 26 & 1)

    def window_start(self, n0):
        # The copy of the shared settings forms the increments of the window
        # that ends here and gives the code of the window that starts
        self.own_code = self.own_code_active
        self.loop = dict(self.loop_active)
        started = []
        for f in range(4):
            enable = bool(self.active[f]["enable"])
            start = enable and (not self.copy[f] or self.restart[f])
            self.restart[f] = False
            finger = self.fingers[f]
            if start:
                code = (16 * (n0 % SAMPLE_WRAP) - self.active[f]["delay"]) % M
                finger.c = code << 12
                finger.theta = self.active[f]["phase"]
                finger.f = self.active[f]["freq"]
                finger.rho = signed(self.active[f]["rate"], 16)
                gain = self.active[f]["gain"]
                finger.g = [signed(gain, 16) * 256, signed(gain >> 16, 16) * 256]
                finger.warm = 0
                finger.pending = None
            elif enable and self.copy[f] and finger.ended:
                finger.pending = self.loop_step(finger)
            finger.ended = False
            self.copy[f] = enable
            started.append(start)
        return started

    def shape(self, row, chips):
        total = 0
        for t in range(8):
            total += signed(row >> (8 * t), 8) * chips[t]
        return total

    def sample(self, n, started):
        total_i = 0
        total_q = 0
        position = n % 128
        res_i, res_q = residual(n)
        for f in range(4):
            if not self.copy[f]:
                continue
            x = self.fingers[f]
            if not started[f]:
                u = position == 64 and x.pending is not None
                dg, dtheta, dfreq, dcode, drate = x.pending if u else ([0, 0], 0, 0, 0, 0)
                x.c = (x.c + 16 * 4096 + x.rho + dcode) % CODE_WRAP
                x.theta = (x.theta + x.f + dtheta) & 0xFFFFFFFF
                x.rho = sat(x.rho + drate, 16)
                x.f = (x.f + dfreq) & 0xFFFFFFFF
                x.g = [sat(x.g[0] + dg[0], 24), sat(x.g[1] + dg[1], 24)]
                if u:
                    x.pending = None
                x.warm = min(x.warm + 1, 32)
            if position == 0:
                x.acc = [0] * 6
            if x.warm >= 32:
                code = x.c >> 12
                q = code >> 6
                r = code & 63
                s = q >> 5
                j = q & 31
                chips_i = []
                chips_q = []
                for t in range(8):
                    jt = j + t
                    bits = symbol_bits((s + (jt >> 5)) % 98304)
                    k = self.own_code >> (jt & 31) & 1
                    chips_i.append(1 if (bits & 1) ^ k == 0 else -1)
                    chips_q.append(1 if (bits >> 1 & 1) ^ k == 0 else -1)
                xs = []
                for table in self.tables:
                    xs.append((self.shape(table[r], chips_i), self.shape(table[r], chips_q)))
                i = x.theta >> 24
                cosine, sine = COSINE[i], SINE[i]
                p_i, p_q = xs[1]
                r_i = (p_i * cosine - p_q * sine) >> 9
                r_q = (p_i * sine + p_q * cosine) >> 9
                h_i = x.g[0] >> 12
                h_q = x.g[1] >> 12
                total_i += (r_i * h_i - r_q * h_q) >> 10
                total_q += (r_i * h_q + r_q * h_i) >> 10
                z_i = (res_i * cosine + res_q * sine) >> 9
                z_q = (res_q * cosine - res_i * sine) >> 9
                for k, (a_i, a_q) in enumerate(xs):
                    x.acc[2 * k] = signed(x.acc[2 * k] + ((z_i * a_i + z_q * a_q) >> 4), 30)
                    x.acc[2 * k + 1] = signed(x.acc[2 * k + 1] + ((z_q * a_i - z_i * a_q) >> 4), 30)
            if position == 127:
                x.ended = True
        return total_i, total_q

    def loop_step(self, x):
        lp = self.loop
        h_i = x.g[0] >> 12
        h_q = x.g[1] >> 12
        e_i, e_q, p_i, p_q, l_i, l_q = x.acc
        e_pll = p_q * h_i - p_i * h_q
        e_dll = (e_i - l_i) * h_i + (e_q - l_q) * h_q
        dg = [p_i >> lp["mu"], p_q >> lp["mu"]] if lp["gain_on"] else [0, 0]
        dtheta = (e_pll >> lp["pll_p"]) & 0xFFFFFFFF if lp["pll_on"] else 0
        dfreq = (e_pll >> lp["pll_i"]) & 0xFFFFFFFF if lp["pll_on"] else 0
        dcode = sat(e_dll >> lp["dll_p"], 16) if lp["dll_on"] else 0
        drate = sat(e_dll >> lp["dll_i"], 16) if lp["dll_on"] else 0
        return dg, dtheta, dfreq, dcode, drate


def finger_address(f, register):
    return 0x100 + 0x20 * f + 4 * register


def table_address(t, row, half):
    return 0x2000 + 0x200 * t + 8 * row + 4 * half


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", choices=("all", "base", "refused", "settings"), default="all",
                        help="extra cases beside the base schedule")
    args = parser.parse_args()
    refused = args.scenario in ("all", "refused")
    settings_change = args.scenario in ("all", "settings")
    # Even seeds start like the block after reset: the first counted cycle
    # ends sample -1 and the next sample is 1
    from_reset = args.seed % 2 == 0
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Choose the settings
    tables = [[rng.getrandbits(64) for _ in range(64)] for _ in range(3)]
    own_code = rng.getrandbits(32)
    # Strong loops, so that every increment shows in the replica within the run
    loop = dict(mu=rng.randint(2, 6), dll_p=rng.randint(2, 4) if args.seed % 2 else rng.randint(8, 12),
                dll_i=rng.randint(10, 14), pll_p=rng.randint(0, 3), pll_i=rng.randint(6, 10),
                gain_on=1, pll_on=1, dll_on=int(args.seed % 3 != 0))
    symbol0 = 98301 if args.seed % 2 else rng.randint(1000, 90000)
    engine_start = (symbol0 * 128 + 127) % SAMPLE_WRAP
    first_window = (symbol0 + 1) * 128
    base = engine_start - 3
    if from_reset:
        engine_start = SAMPLE_WRAP - 1
        first_window = 0
        base = -3
    windows = 14
    samples = windows * 128 + 3
    ops = []

    # Load and check the tables before the first strobe
    for t in range(3):
        for row in range(64):
            for half in range(2):
                ops.append((BEFORE_START, OP_WRITE, table_address(t, row, half), tables[t][row] >> (32 * half) & 0xFFFFFFFF))
    for _ in range(12):
        t, row, half = rng.randrange(3), rng.randrange(64), rng.randrange(2)
        ops.append((BEFORE_START, OP_READ, table_address(t, row, half), tables[t][row] >> (32 * half) & 0xFFFFFFFF))

    # Set up the fingers
    def finger_setup(time, f, wrap_soon=False):
        delay = rng.randint(131072, 201195520)
        if wrap_soon:
            # Start close below the end of the delay line where one exists
            n0 = first_window if time == BEFORE_START else (time // 128 + 1) * 128
            for _ in range(20):
                code = M - 16 * rng.randint(40, 300)
                candidate = (16 * (n0 % SAMPLE_WRAP) - code) % M
                if 131072 <= candidate <= 201195520:
                    delay = candidate
                    break
        gain = (rng.randint(-6000, 6000) & 0xFFFF) | (rng.randint(-6000, 6000) & 0xFFFF) << 16
        writes = [(1, delay), (2, gain), (3, rng.getrandbits(32) >> rng.randint(4, 14)),
                  (4, rng.getrandbits(32)), (5, rng.randint(-3000, 3000) & 0xFFFF)]
        for register, value in writes:
            ops.append((time, OP_WRITE, finger_address(f, register), value))

    for f in range(4):
        finger_setup(BEFORE_START, f, wrap_soon=(f == 2))
        ops.append((BEFORE_START, OP_WRITE, finger_address(f, 0), int(f != 3)))
    ops.append((BEFORE_START, OP_WRITE_ERROR, finger_address(0, 1), 131071))
    ops.append((BEFORE_START, OP_WRITE_ERROR, finger_address(0, 1), 201195521))
    ops.append((BEFORE_START, OP_WRITE_ERROR, finger_address(1, 6), 5))
    ops.append((BEFORE_START, OP_COMMIT, 0, 0))

    # Change the fingers while running
    def at(window, position):
        return first_window + 128 * window + position

    ops.append((at(2, 40), OP_WRITE, finger_address(3, 0), 1))
    ops.append((at(2, 44), OP_COMMIT, 0, 0))
    ops.append((at(3, 30), OP_WRITE_ERROR, table_address(1, 5, 0), 0x12345678))
    ops.append((at(3, 34), OP_READ_ERROR, table_address(2, 9, 1), 0))
    finger_setup(at(4, 20), 1)
    ops.append((at(4, 60), OP_COMMIT, 0, 0b0010))
    ops.append((at(6, 25), OP_WRITE, finger_address(0, 0), 0))
    ops.append((at(6, 30), OP_COMMIT, 0, 0))
    finger_setup(at(7, 20), 0)
    ops.append((at(7, 50), OP_WRITE_ERROR, table_address(0, 63, 1), 0x0BADF00D))
    ops.append((at(8, 20), OP_WRITE, finger_address(0, 0), 1))
    ops.append((at(8, 30), OP_COMMIT, 0, 0))
    ops.append((at(9, 50), OP_COMMIT, 0, 0b1000))

    # Refused table accesses with only fingers 0 and 1 running, so that E1
    # and E2 are free while finger 0 is in E0
    if refused:
        ops.append((at(10, 20), OP_WRITE, finger_address(2, 0), 0))
        ops.append((at(10, 20), OP_WRITE, finger_address(3, 0), 0))
        ops.append((at(10, 30), OP_COMMIT, 0, 0))
        for k in range(6):
            t, row, half = rng.randrange(3), rng.randrange(64), rng.randrange(2)
            time = at(11, 6 + 14 * k)
            ops.append((time, OP_READ_ERROR, table_address(t, row, half), 0))
            ops.append((time, OP_WRITE_ERROR, table_address(t, (row + 17) % 64, half), rng.getrandbits(32)))
            ops.append((time, OP_READ, finger_address(k % 2, 0), 1))
            ops.append((time, OP_READ_ERROR, table_address((t + 1) % 3, (row + 31) % 64, 1 - half), 0))

    for f in range(4):
        ops.append((at(12, 20), OP_WRITE, finger_address(f, 0), 0))
    ops.append((at(12, 40), OP_COMMIT, 0, 0))

    # Shared settings changed just after a copy and inside a window; each
    # acts from the next window start
    if settings_change:
        loop_a = lambda mu, dll_p, dll_i: mu | dll_p << 8 | dll_i << 16
        loop_b = lambda pll_p, pll_i, on: pll_p | pll_i << 8 | on << 24
        ops.append((at(4, 1), OP_SETTINGS, 0, rng.getrandbits(32)))
        ops.append((at(5, 2), OP_SETTINGS, 2, loop_b(loop["pll_p"] + 1, loop["pll_i"] + 1, 0b110)))
        ops.append((at(6, 1), OP_SETTINGS, 1, loop_a(loop["mu"] + 1, loop["dll_p"] + 1, loop["dll_i"])))
        ops.append((at(7, 60), OP_SETTINGS, 0, rng.getrandbits(32)))
        ops.append((at(8, 3), OP_SETTINGS, 2, loop_b(loop["pll_p"], loop["pll_i"], 0b001 | loop["dll_on"] << 2)))
        ops.append((at(9, 2), OP_SETTINGS, 1, loop_a(loop["mu"], loop["dll_p"], loop["dll_i"] + 1)))
        ops.append((at(9, 2), OP_SETTINGS, 2, loop_b(loop["pll_p"], loop["pll_i"], 0b011 | loop["dll_on"] << 2)))
        # A COMMIT in the first sample of window 10, after the copy that
        # restarts finger 3, must leave that start alone
        finger_setup(at(9, 60), 3)
        ops.append((at(10, 0), OP_COMMIT, 0, 0))
        ops.sort(key=lambda o: -1 if o[0] == BEFORE_START else o[0])

    # Run the model window by window
    engine = Engine(tables, own_code, loop)
    for time, op, address, data in ops:
        if time == BEFORE_START:
            if op == OP_WRITE and address < 0x2000:
                engine.write((address >> 5) & 3, (address >> 2) & 7, data)
            elif op == OP_COMMIT:
                engine.commit(data)
    timed = [o for o in ops if o[0] != BEFORE_START]
    expected = []
    started = [False] * 4
    for index in range(samples + 8):
        n = base + index
        if n % 128 == 0:
            for time, op, address, data in timed:
                if n - 128 <= time < n:
                    if op == OP_WRITE and address < 0x2000:
                        engine.write((address >> 5) & 3, (address >> 2) & 7, data)
                    elif op == OP_COMMIT:
                        engine.commit(data)
                    elif op == OP_SETTINGS:
                        engine.settings(address, data)
            started = engine.window_start(n)
        elif n % 128 == 1:
            started = [False] * 4
        if n < first_window:
            expected.append((0, 0))
        else:
            expected.append(engine.sample(n, started))

    # Read the frozen state back after the last window
    end_time = at(13, 30)
    for f in range(4):
        x = engine.fingers[f]
        gain_now = ((x.g[0] >> 8) & 0xFFFF) | ((x.g[1] >> 8) & 0xFFFF) << 16
        ops.append((end_time, OP_READ, finger_address(f, 6), gain_now))
        ops.append((end_time, OP_READ, finger_address(f, 7), x.c >> 12))
    ops.append((end_time, OP_WRITE, table_address(2, 33, 1), 0xCAFE0123))
    ops.append((end_time, OP_READ, table_address(2, 33, 1), 0xCAFE0123))
    ops.append((end_time, OP_READ, table_address(2, 33, 0), tables[2][33] & 0xFFFFFFFF))

    # Write the files
    def sample_code(time):
        return time % SAMPLE_WRAP if time != BEFORE_START else BEFORE_START

    with open(os.path.join(args.out, "ops.hex"), "w") as out:
        for time, op, address, data in ops:
            out.write(f"{sample_code(time):06x}{op:02x}{address:04x}{data:08x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        for value_i, value_q in expected[:samples]:
            out.write(f"{value_q & 0xFFFF:04x}{value_i & 0xFFFF:04x}\n")
    with open(os.path.join(args.out, "residual.hex"), "w") as out:
        for index in range(samples + 8):
            res_i, res_q = residual(base + index)
            out.write(f"{res_q & 0xFFF:03x}{res_i & 0xFFF:03x}\n")
    settings = [own_code, loop["mu"], loop["dll_p"], loop["dll_i"], loop["pll_p"], loop["pll_i"],
                loop["gain_on"] | loop["pll_on"] << 1 | loop["dll_on"] << 2, engine_start, samples, len(ops),
                args.seed, int(from_reset)]
    with open(os.path.join(args.out, "settings.hex"), "w") as out:
        for value in settings:
            out.write(f"{value:08x}\n")
    live = sum(1 for v in expected if v != (0, 0))
    start = "from reset" if from_reset else "from a running stream"
    print(f"golden: seed {args.seed} {start}, scenario {args.scenario}, {samples} samples, {len(ops)} operations, "
          f"{live} nonzero replicas, written to {args.out}")


if __name__ == "__main__":
    main()
