import unittest

import numpy as np

from model import harmonium_model as hm
from model import schedule
from model.test_harmonium_model import random_classifier, random_level


def fixed_classifier(trees, node, cascade=-(1 << 18)):
    filters = [hm.Filter(0, (1,) * 9, 4)] * hm.FILTERS
    return hm.Classifier(filters, [hm.Tree([node] * 15, [1] * 16, cascade) for _ in range(trees)])


class FakeGroup:
    def __init__(self, count):
        self.count = count
        self.live = [True] * count


def fake_task(words):
    task = schedule.Task.__new__(schedule.Task)
    task.group = FakeGroup(len(words))
    task.level = [0] * len(words)
    task.served = [False] * len(words)
    task.done = [False] * len(words)
    task.words = [words, [], [], []]
    task.needed = [set(), set(), set(), set()]
    return task


def word(bank, address):
    return bank * 512 + address


class BankMapTest(unittest.TestCase):
    def test_map_is_one_to_one(self):
        for slot in range(schedule.RING):
            used = set()
            per_bank = [0] * schedule.BANKS
            for channel in range(hm.FILTERS):
                for column in range(0, 120, 8):
                    bank, address = schedule.bank_address(channel, column, slot)
                    self.assertTrue(30 * slot <= address < 30 * slot + 30)
                    used.add((bank, address))
                    per_bank[bank] += 1
            self.assertEqual(len(used), 180)
            self.assertEqual(per_bank, [30] * schedule.BANKS)

    def test_three_consecutive_words_in_three_banks(self):
        for channel in range(hm.FILTERS):
            for first in range(13):
                banks = {schedule.bank_address(channel, 8 * (first + k), 0)[0] for k in range(3)}
                self.assertEqual(len(banks), 3)

    def test_ten_lanes_at_column_ten(self):
        words = {schedule.bank_address(4, column, 3) for column in range(10 + 5, 10 + 5 + 10)}
        self.assertEqual(len({bank for bank, _ in words}), len(words))
        self.assertEqual(len(words), 3)


class RecordLayoutTest(unittest.TestCase):
    def test_fields_come_a_pass_early(self):
        # rows read before each tree level: row 0 before level 0, then rows 1, 2 and 3 one a pass
        fetched_before = {0: {0}, 1: {0, 1}, 2: {0, 1, 2}, 3: {0, 1, 2, 3}}
        for level in range(4):
            for node in range((1 << level) - 1, (1 << (level + 1)) - 1):
                self.assertTrue(schedule.NODE_USE[node] <= fetched_before[level], node)
        self.assertEqual(schedule.RETIRE_ROWS, frozenset({2, 3}))
        self.assertEqual(schedule.NODE_USE[2], frozenset({0, 1}))
        self.assertEqual(schedule.NODE_USE[13], frozenset({1, 2, 3}))


class ArbitrationTest(unittest.TestCase):
    def arbitrate(self, older, newer):
        grants = [None] * schedule.BANKS
        engine = schedule.Engine.__new__(schedule.Engine)
        engine.stats = schedule.Stats(8)
        engine._requests(older, grants)
        engine._requests(newer, grants)
        return grants

    def test_older_slot_first_and_merge(self):
        older = fake_task([word(0, 1), word(0, 2), word(0, 1), word(3, 7), -1])
        newer = fake_task([word(0, 2), word(0, 1), word(1, 9)])
        grants = self.arbitrate(older, newer)
        self.assertEqual(grants[0], word(0, 1))
        self.assertEqual(grants[1], word(1, 9))
        self.assertEqual(older.served, [True, False, True, True, True])
        self.assertEqual(newer.served, [False, True, True])

    def test_lowest_lane_chooses(self):
        older = fake_task([-1, -1])
        newer = fake_task([word(2, 5), word(2, 6), word(2, 5)])
        grants = self.arbitrate(older, newer)
        self.assertEqual(grants[2], word(2, 5))
        self.assertEqual(newer.served, [True, False, True])

    def test_eight_words_in_one_bank(self):
        older = fake_task([word(4, k) for k in range(8)])
        newer = fake_task([])
        self.arbitrate(older, newer)
        self.assertEqual(older.served, [True] + [False] * 7)


class EngineTest(unittest.TestCase):
    def level_work(self, classifier, width, height, seed=11):
        rgb = random_level(np.random.default_rng(seed), width, height)
        return schedule.levels_from_images([("level", rgb)], classifier)

    def test_pipeline_limit_without_reads(self):
        classifier = fixed_classifier(8, (15, 0, 0, 0))
        work = self.level_work(classifier, 480, 128)
        stats = schedule.simulate(work, classifier, 8)
        self.assertEqual(stats.replays, 0)
        self.assertEqual(stats.abandoned, 0)
        share = 4.0 * stats.retired * 8 / stats.evaluations
        self.assertLess(stats.tree_cycles, share + 0.05)
        self.assertGreaterEqual(stats.tree_cycles, share)

    def test_shared_words_need_no_replay(self):
        classifier = fixed_classifier(4, (2, 3, 5, 0))
        work = self.level_work(classifier, 252, 96)
        stats = schedule.simulate(work, classifier, 8)
        self.assertEqual(stats.replays, 0)
        self.assertEqual(stats.words_per_level(), [2.0, 2.0, 2.0, 2.0])

    def test_matches_functional_model(self):
        rng = np.random.default_rng(12)
        classifier = random_classifier(rng, 20)
        rgb = random_level(rng, 150, 90)
        model = hm.Model(lanes=7)
        model.words(hm.config_words(classifier))
        model.words(hm.level_words(0, rgb))
        work = schedule.levels_from_images([("level", rgb)], classifier)
        for mode in (False, True):
            stats = schedule.simulate(work, classifier, 7, pixel_rate=mode)
            self.assertEqual(stats.evaluations, model.evaluations[0])
            self.assertEqual(stats.levels[0].detections, len(model.records) - 1)
            self.assertEqual(stats.stalls + stats.busy <= stats.cycles, True)

    def test_full_output_buffer_stalls(self):
        classifier = fixed_classifier(1, (15, 0, 0, 0))
        work = self.level_work(classifier, 480, 64)
        stats = schedule.simulate(work, classifier, 8)
        self.assertEqual(stats.levels[0].detections, 113)
        self.assertGreater(stats.stalls, 0)


if __name__ == "__main__":
    unittest.main()
