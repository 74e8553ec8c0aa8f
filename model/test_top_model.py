"""Self-checks of the top model. Run: python3 -m unittest discover -s model"""

import unittest

import header
import lane_model
import make_top_cases
import top_model as tm
import top_program as tp

HALF = 1 << 47


class Scheduler(unittest.TestCase):

    def test_grant(self):
        word = tm.context_word(1, 0x20, 5000, True)
        self.assertEqual(tm.decide(word, True, False, 5000, 1), (True, 0))
        self.assertEqual(tm.response_data(True, 0, word), 0x80000020)

    def test_reasons_in_order(self):
        word = tm.context_word(0, 0, 9000, True)
        self.assertEqual(tm.decide(word, True, True, 100, 1), (False, tm.REFUSE_DISABLED))
        word = tm.context_word(1, 0, 9000, True)
        self.assertEqual(tm.decide(word, True, True, 100, 0), (False, tm.REFUSE_DISABLED))
        self.assertEqual(tm.decide(word, True, True, 100, 1), (False, tm.REFUSE_OWNED))
        self.assertEqual(tm.decide(word, True, False, 100, 1), (False, tm.REFUSE_NOT_DUE))
        self.assertEqual(tm.decide(word, False, False, 100, 1), (True, 0))
        self.assertEqual(tm.response_data(False, tm.REFUSE_NOT_DUE, word), 3 << 29)

    def test_signed_difference(self):
        now = 200000
        late = tm.context_word(1, 0, now + HALF + 1000, True)
        early = tm.context_word(1, 0, now + HALF - 1000, True)
        self.assertTrue(tm.decide(late, True, False, now, 1)[0])
        self.assertFalse(tm.decide(early, True, False, now, 1)[0])

    def test_write_back(self):
        word = tm.context_word(1, 0x3C, 77, False)
        self.assertEqual(tm.write_back(word, tm.MASK48 - 9, 20), tm.context_word(1, 0x3C, 10, False))


class Statistics(unittest.TestCase):

    def test_first_update(self):
        word = tm.stats_update(tm.stats_word(0, 40, 100, -100), -7)
        self.assertEqual(tm.stats_fields(word), {"count": 1, "sum": 33, "minimum": -7, "maximum": -7})

    def test_minimum_and_maximum(self):
        word = tm.stats_word(4, 0, -3, 3)
        self.assertEqual(tm.stats_fields(tm.stats_update(word, 9))["maximum"], 9)
        self.assertEqual(tm.stats_fields(tm.stats_update(word, -9))["minimum"], -9)

    def test_clamp(self):
        word = tm.stats_word(1, 0, 0, 0)
        self.assertEqual(tm.stats_fields(tm.stats_update(word, 32767))["maximum"], 2047)
        self.assertEqual(tm.stats_fields(tm.stats_update(word, -32768))["minimum"], -2048)

    def test_saturation_and_wrap(self):
        word = tm.stats_update(tm.stats_word(65534, 0x7FFFF0, 5, 6), 100)
        self.assertEqual(tm.stats_fields(word), {"count": 65535, "sum": -(1 << 23) + 0x54,
                                                 "minimum": 5, "maximum": 100})
        self.assertEqual(tm.stats_update(word, 3), word)
        self.assertEqual(tm.histogram_update(tm.MASK64), 0)


class Records(unittest.TestCase):

    def test_log_record_from_report(self):
        window = header.make_window(20, 0.006, 0.4, 0.0, 0x59, 3)
        result = lane_model.process_window(window)
        beats = lane_model.report_beats(result, 99, 0x123456789AB)
        record = tm.report_to_log(2, beats)
        self.assertEqual(record, tm.log_record(2, 99, result, 0x123456789AB))
        self.assertEqual(record[0] >> 48, 0xA531)
        self.assertEqual((record[1] >> 38) & 3, 2)
        self.assertEqual((record[1] >> 32) & 63, 0)
        self.assertEqual((record[2] >> 32) & 0xFFFF, 0)


class Lanes(unittest.TestCase):

    def test_datapaths(self):
        self.assertEqual(tm.DATAPATHS, 8)
        self.assertEqual(tm.LATENCY["sweep"][1], 480000 // tm.DATAPATHS)

    def test_statistics_follow_estimation(self):
        window = header.make_window(20, 0.006, 0.4, 3.0, 0x59, 3)
        estimated = tm.report_fields(lane_model.report_beats(lane_model.process_window(window), 5, 0))
        skipped = tm.report_fields(lane_model.report_beats(lane_model.process_window(window, est_enable=False), 5, 0))
        self.assertEqual((estimated["lock"], estimated["estimated"]), (1, 1))
        self.assertEqual((skipped["lock"], skipped["estimated"]), (1, 0))


class Programs(unittest.TestCase):
    """Every expected value of the directed command lists is the same at every latency."""

    @classmethod
    def setUpClass(cls):
        cls.windows = make_top_cases.catalogue()

    def test_noise_windows_never_lock(self):
        for window in make_top_cases.NOISE:
            self.assertFalse(make_top_cases.lane_result(self.windows, window)["lock"])

    def test_border_window(self):
        result = make_top_cases.lane_result(self.windows, make_top_cases.BORDER)
        self.assertTrue(tm.lock_decision(result["best_score"], result["map_sum"], 28))
        self.assertFalse(tm.lock_decision(result["best_score"], result["map_sum"], 40))

    def test_clean_window_mer(self):
        self.assertEqual(make_top_cases.lane_result(self.windows, make_top_cases.CLEAN)["mer"], 32767)

    def test_settle(self):
        for build in (make_top_cases.registers, make_top_cases.scheduler, make_top_cases.statistics,
                      make_top_cases.lanes, make_top_cases.core_reset, make_top_cases.apb_reset):
            program = build(self.windows)
            tp.settle(program, make_top_cases.profiles())
            windows = [command for command in program.commands if command.op == tp.OP_WINDOW]
            self.assertTrue(windows)

    def test_idle_sweep_check(self):
        program = make_top_cases.lanes(self.windows)
        kept = {}
        compared = []
        waited = 0
        for command in program.commands:
            if command.op == tp.OP_STEADY:
                address = command.fields["a"] & 0xFFF
                if command.fields["a"] & tp.FLAG_SAME:
                    self.assertEqual(kept.get(command.fields["b"]), address)
                    compared.append(address)
                else:
                    kept[command.fields["b"]] = address
            elif command.op == tp.OP_WAIT and kept and not compared:
                waited += command.fields["b"]
        every = [tm.lane_address(lane, tm.LANE_SWEEP_CYCLES) for lane in range(4)]
        self.assertEqual(sorted(compared), sorted(every))
        self.assertGreater(waited, 512 // tm.DATAPATHS * 128 * 13)


class Races(unittest.TestCase):
    """The race run reads every word after every reset, and a raced word has exactly two outcomes."""

    @classmethod
    def setUpClass(cls):
        cls.program = make_top_cases.sram_races(make_top_cases.catalogue())

    def kinds(self, kind):
        return [command for command in self.program.commands
                if command.op == tp.OP_EITHER and command.fields["a"] >> 12 == kind]

    def test_cleared_words(self):
        cleared = self.kinds(tp.EITHER_CLEARED)
        self.assertEqual(len(cleared), 3 * len(make_top_cases.CLEAR_AIMS))
        for command in cleared:
            self.assertEqual(command.fields["c"], 0)
            word = command.fields["a"] & 0x1FF
            if word < tm.HISTOGRAM_BASE:
                fields = tm.stats_fields(command.fields["d"])
                self.assertEqual(fields["count"], 1)
                self.assertEqual(len({fields["sum"], fields["minimum"], fields["maximum"]}), 1)
            else:
                self.assertEqual(command.fields["d"], 1)

    def test_reset_words_differ(self):
        for kind in (tp.EITHER_CONTEXT, tp.EITHER_CARRIER, tp.EITHER_BIN):
            commands = self.kinds(kind)
            self.assertEqual(len(commands), len(make_top_cases.RESET_AIMS))
            for command in commands:
                self.assertNotEqual(command.fields["c"], command.fields["d"])

    def test_every_word_read_after_each_reset(self):
        every = {(tm.SRAM_CTX, word) for word in range(tm.CONTEXTS)} | {(tm.SRAM_STATS, word) for word in range(256)}
        reads = None
        releases = 0
        for command in self.program.commands:
            if command.op == tp.OP_CORE_RESET and command.fields["a"] == 0:
                releases += 1
                reads = []
            elif command.op in (tp.OP_CORE_RESET, tp.OP_AIMED_RESET, tp.OP_END):
                if reads is not None:
                    self.assertEqual(len(reads), len(every))
                    self.assertEqual(set(reads), every)
                reads = None
            elif command.op == tp.OP_EITHER and reads is not None:
                address = command.fields["a"] & 0x7FF
                reads.append((address >> 9, address & 0x1FF))
        self.assertEqual(releases, len(make_top_cases.RESET_AIMS) + 2)

    def test_fits_the_bench(self):
        self.assertLess(len(self.program.lines()), 8192)


if __name__ == "__main__":
    unittest.main()
