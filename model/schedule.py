"""Register write schedules"""

import math

from pcc_model import COMMIT, FAR_BASE, FINGER_BASE, TABLE_BASE
from scenario import delay_register

# Every access is assumed to complete within this many samples (413 ns).
ACCESS_SAMPLES = 16


def loop_a(mu, dll_p, dll_i):
    return mu | dll_p << 8 | dll_i << 16


def loop_b(pll_p, pll_i, gain_on=True, pll_on=True, dll_on=True):
    return pll_p | pll_i << 8 | gain_on << 24 | pll_on << 25 | dll_on << 26


class Schedule:
    def __init__(self):
        self.lines = []
        self.timed = set()

    def write(self, sample, address, data, okay=True, timed=False):
        """Add one write, timed when its outcome depends on the window it lands in."""
        if self.lines:
            assert sample >= self.lines[-1][0]
        self.lines.append((sample, address, data & 0xFFFFFFFF, okay))
        if timed or address == COMMIT:
            self.timed.add(len(self.lines) - 1)

    def last_end(self):
        """Latest sample by which every line so far has completed."""
        end = 0
        for sample, _, _, _ in self.lines:
            end = max(end, sample) + ACCESS_SAMPLES
        return end

    def commit(self, sample, bits=0):
        self.write(sample, COMMIT, bits)

    def tables(self, sample, engine, words, spacing=8):
        """Load E, P and L of one engine, two halves per row."""
        for table, rows in enumerate(words):
            for row, word in enumerate(rows):
                for half in (0, 1):
                    address = TABLE_BASE + 0x200 * (3 * engine + table) + 8 * row + 4 * half
                    self.write(sample, address, word >> (32 * half))
                    sample += spacing
        return sample

    def finger(self, sample, f, delay_chips, gain, freq, phase_turns, rate=0, enable=True):
        base = FINGER_BASE + 0x20 * f
        gain_i = int(round(gain.real * 16))
        gain_q = int(round(gain.imag * 16))
        self.write(sample, base + 0x04, delay_register(delay_chips))
        self.write(sample, base + 0x08, (gain_i & 0xFFFF) | (gain_q & 0xFFFF) << 16)
        self.write(sample, base + 0x0C, freq)
        self.write(sample, base + 0x10, int(math.floor(phase_turns * (1 << 32))) % (1 << 32))
        self.write(sample, base + 0x14, rate & 0xFFFF)
        self.write(sample, base + 0x00, int(enable))

    def far(self, sample, m, delay, enable=True):
        self.write(sample, FAR_BASE + 0x10 * m + 4, delay)
        self.write(sample, FAR_BASE + 0x10 * m, int(enable))

    def check_windows(self):
        """Check that every timed write completes within its own window, ahead of its end."""
        end = 0
        for index, (sample, address, _, _) in enumerate(self.lines):
            begin = max(end, sample)
            end = begin + ACCESS_SAMPLES
            if index not in self.timed:
                continue
            if address == COMMIT:
                assert 16 <= sample % 128 <= 96, "COMMIT at position %d" % (sample % 128)
            assert sample % 128 >= 8, "timed write at position %d" % (sample % 128)
            assert end // 128 == sample // 128 and end % 128 < 124, \
                "write at sample %d may complete at %d" % (sample, end)

    def writes(self):
        return [(sample, address, data) for sample, address, data, _ in self.lines]
