"""Received-signal generator and recommended tables"""

import cmath
import math
import random

ROLL_OFF = 0.5
PULSE_SPAN = 3.0
TABLE_SCALE = 127
TABLE_LEAD = 3.0
EARLY_OFFSET = 0.5
TURN = 1 << 32


def pulse(u):
    """Raised cosine, roll-off 0.5, tapered to zero at 3 chips."""
    a = abs(u)
    if a >= PULSE_SPAN:
        return 0.0
    if a < 1e-12:
        value = 1.0
    else:
        sinc = math.sin(math.pi * a) / (math.pi * a)
        denominator = 1.0 - (2.0 * ROLL_OFF * a) ** 2
        if abs(denominator) < 1e-9:
            value = math.pi / 4 * math.sin(math.pi / (2 * ROLL_OFF)) / (math.pi / (2 * ROLL_OFF))
        else:
            value = sinc * math.cos(math.pi * ROLL_OFF * a) / denominator
    if a > PULSE_SPAN - 1.0:
        value *= math.cos(math.pi / 2 * (a - PULSE_SPAN + 1.0)) ** 2
    return value


def table_words(lead, scale=TABLE_SCALE):
    """64 rows of 8 taps: tap t of row r is the pulse at r/64 + lead - t chips."""
    words = []
    for row in range(64):
        word = 0
        for t in range(8):
            tap = int(math.floor(scale * pulse(row / 64 + lead - t) + 0.5))
            assert -128 <= tap <= 127
            word |= (tap & 0xFF) << (8 * t)
        words.append(word)
    return words


def recommended_tables(scale=TABLE_SCALE):
    """E, P and L tables, E half a chip early and L half a chip late of P."""
    return (table_words(TABLE_LEAD + EARLY_OFFSET, scale),
            table_words(TABLE_LEAD, scale),
            table_words(TABLE_LEAD - EARLY_OFFSET, scale))


def delay_register(delay_chips):
    """F_DELAY for a path delay, with the tables' lead of three chips."""
    return int(math.floor(64 * (delay_chips + TABLE_LEAD) + 0.5))


class Path:
    """One own-carrier finger: delay in chips (with drift per sample), replica-scale gain, NCO frequency."""

    def __init__(self, delay, gain, freq=0, drift=0.0):
        self.delay = delay
        self.gain = gain
        self.freq = freq
        self.drift = drift

    def delay_at(self, n):
        return self.delay + self.drift * n

    def rotation(self, n):
        return self.gain * cmath.exp(2j * math.pi * ((self.freq * n) % TURN) / TURN)


class FarCarrier:
    def __init__(self, code, amplitude, delay, phase=0.0, freq=0, seed=2):
        self.code = code
        self.amplitude = amplitude
        self.delay = delay
        self.phase = phase
        self.freq = freq
        generator = random.Random(seed)
        self.symbols = {}
        self.generator = generator

    def chip(self, m):
        symbol = m >> 5
        if symbol not in self.symbols:
            self.symbols[symbol] = (self.generator.getrandbits(1), self.generator.getrandbits(1))
        bit_i, bit_q = self.symbols[symbol]
        k = self.code >> (m & 31) & 1
        return complex(1 - 2 * (bit_i ^ k), 1 - 2 * (bit_q ^ k))


class Scenario:
    def __init__(self, own_code, paths, far=None, noise=0.0, seed=1):
        self.own_code = own_code
        self.paths = paths
        self.far = far
        self.noise = noise
        self.seed = seed
        self.cache = {}

    def taps(self, tau):
        """Chip indices and pulse values that shape stream position tau."""
        base = math.floor(tau)
        key = round((tau - base) * (1 << 24))
        if key not in self.cache:
            fraction = key / (1 << 24)
            self.cache[key] = [pulse(fraction - k) for k in range(-2, 4)]
        return base, self.cache[key]

    def generate(self, samples):
        """Return fe samples, mod strobes, and the own-signal power of every sample."""
        generator = random.Random(self.seed)
        symbols = [(generator.getrandbits(1), generator.getrandbits(1))
                   for _ in range((samples >> 7) + 1)]
        own_chips = {}

        def own_chip(m):
            if m < 0:
                return 0j
            if m not in own_chips:
                bit_i, bit_q = symbols[m >> 5]
                k = self.own_code >> (m & 31) & 1
                own_chips[m] = complex(1 - 2 * (bit_i ^ k), 1 - 2 * (bit_q ^ k))
            return own_chips[m]

        noise = random.Random(self.seed + 1000)
        fe = []
        mod = []
        own_power = []
        for n in range(samples):
            own = 0j
            for path in self.paths:
                tau = n / 4 - path.delay_at(n)
                if tau < -PULSE_SPAN:
                    continue
                base, values = self.taps(tau)
                shaped = 0j
                for k, value in zip(range(-2, 4), values):
                    shaped += own_chip(base + k) * value
                own += path.rotation(n) * shaped
            own *= TABLE_SCALE / 1024
            x = own
            if self.far is not None:
                far = self.far
                tau = (n - far.delay) / 4
                if tau >= -PULSE_SPAN:
                    base, values = self.taps(tau)
                    shaped = 0j
                    for k, value in zip(range(-2, 4), values):
                        if base + k >= 0:
                            shaped += far.chip(base + k) * value
                    angle = far.phase + 2 * math.pi * ((far.freq * n) % TURN) / TURN
                    x += far.amplitude * cmath.exp(1j * angle) * shaped
            if self.noise:
                x += complex(noise.gauss(0, self.noise), noise.gauss(0, self.noise))
            fe.append((quantize(x.real), quantize(x.imag)))
            if n & 127 == 0:
                bit_i, bit_q = symbols[n >> 7]
                mod.append((1, bit_q, bit_i))
            else:
                mod.append((0, 0, 0))
            own_power.append(own.real ** 2 + own.imag ** 2)
        return fe, mod, own_power


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))
