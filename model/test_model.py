#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pcc_model import (COMMIT, COS, FAR_BASE, FAR_CODE, FINGER_BASE, LOOP_B,
                       OWN_CODE, SIN, TABLE_BASE, Finger, Pcc, Settings, pattern_table)

# taps 10, -20, 30, 40, 50, 60, 70, -128 of tap 0 upwards
TEST_WORD = 0x80463C32281EEC0A
START = 128 * 70
DELAY = 131584


def run_one_finger(phase_index, fe_value=(0, 0), gain_i=8192, gain_q=0, loop_b=0, windows=0,
                   whole=False):
    """Residual at the first sample after warm-up of one finger on a constant symbol stream."""
    model = Pcc(4)
    writes = []
    for table in range(3):
        for row in range(64):
            word = TEST_WORD if table == 1 else 0
            for half in (0, 1):
                writes.append((16, TABLE_BASE + 0x200 * table + 8 * row + 4 * half,
                               (word >> (32 * half)) & 0xFFFFFFFF))
    writes.append((16, OWN_CODE, 0xA5))
    writes.append((16, FINGER_BASE + 0x04, DELAY))
    writes.append((16, FINGER_BASE + 0x08, (gain_i & 0xFFFF) | (gain_q & 0xFFFF) << 16))
    writes.append((16, FINGER_BASE + 0x10, phase_index << 24))
    writes.append((16, FINGER_BASE + 0x00, 1))
    writes.append((16, LOOP_B, loop_b))
    writes.append((START - 100, COMMIT, 0))
    samples = START + 33 + 128 * windows
    fe = [(0, 0)] * samples
    fe[START + 32] = fe_value
    mod = [(1, 1, 0) if n % 128 == 0 else (0, 0, 0) for n in range(samples)]
    res, _, outcomes = model.run(fe, mod, writes)
    assert all(outcomes)
    if whole:
        return res
    return res[START + 31], res[START + 32]


class Replica(unittest.TestCase):
    def test_pattern(self):
        # chips -1 +1 -1 +1 +1 -1 +1 -1 give -10 - 20 - 30 + 40 + 50 - 60 + 70 + 128
        self.assertEqual(pattern_table(TEST_WORD)[0xA5], 168)
        self.assertEqual(pattern_table(TEST_WORD)[0x5A], -168)

    def test_replica_at_zero_phase(self):
        # P = (168, -168), R = (167, -168), Y = (83, -84)
        warm, first = run_one_finger(0)
        self.assertEqual(warm, (0, 0))
        self.assertEqual(first, (-83, 84))

    def test_rotation_table(self):
        self.assertEqual((COS[0], SIN[0]), (511, 0))
        self.assertEqual((COS[16], SIN[16]), (472, 196))
        self.assertEqual((COS[32], SIN[32]), (361, 361))
        self.assertEqual((COS[64], SIN[64]), (0, 511))
        self.assertEqual((COS[128], SIN[128]), (-511, 0))
        self.assertEqual((COS[192], SIN[192]), (0, -511))

    def test_rotation_eighth_turn(self):
        # R = (236, 0), Y = (118, 0)
        self.assertEqual(run_one_finger(32)[1], (-118, 0))

    def test_rotation_sixteenth_turn(self):
        # R = (219, -91), Y = (109, -46)
        self.assertEqual(run_one_finger(16)[1], (-109, 46))

    def test_residual_saturation(self):
        self.assertEqual(run_one_finger(0, (-2048, 2047))[1], (-2048, 2047))
        self.assertEqual(run_one_finger(0, (100, -100))[1], (17, -16))


class Chips(unittest.TestCase):
    def test_patterns_against_taps(self):
        generator = random.Random(3)
        for _ in range(40):
            word = generator.getrandbits(64)
            taps = [((word >> (8 * t)) & 0xFF) - (256 if (word >> (8 * t)) & 0x80 else 0)
                    for t in range(8)]
            table = pattern_table(word)
            for pattern in range(256):
                expected = sum(-tap if pattern >> t & 1 else tap for t, tap in enumerate(taps))
                self.assertEqual(table[pattern], expected)

    def test_window_across_symbols(self):
        # chips 28 .. 31 of symbol 6 are +1 and chips 0 .. 3 of symbol 7 are -1
        model = Pcc(4)
        for w in range(32):
            model.store(128 * w, 1, int(w == 7), int(w == 7))
        finger = Finger()
        model.load_chips(finger, 6, 0)
        self.assertEqual((finger.chips_i >> 28) & 255, 0xF0)
        self.assertEqual((finger.chips_q >> 28) & 255, 0xF0)
        self.assertEqual(pattern_table(TEST_WORD)[0xF0], 8)


class DelayLine(unittest.TestCase):
    def test_packing(self):
        model = Pcc(4)
        for w in range(31):
            model.store(128 * w, 1, w & 1, (w >> 1) & 1)
        self.assertNotIn(0, model.memory)
        model.store(128 * 31, 1, 1, 1)
        self.assertEqual(model.memory[0], 0xD8D8D8D8D8D8D8D8)

    def test_missing_symbol_keeps_slot(self):
        model = Pcc(4)
        for w in range(64):
            if w == 40:
                continue
            bits = (w & 1, (w >> 1) & 1) if w < 32 else (1, 1)
            model.store(128 * w + 5, 1, *bits)
        self.assertEqual(model.memory[1], 0xFFFFFFFFFFFCFFFF)


class LoopStep(unittest.TestCase):
    def step(self, loop_a, loop_b, accumulators, gain):
        model = Pcc(4)
        finger = model.own[0]
        finger.acc = list(accumulators)
        finger.gain_i = gain[0] << 12
        finger.gain_q = gain[1] << 12
        settings = Settings(4)
        settings.loop_a = loop_a
        settings.loop_b = loop_b
        return model.loop_step(finger, settings)

    def test_increments(self):
        # e_pll = -500 * 512 - 3000 * -256, e_dll = 600 * 512 + 100 * -256
        increments = self.step(2 | 4 << 8 | 10 << 16, 3 | 9 << 8 | 7 << 24,
                               (1000, 200, 3000, -500, 400, 100), (512, -256))
        self.assertEqual(increments, (750, -125, 64000, 1000, 17600, 275, 512000, 281600))

    def test_floor_and_saturation(self):
        increments = self.step(0 | 0 << 8 | 10 << 16, 0 | 0 << 8 | 7 << 24,
                               (0, 0, -3, 3, 1, 0), (-550, 0))
        # e_pll = 3 * -550 wraps to 32 bits, e_dll = -1 * -550
        self.assertEqual(increments[0:2], (-3, 3))
        self.assertEqual(increments[2:4], ((-1650) & 0xFFFFFFFF, (-1650) & 0xFFFFFFFF))
        self.assertEqual(increments[4:6], (550, 0))
        increments = self.step(0 | 0 << 8 | 10 << 16, 7 << 24,
                               (0, 0, 0, 0, 1000, 0), (100, 0))
        self.assertEqual(increments[4:6], (-32768, -98))

    def test_increment_timing(self):
        # the first loop step covers window START / 128 and lands at sample 64 of the next
        fixed = run_one_finger(0, windows=2, whole=True)
        moving = run_one_finger(0, windows=2, loop_b=1 << 24, whole=True)
        first = min(n for n in range(len(fixed)) if fixed[n] != moving[n])
        self.assertEqual(first, START + 128 + 64)

    def test_disabled_loops(self):
        increments = self.step(0, 0, (1000, 200, 3000, -500, 400, 100), (512, -256))
        self.assertEqual(increments[:6], (0, 0, 0, 0, 0, 0))


class Despreader(unittest.TestCase):
    def test_first_result(self):
        model = Pcc(4)
        samples = 260
        fe = [(n % 128, -(n % 128)) for n in range(samples)]
        mod = [(0, 0, 0)] * samples
        writes = [(4, FAR_CODE, 1), (4, FAR_BASE + 4, 0), (4, FAR_BASE, 1), (20, COMMIT, 0)]
        _, dsp, outcomes = model.run(fe, mod, writes)
        self.assertTrue(all(outcomes))
        # chip 0 is -1 at p 126 .. 1 (early), 0 .. 3 (prompt) and 2 .. 5 (late)
        self.assertEqual(dsp, [(0, 0, -953, 952), (0, 1, -1015, 1014), (0, 2, -1013, 1012)])


class Registers(unittest.TestCase):
    def test_errors(self):
        model = Pcc(8)
        self.assertFalse(model.write(0x0000, 1))
        self.assertFalse(model.write(FINGER_BASE + 0x04, 131071))
        self.assertTrue(model.write(FINGER_BASE + 0x04, 131072))
        self.assertFalse(model.write(FINGER_BASE + 0x18, 0))
        self.assertFalse(model.write(FINGER_BASE + 0x20 * 8, 1))
        self.assertTrue(model.write(TABLE_BASE + 0x200 * 5 + 8 * 63 + 4, 7))
        self.assertFalse(model.write(TABLE_BASE + 0x200 * 6, 7))
        self.assertEqual(model.read(0x0000), 0x50434308)

    def test_half_written_row_is_undefined(self):
        model = Pcc(4)
        model.write(TABLE_BASE + 8 * 5, 1)
        self.assertIsNone(model.patterns[0][0][5])
        model.write(TABLE_BASE + 8 * 5 + 4, 2)
        self.assertEqual(model.read(TABLE_BASE + 8 * 5 + 4), 2)
        self.assertEqual(model.patterns[0][0][5], pattern_table(0x0000000200000001))

    def test_table_refused_while_engine_runs(self):
        model = Pcc(4)
        model.write(FINGER_BASE, 1)
        model.write(COMMIT, 0)
        self.assertTrue(model.write(TABLE_BASE, 5))
        model.own[0].enabled = True
        self.assertFalse(model.write(TABLE_BASE, 6))
        self.assertEqual(model.tables[0][0][0], 5)


    def test_version_register(self):
        model = Pcc(8)
        self.assertEqual(model.read(0x0004), 0x00000102)
        self.assertFalse(model.write(0x0004, 0))
        self.assertEqual(model.read(0x0004), 0x00000102)

    def test_clip_flag(self):
        model = Pcc(4)
        mod = [(0, 0, 0)] * 6
        fe = [(2046, -2047), (0, 0), (2047, 0), (0, 0), (0, -2048), (5, 5)]
        res, _, outcomes = model.run(fe[:2], mod[:2], [])
        self.assertEqual(model.read(0x000C) & 4, 0)
        res, _, outcomes = model.run(fe[2:3], mod[2:3], [])
        self.assertEqual(model.read(0x000C) & 4, 4)
        self.assertTrue(model.write(0x000C, 4))
        self.assertEqual(model.read(0x000C) & 4, 0)
        res, _, outcomes = model.run(fe[4:5], mod[4:5], [(0, 0x000C, 4)])
        self.assertEqual(outcomes, [True])
        self.assertEqual(model.read(0x000C) & 4, 4, "a set in the sample of the clear wins")
        model.write(0x000C, 1)
        self.assertEqual(model.read(0x000C) & 4, 4, "writing RESYNC alone keeps CLIP")


if __name__ == "__main__":
    unittest.main(verbosity=2)
