import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcr_model as model
import queue_sim

BYTE = 1 << 24


class Arithmetic(unittest.TestCase):

    def test_elapsed_wraps_at_the_horizon(self):
        base = 1000
        for ticks, expected in ((-1024, -1024), (-1, -1), (0, 0), (261_119, 261_119), (261_120, -1024)):
            target = (256 * base + ticks) % model.TICK_MOD
            self.assertEqual(model.elapsed(target, base), expected)

    def test_phase_error_against_real_numbers(self):
        for width in (18, 24, 28):
            settings = model.Settings(width=width)
            word = model.nominal_word(10.0)
            prediction = model.Record(word, word, int(100.5 * BYTE), 5, 0, True, True, False)
            target = 256 * 5 + 1000
            line = 100.5 + word / BYTE * 1000 / 256
            bytepos = int(line) + 3
            kp, ki = 505, 124
            result = model.process("update", prediction, prediction, target, bytepos, 256 * 5 + 10,
                                   256 * 5 + 14, 3, kp, ki, settings)
            err = result.err / BYTE
            self.assertAlmostEqual(err, bytepos - line, delta=2 ** -20)
            step = 2.0 ** (36 - width) / BYTE
            self.assertAlmostEqual((result.record.integrator - word) / BYTE, err * ki / BYTE,
                                   delta=step * ki / BYTE + 2 ** -24)
            self.assertAlmostEqual((result.word - result.record.integrator) / BYTE, err * kp / 65536,
                                   delta=step * kp / 65536 + 2 ** -24)

    def test_park_below_twelve_ticks(self):
        self.assertEqual(model.effect_slot(20, 256 * 7 + 9), 256 * 8 + 20)
        self.assertEqual(model.effect_slot(20, 256 * 7 + 8), 256 * 7 + 20)
        self.assertEqual(model.effect_slot(3, 256 * 7 + 250), 256 * 9 + 3)
        self.assertEqual(model.effect_slot(3, 256 * 7 + 4), 256 * 8 + 3)

    def test_nco_count_wraps(self):
        phase, count = model.nco_step(model.PHASE_MOD - BYTE // 2, 3 * BYTE)
        self.assertEqual(phase, 5 * BYTE // 2)
        self.assertEqual(count, 3)


class Records(unittest.TestCase):

    def setUp(self):
        self.clocks = model.Clocks()
        self.pipe = model.Pipeline(model.Settings(), self.clocks.now)
        self.word = model.nominal_word(104.794)
        self.pipe.write_config(6, kp=505, ki=12, delay=8192)
        self.pipe.command(10, 6, True, self.word)

    def stamp(self, issue, bytepos):
        now = self.clocks.now(issue)
        return self.pipe.stamp(issue, 6, now - 3000, bytepos)

    def test_back_to_back_stamps_count_the_rounds_once(self):
        first = self.stamp(400, 100)
        self.assertEqual(first.kind, "reseed")
        for issue in range(800, 809):
            self.stamp(issue, 200)
        later = [self.stamp(issue, 300) for issue in (1400, 1401)]
        self.assertEqual([item.kind for item in later], ["update", "update"])
        self.assertEqual(later[0].effect, later[1].effect)
        self.assertEqual(later[0].record.position, later[1].record.position)

    def test_stamp_after_a_command_is_skipped(self):
        self.stamp(400, 100)
        self.pipe.command(500, 6, False)
        skipped = self.stamp(503, 100)
        self.assertEqual(skipped.kind, "skip")
        self.assertFalse(skipped.record.active)
        self.assertEqual(self.stamp(520, 100).kind, "idle")
        self.pipe.command(600, 6, True, self.word)
        self.assertEqual(self.stamp(603, 100).kind, "skip")
        self.assertEqual(self.stamp(620, 100).kind, "reseed")

    def test_holdover_reseeds_and_keeps_the_integrator(self):
        self.pipe.settings.hold_shift = 0
        self.stamp(400, 100)
        update = self.stamp(800, 600)
        self.assertEqual(update.kind, "update")
        resumed = self.stamp(800 + 4 * 350, 900)
        self.assertEqual(resumed.kind, "reseed")
        self.assertEqual(resumed.word, update.record.integrator)

    def test_epoch_change_marks_stamps_in_flight(self):
        self.stamp(400, 100)
        self.assertEqual(self.stamp(800, 600).kind, "update")
        self.pipe.acquired_clear(805)
        self.assertEqual(self.stamp(900, 900).kind, "reseed")

    def test_late_and_far_stamps_are_dropped(self):
        now = self.clocks.now(402)
        self.assertEqual(self.pipe.stamp(400, 6, now - 8193, 0).kind, "window")
        self.assertEqual(self.pipe.stamp(420, 6, now + (1 << 17), 0).kind, "window")


class Horizon(unittest.TestCase):

    def resume_error(self, hold_shift):
        """Phase error of a stamp on the line, after a gap just short of holdover."""
        clocks = model.Clocks()
        pipe = model.Pipeline(model.Settings(hold_shift=hold_shift), clocks.now)
        word = model.nominal_word(10.0)
        pipe.write_config(3, kp=505, ki=124, delay=65535)
        pipe.command(10, 3, True, word)
        shift = 8 + hold_shift
        first = next(c for c in range(400, 1 << 20) if clocks.now(c + 8) % (1 << shift) == 1)
        seed = pipe.stamp(first, 3, clocks.now(first) - 10, 0)
        self.assertEqual(seed.kind, "reseed")
        written = clocks.now(first + 8) >> shift
        second = first + 1
        step = 1 << 16
        while step:
            if (clocks.now(second + step + 1) >> shift) - written < 3:
                second += step
            else:
                step //= 2
        stamp = clocks.now(second) - 10
        bytepos = round((stamp - (clocks.now(first) - 10)) * word / BYTE / 256) % 4096
        result = pipe.stamp(second, 3, stamp, bytepos)
        self.assertEqual(result.kind, "update")
        return result.err / BYTE

    def test_gap_inside_the_horizon(self):
        self.assertLess(abs(self.resume_error(7)), 2)
        self.assertGreater(abs(self.resume_error(8)), 100)


class Queues(unittest.TestCase):

    def test_reflected_walk_matches_the_queue_rule(self):
        rng = np.random.default_rng(3)
        arrivals = rng.integers(0, 3, 5000) * (rng.random(5000) < 0.6)
        fast, drops = model.queue_lengths(arrivals, 2, depth=1000)
        exact, _ = model._exact_lengths(np.asarray(arrivals), 2, 1000)
        self.assertEqual(drops, 0)
        self.assertTrue(np.array_equal(fast, exact))

    def test_chain_matches_simulation(self):
        _, dropped, wait = queue_sim.intake_chain(16)
        drops, offered, histogram = queue_sim.intake_monte_carlo(16, 4000, 1024, 5)
        self.assertAlmostEqual(drops / offered, dropped, delta=0.3 * dropped)
        kept = histogram[:17] / histogram[:17].sum()
        self.assertAlmostEqual(float(np.arange(17) @ kept), float(np.arange(17) @ wait), delta=0.05)

    def test_write_queue_meets_every_slot(self):
        sim = queue_sim.WriteQueueSim(1, "mixed", 11, model.Clocks.TS_UNITS)
        stats, _ = sim.run(30_000, 1.0)
        self.assertGreater(stats["reads"], 10_000)
        self.assertEqual(stats["late"] + stats["early"] + stats["wrong_word"], 0)
        self.assertLessEqual(stats["max_entries"], queue_sim.ENTRIES)


class System(unittest.TestCase):

    def test_record_follows_the_nco(self):
        flows = [model.Flow(3, model.nominal_word(10.0), 15, 505, 124),
                 model.Flow(6, model.nominal_word(104.794), -20, 505, 12)]
        system = model.System(flows, model.Settings(), seed=4).run(400)
        import long_run
        for flow in flows:
            phase, _ = system.nco(flow.flow, 500)
            mismatches, _ = long_run.check_tracking(system, flow.flow, phase)
            self.assertGreater(len(system.trace[flow.flow]["issue"]), 1000)
            self.assertEqual(mismatches, 0)
            self.assertTrue(system.trace[flow.flow]["lock"][-1])


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not result.testsRun else 0)
