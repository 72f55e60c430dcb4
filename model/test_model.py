import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import usbl_model as m  # noqa: E402


class SineTable(unittest.TestCase):
    def test_quarter_table_matches_formula(self):
        self.assertEqual(len(m.QUARTER_TABLE), 65)
        for index, value in enumerate(m.QUARTER_TABLE):
            self.assertEqual(value, m.quarter_formula(index), "q[%d]" % index)

    def test_every_angle_within_one_of_the_sine(self):
        for angle in range(256):
            exact = 2047 * math.sin(2 * math.pi * angle / 256)
            self.assertLessEqual(abs(m.sine(angle) - exact), 0.5 + 1e-9, "sin(%d)" % angle)
            exact = 2047 * math.cos(2 * math.pi * angle / 256)
            self.assertLessEqual(abs(m.cosine(angle) - exact), 0.5 + 1e-9, "cos(%d)" % angle)


class Mixer(unittest.TestCase):
    def test_full_scale_sample_at_angle_zero(self):
        frames = np.array([[-32768] * 8, [32767] * 8])
        in_phase, quadrature = m.mix(frames, 0)
        self.assertEqual(list(in_phase[:, 0]), [-2047, 2046])
        self.assertEqual(list(quadrature[:, 0]), [0, 0])

    def test_quarter_turn_step(self):
        frames = np.full((2, 8), 16384)
        in_phase, quadrature = m.mix(frames, 0x40000000)
        # frame 1 is at angle 64: cos 0, -sin -2047
        self.assertEqual((in_phase[1, 0], quadrature[1, 0]), (0, -1024))


class Correlator(unittest.TestCase):
    def test_tap_sums_by_hand(self):
        # unit samples with chips c0 = +1, c1 = -1, c2 = +1: tap k < 8 sees
        # 200 - 25 k samples of c0 and 25 k of c1, tap k >= 8 sees
        # 200 - 25 (k - 8) of c1 and 25 (k - 8) of c2
        expected = [200, 150, 100, 50, 0, -50, -100, -150, -200, -150, -100, -50, 0, 50, 100, 150][:m.TAPS]
        sums = m.correlate(np.ones(200, dtype=np.int64), np.zeros(200, dtype=np.int64), 0, 1, 0)
        self.assertEqual([s[0] for s in sums], expected)
        self.assertEqual([s[1] for s in sums], [0] * m.TAPS)

    def test_rotation_by_a_quarter_turn(self):
        self.assertEqual(m.rotate(2048, 0, 64), (0, -2047))
        self.assertEqual(m.rotate(0, 2048, 64), (2047, 0))


class History(unittest.TestCase):
    def make_chip(self, count, start_entry):
        chip = m.Chip()
        chip.host_write(m.INT_COUNT, 4)
        chip.write_state(0, m.pack(0, 0))
        chip.write_state(1, m.pack(0, count))
        for tap in range(m.TAPS):
            chip.write_history(0, tap, start_entry)
        return chip

    def test_overwrite_then_saturate(self):
        sums = [(409400, -409400)] * m.TAPS
        chip = self.make_chip(0, m.pack(5, 5))
        chip.history_job(0, sums)
        # 409400 * 2047 / 2048 = 409200.1, floored on both signs
        self.assertEqual(chip.read_history(0, 0), m.pack(-409201, 409200))
        self.assertFalse(chip.status & m.STATUS_HIST_SATURATED)

        chip = self.make_chip(1, m.pack(-(1 << 31) + 10, (1 << 31) - 10))
        complete = chip.history_job(0, sums)
        self.assertEqual(chip.read_history(0, 0), m.pack(-(1 << 31), (1 << 31) - 1))
        self.assertTrue(chip.status & m.STATUS_HIST_SATURATED)
        self.assertFalse(complete)
        self.assertEqual(chip.state[1], m.pack(0, 2))

    def test_count_wraps_at_int_count(self):
        chip = self.make_chip(3, 0)
        self.assertTrue(chip.history_job(0, [(0, 0)] * m.TAPS))
        self.assertEqual(chip.state[1] & m.MASK16, 0)

    def test_int_count_below_two_acts_as_two(self):
        self.assertEqual(m.Chip().int_count(), 2)
        for value in (0, 1):
            chip = self.make_chip(0, 0)
            chip.host_write(m.INT_COUNT, value)
            self.assertFalse(chip.history_job(0, [(0, 0)] * m.TAPS))
            self.assertTrue(chip.history_job(0, [(0, 0)] * m.TAPS))
            self.assertEqual(chip.state[1] & m.MASK16, 0)


class Completion(unittest.TestCase):
    def completions(self, delta):
        # channel 0 completes chip 10 at frame 19 and chip 11 at frame 219;
        # the loop of chip 10 then asks for an adjustment tagged with chip 12
        chip = m.Chip()
        chip.host_write(m.CODE_PHASE_WINDOW, (10 << 16) | 20)
        chip.host_write(m.TRACK_EN, 1)
        completed = []
        chip.job = lambda n, channel, index, in_phase, quadrature: completed.append((n, channel, index))
        for n in range(700):
            chip.frame(n, None, None)
            if n == 221 and delta:
                chip.adjust_arriving.append((0, delta, 12 & 3))
        return [(n, index) for n, channel, index in completed if channel == 0]

    def test_adjustment_moves_the_chip_after_the_tagged_one(self):
        self.assertEqual(self.completions(0), [(19, 10), (219, 11), (419, 12), (619, 13)])
        self.assertEqual(self.completions(1), [(19, 10), (219, 11), (419, 12), (620, 13)])
        self.assertEqual(self.completions(-1), [(19, 10), (219, 11), (419, 12), (618, 13)])

    def test_adjustment_over_a_pending_one_is_refused(self):
        # the adjustment tagged with chip 12 waits until frame 420, and a
        # second one arrives at frame 223
        chip = m.Chip()
        chip.host_write(m.CODE_PHASE_WINDOW, (10 << 16) | 20)
        chip.host_write(m.TRACK_EN, 1)
        chip.job = lambda n, channel, index, in_phase, quadrature: None
        for n in range(223):
            chip.frame(n, None, None)
            if n == 221:
                chip.adjust_arriving.append((0, 1, 12 & 3))
        chip.adjust_arriving.append((0, -1, 13 & 3))
        with self.assertRaisesRegex(ValueError, "pending"):
            chip.frame(223, None, None)


class Results(unittest.TestCase):
    def test_window_without_transponders_closes_at_the_tick(self):
        chip = m.Chip()
        chip.frame(0, None, None)
        self.assertTrue(chip.results_ready)
        self.assertEqual(chip.result_sets, [{"tick": 0, "closed": 0, "values": {}}])


class Loop(unittest.TestCase):
    def test_magnitude_and_phase_error(self):
        self.assertEqual(m.magnitude(-100, 40), 120)
        self.assertEqual(m.magnitude(-(1 << 31), -(1 << 31)), (1 << 31) + (1 << 30))
        self.assertEqual(m.mul(-(1 << 31), -1), -(1 << 31))
        self.assertEqual(m.saturate(70000, 16), 32767)

    def settle(self, signal_degrees, chips=160, drift_degrees=0.0):
        chip = m.Chip()
        for address, value in ((m.PLL_SHIFT, 3), (m.KP, 6000), (m.KI, 20), (m.DLL_THRESH, m.MASK32)):
            chip.host_write(address, value)
        chip.write_state(0, m.pack(0, 0))
        chip.write_state(1, m.pack(0, 0))
        angle = math.radians(signal_degrees)
        for index in range(chips):
            sums = [(int(200000 * math.cos(angle)), int(200000 * math.sin(angle)))] * m.TAPS
            if chip.history_job(0, sums):
                chip.loop_job(0, index)
            angle += math.radians(drift_degrees)
        phase = m.low_word(chip.state[0]) / 2 ** 32 * 2 * math.pi
        return math.remainder(phase - angle, 2 * math.pi)

    def test_carrier_loop_settles_at_the_signal_phase(self):
        # the loop starts at 0, so every angle but 30 degrees is more than a
        # quarter turn away; 0.1 rad allows the 8-bit rotation angle
        for degrees in (30, 100, 179, 180, -100, -150):
            self.assertLess(abs(self.settle(degrees)), 0.1, "signal at %d degrees" % degrees)

    def test_carrier_loop_settles_with_an_offset(self):
        # a carrier 1 degree a chip off the NCO; an error that falls to 0 at
        # a quarter turn would hold the loop there for hundreds of chips
        for degrees in (100, 135, 170, -100, -135, -170):
            for drift in (1.0, -1.0):
                error = self.settle(degrees, chips=60, drift_degrees=drift)
                self.assertLess(abs(error), 0.15, "signal at %d degrees, %+.0f degrees a chip" % (degrees, drift))


if __name__ == "__main__":
    unittest.main()
