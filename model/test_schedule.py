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
        self.rejected = {}

    def live_at(self, time):
        return tuple(time < self.rejected.get(i, time + 1) for i in range(self.count))

    def valid_at(self, time):
        return True


def fake_task(words, level=0, late=False):
    count = len(words)
    task = schedule.Task.__new__(schedule.Task)
    task.group = FakeGroup(count)
    task.level = [level] * count
    task.served = [False] * count
    task.second = [False] * count
    task.late = [late] * count
    task.ghost = [0] * count
    task.done = [False] * count
    task.words = [[-1] * count for _ in range(4)]
    task.words[level] = words
    task.needed = [set(), set(), set(), set()]
    task.doomed = None
    return task


def fake_engine(time=0):
    engine = schedule.Engine.__new__(schedule.Engine)
    engine.stats = schedule.Stats(8)
    engine.time = time
    return engine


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
        engine = fake_engine()
        engine._requests(older, grants, True)
        engine._requests(newer, grants, False)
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

    def test_late_lane_asks_in_second_read_only(self):
        older = fake_task([])
        newer = fake_task([word(2, 5), word(2, 6)], level=1)
        newer.late[0] = True
        grants = self.arbitrate(older, newer)
        self.assertEqual(grants[2], word(2, 6))
        self.assertEqual(newer.served, [False, True])
        self.assertEqual(newer.second, [False, False])

    def test_late_lane_takes_a_first_read_of_its_word(self):
        older = fake_task([])
        newer = fake_task([word(2, 5), word(0, 3), word(2, 5)], level=2)
        newer.late[0] = True
        newer.late[1] = True
        grants = self.arbitrate(older, newer)
        self.assertEqual(grants[2], word(2, 5))
        self.assertIsNone(grants[0])
        self.assertEqual(newer.served, [True, False, True])

    def test_tree_zero_roots_wait_for_second_read(self):
        older = fake_task([word(1, 4)])
        newer = fake_task([word(1, 4), word(1, 4)], late=True)
        grants = self.arbitrate(older, newer)
        self.assertEqual(grants[1], word(1, 4))
        self.assertEqual(newer.served, [False, False])
        self.assertEqual(newer.needed[0], {word(1, 4)})
        engine = fake_engine()
        engine._requests(newer, [None] * schedule.BANKS, True)
        self.assertEqual(newer.served, [True, True])
        self.assertEqual(newer.second, [True, True])


class RejectionTest(unittest.TestCase):
    def select(self, task, time):
        slot = schedule.Slot()
        slot.task = task
        engine = fake_engine(time)
        engine._select(slot)
        return slot

    def test_rejected_lane_makes_one_last_request(self):
        # lane 0 took its byte from the second read, lane 1 from the first, lane 2 missed both
        task = fake_task([word(0, 1), word(1, 2), word(2, 3), -1], level=1)
        task.words[2] = [word(3, 4), word(4, 5), word(5, 6), -1]
        task.served = [True, True, False, True]
        task.second = [True, False, False, False]
        task.group.rejected = {0: 20, 1: 20, 2: 20}
        slot = self.select(task, 20)
        self.assertIs(slot.task, task)
        self.assertEqual(task.ghost, [2, 1, 1, 0])
        self.assertEqual(task.level, [2, 2, 1, 2])
        self.assertEqual(task.late, [True, False, False, False])

        engine = fake_engine(21)
        first = [None] * schedule.BANKS
        engine._requests(task, first, False)
        self.assertEqual(first, [None, None, word(2, 3), None, word(4, 5), None])
        second = [None] * schedule.BANKS
        engine._requests(task, second, True)
        self.assertEqual(second, [None, None, None, word(3, 4), None, None])
        self.assertEqual(task.done, [True, True, True, False])
        self.assertEqual(engine.stats.wasted, [2, 1])

    def test_lane_rejected_before_stage_2_asks_only_if_late(self):
        task = fake_task([word(0, 1), word(1, 2), -1], level=1)
        task.served = [True, True, True]
        task.second = [True, False, False]
        task.group.rejected = {0: 19, 1: 19}
        self.select(task, 20)
        self.assertEqual(task.ghost, [2, 0, 0])
        self.assertEqual(task.done, [False, True, False])

    def test_lane_rejected_a_pass_earlier_is_done(self):
        task = fake_task([word(0, 1), -1], level=1)
        task.served = [False, True]
        task.group.rejected = {0: 16}
        task.done = [True, False]
        self.select(task, 20)
        self.assertEqual(task.ghost, [0, 0])
        engine = fake_engine(21)
        grants = [None] * schedule.BANKS
        engine._requests(task, grants, False)
        engine._requests(task, grants, True)
        self.assertEqual(grants, [None] * schedule.BANKS)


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
        self.assertGreaterEqual(stats.tree_cycles, share)

        # The next group's tree 0 starts four cycles after the retire that ends a group, so each
        # exit leaves one slot idle for a pass. The rest is the start and end of the level.
        exits = sum(level.groups for level in stats.levels)
        idle = schedule.SLOTS * stats.busy - stats.slot_cycles
        self.assertGreaterEqual(idle, 4 * exits)
        self.assertLess(idle, 4 * exits + 8 * schedule.SLOTS)

    def test_exit_frees_the_table_entry_two_cycles_late(self):
        # Groups 0 to 3 start in cycles 0 to 3 and retire their only tree in cycles 16 to 19.
        # Group 4 takes the entry of group 0 in cycle 20 and retires in cycle 36.
        classifier = fixed_classifier(1, (15, 0, 0, 0), cascade=1 << 17)
        work = self.level_work(classifier, 188, 64)
        stats = schedule.simulate(work, classifier, 8)
        self.assertEqual(stats.levels[0].groups, 5)
        self.assertEqual(stats.busy, 37)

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
