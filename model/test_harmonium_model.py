import unittest

import numpy as np

from model import harmonium_model as hm


def scalar_luv(red, green, blue):
    x = (105 * red + 91 * green + 46 * blue) >> 8
    y = (54 * red + 183 * green + 19 * blue) >> 8
    z = (5 * red + 30 * green + 242 * blue) >> 8
    lum = hm.LTAB[y]
    d = x + 15 * y + 3 * z
    pu = 1023 if d == 0 else min(1023, 4096 * x // d)
    pv = 1023 if d == 0 else min(1023, 9216 * y // d)
    u = ((lum * (pu - 203) * 235) >> 16) + 96
    v = ((lum * (pv - 480) * 318) >> 16) + 136
    return lum, u, v


def random_classifier(rng, trees, reject=True):
    filters = []
    for f in range(hm.FILTERS):
        weights = tuple(int(w) for w in rng.integers(-1, 2, 9))
        filters.append(hm.Filter(int(rng.integers(0, 10)), weights, int(rng.integers(0, 4))))
    result = []
    for t in range(trees):
        nodes = [
            (int(rng.integers(0, 12)), int(rng.integers(0, 16)), int(rng.integers(0, 8)), int(rng.integers(-40, 40)))
            for _ in range(15)
        ]
        leaves = [int(v) for v in rng.integers(-300, 300, 16)]
        cascade = -150 * (t + 1) if reject else -(1 << 18)
        result.append(hm.Tree(nodes, leaves, cascade))
    return hm.Classifier(filters, result)


def random_level(rng, width, height):
    return rng.integers(0, 256, (height, width, 3))


class ColourTest(unittest.TestCase):
    def test_table_edges(self):
        self.assertEqual(len(hm.LTAB), 256)
        self.assertEqual(hm.LTAB[0], 0)
        self.assertEqual(hm.LTAB[1], 9)
        self.assertEqual(hm.LTAB[2], 18)
        self.assertEqual(hm.LTAB[3], 26)
        self.assertEqual(hm.LTAB[255], 255)
        self.assertTrue(all(a <= b for a, b in zip(hm.LTAB, hm.LTAB[1:])))

    def test_table_has_no_tie(self):
        # a value within rounding noise of .5 would make the table depend on the platform
        for y in range(256):
            t = y / 255.0
            lstar = 116.0 * t ** (1.0 / 3.0) - 16.0 if t > 0.008856 else 903.3 * t
            value = 2.55 * lstar + 0.5
            self.assertGreater(abs(value - round(value)), 1e-6)

    def test_black_and_white(self):
        self.assertEqual([int(c) for c in hm.luv(0, 0, 0)], [0, 96, 136])
        self.assertEqual([int(c) for c in hm.luv(255, 255, 255)], [255, 94, 136])

    def test_against_scalar(self):
        rng = np.random.default_rng(1)
        colours = rng.integers(0, 256, (4000, 3))
        corners = np.array([[r, g, b] for r in (0, 1, 255) for g in (0, 1, 255) for b in (0, 1, 255)])
        colours = np.concatenate([colours, corners])
        lum, u, v = hm.luv(colours[:, 0], colours[:, 1], colours[:, 2])
        for k, (r, g, b) in enumerate(colours.tolist()):
            expected = scalar_luv(r, g, b)
            self.assertEqual(
                (int(lum[k]), int(u[k]), int(v[k])),
                (expected[0], min(255, max(0, expected[1])), min(255, max(0, expected[2]))),
            )


class GradientTest(unittest.TestCase):
    def test_borders_replicated(self):
        lum = np.array([[10, 20, 40, 80], [15, 25, 45, 85], [30, 20, 10, 0]])
        gx, gy, _ = hm.gradient(lum)
        self.assertEqual(gx[0].tolist(), [10, 30, 60, 40])
        self.assertEqual(gx[2].tolist(), [-10, -20, -20, -10])
        self.assertEqual(gy[:, 0].tolist(), [5, 20, 15])
        self.assertEqual(gy[:, 3].tolist(), [5, -80, -85])

    def test_magnitude(self):
        lum = np.zeros((3, 3), dtype=np.int64)
        lum[1, 2] = 10
        lum[2, 1] = 3
        _, _, magnitude = hm.gradient(lum)
        self.assertEqual(int(magnitude[1, 1]), 10 + ((3 * 3) >> 3))
        lum = np.array([[0, 0, 0], [0, 0, 255], [0, 255, 0]])
        _, _, magnitude = hm.gradient(lum)
        self.assertEqual(int(magnitude[1, 1]), 255)

    def test_orientation_boundaries(self):
        cases = [
            (1024, 590, 0), (1024, 591, 1), (1024, 1773, 1), (1024, 1774, 2),
            (1024, -590, 5), (1024, -591, 4), (1024, -1773, 4), (1024, -1774, 3),
            (-1024, 591, 4), (-1024, -591, 1), (-1024, 0, 0), (1024, 0, 0),
            (0, 5, 2), (0, -5, 2), (0, 0, 2),
        ]
        for gx, gy, expected in cases:
            self.assertEqual(int(hm.orientation_bin(gx, gy)), expected, (gx, gy))

    def test_orientation_channels(self):
        rng = np.random.default_rng(2)
        channels = hm.pixel_channels(random_level(rng, 16, 12))
        magnitude = channels[3]
        self.assertTrue(np.array_equal(channels[4:].sum(axis=0), magnitude))
        self.assertTrue(((channels[4:] > 0).sum(axis=0) <= 1).all())


class CellFilterTest(unittest.TestCase):
    def test_cell_rounding(self):
        rgb = np.zeros((8, 9, 3), dtype=np.int64)
        cells = hm.cell_values(rgb)
        self.assertEqual(cells.shape, (10, 2, 2))
        lum = np.zeros((4, 4), dtype=np.int64)
        lum[0, 0] = 8
        self.assertEqual(int((lum.sum() + 8) >> 4), 1)
        lum[0, 0] = 7
        self.assertEqual(int((lum.sum() + 8) >> 4), 0)

    def test_partial_cells_are_neighbours_only(self):
        rng = np.random.default_rng(3)
        rgb = random_level(rng, 37, 70)
        cells = hm.cell_values(rgb)
        self.assertEqual(cells.shape, (10, 17, 9))
        changed = rgb.copy()
        changed[68:, :] = 0
        changed[:, 36:] = 0
        other = hm.cell_values(changed)
        # only the gradient of the last whole row and column can see the partial pixels
        self.assertTrue(np.array_equal(cells[:, :16, :8], other[:, :16, :8]))
        self.assertTrue(np.array_equal(cells[:3], other[:3]))

    def test_filter_saturation(self):
        cells = np.full((10, 4, 4), 255, dtype=np.int64)
        plus = hm.Filter(0, (1,) * 9, 0)
        minus = hm.Filter(0, (-1,) * 9, 0)
        shifted = hm.Filter(0, (1,) * 9, 7)
        zero = hm.Filter(12, (1,) * 9, 0)
        filtered = hm.filter_cells(cells, [plus, minus, shifted, zero] * 3)
        self.assertEqual(int(filtered[0, 1, 1]), 127)
        self.assertEqual(int(filtered[1, 1, 1]), -128)
        self.assertEqual(int(filtered[2, 1, 1]), (9 * 255) >> 7)
        self.assertEqual(int(filtered[2, 0, 0]), (4 * 255) >> 7)
        self.assertEqual(int(filtered[2, 0, 1]), (6 * 255) >> 7)
        self.assertFalse(filtered[3].any())

    def test_filter_floor_shift(self):
        cells = np.zeros((10, 3, 3), dtype=np.int64)
        cells[2, 1, 1] = 1
        entry = hm.Filter(2, (0, 0, 0, 0, -1, 0, 0, 0, 0), 1)
        filtered = hm.filter_cells(cells, [entry] * 12)
        self.assertEqual(int(filtered[0, 1, 1]), -1)

    def test_filter_weight_positions(self):
        cells = np.zeros((10, 3, 3), dtype=np.int64)
        cells[5, 0, 2] = 7
        weights = [0] * 9
        weights[2] = 1
        filtered = hm.filter_cells(cells, [hm.Filter(5, tuple(weights), 0)] * 12)
        self.assertEqual(int(filtered[0, 1, 1]), 7)
        self.assertEqual(int(filtered[0].sum()), 7)


class CutLevelTest(unittest.TestCase):
    def test_row_rule(self):
        self.assertEqual(hm.complete_rows(68, 288), (16, 15, 0))
        self.assertEqual(hm.complete_rows(69, 288), (17, 16, 1))
        self.assertEqual(hm.complete_rows(0, 288), (0, 0, 0))
        self.assertEqual(hm.complete_rows(288, 288), (72, 72, 57))
        self.assertEqual(hm.complete_rows(287, 288), (71, 70, 55))
        self.assertEqual(hm.complete_rows(65, 66), (16, 16, 1))
        self.assertEqual(hm.complete_rows(64, 66), (15, 14, 0))
        self.assertEqual(hm.complete_rows(64, 64), (16, 16, 1))

    def _cut(self, rows):
        rng = np.random.default_rng(4)
        classifier = random_classifier(rng, 6, reject=False)
        rgb = random_level(rng, 480, 288)
        full = hm.Model()
        full.words(hm.config_words(classifier))
        full.words(hm.level_words(3, rgb))
        cut = hm.Model()
        cut.words(hm.config_words(classifier))
        cut.words(hm.level_words(3, rgb)[: 1 + 480 * rows])
        cut.word(hm.level_header(4, 32, 64))
        return full, cut

    def test_cut_after_68_rows_scores_nothing(self):
        full, cut = self._cut(68)
        self.assertEqual(cut.levels[0].window_rows, 0)
        self.assertEqual(cut.records, [hm.closing_record(hm.KIND_LEVEL_ERROR, 3, 0)])
        self.assertEqual(cut.evaluations, [0])

    def test_cut_after_69_rows_scores_row_zero(self):
        full, cut = self._cut(69)
        scored = cut.levels[0]
        self.assertEqual(scored.window_rows, 1)
        self.assertTrue(np.array_equal(scored.windows.scores, full.levels[0].windows.scores[:1]))
        detections = [r for r in full.records[:-1] if ((r >> 22) & 0x1FF) == 0]
        self.assertEqual(cut.records[:-1], detections)
        self.assertEqual(cut.records[-1], hm.closing_record(hm.KIND_LEVEL_ERROR, 3, len(detections)))

    def test_cut_scores_match_complete_rows(self):
        full, cut = self._cut(140)
        scored = cut.levels[0]
        rows = scored.window_rows
        self.assertEqual(rows, hm.complete_rows(140, 288)[2])
        self.assertTrue(np.array_equal(scored.filtered, full.levels[0].filtered[:, : scored.filtered.shape[1]]))
        self.assertTrue(np.array_equal(scored.windows.exit_tree, full.levels[0].windows.exit_tree[:rows]))


class ConfigTest(unittest.TestCase):
    def setUp(self):
        self.classifier = random_classifier(np.random.default_rng(5), 4)
        self.model = hm.Model()
        self.model.words(hm.config_words(self.classifier))
        self.assertTrue(self.model.configured)
        self.assertEqual(self.model.records, [])

    def kinds(self):
        return [(r >> 45) & 7 for r in self.model.records]

    def small_level(self, level=1):
        rgb = random_level(np.random.default_rng(6), 32, 64)
        self.model.words(hm.level_words(level, rgb))

    def test_rejected_header_drops_its_words(self):
        self.model.word(hm.config_header(hm.TARGET_FILTER, 10, 4))
        self.model.words([hm.config_data(0)] * 9)
        self.assertEqual(self.kinds(), [hm.KIND_CONFIG_ERROR, hm.KIND_STRAY_WORD])
        self.assertTrue(self.model.configured)

    def test_rejected_header_ends_at_other_word(self):
        self.model.word(hm.config_header(3, 0, 4))
        self.model.word(hm.config_data(0))
        self.model.word(hm.pixel_word(1, 2, 3))
        self.model.word(hm.config_data(0))
        self.assertEqual(self.kinds(), [hm.KIND_CONFIG_ERROR, hm.KIND_STRAY_WORD, hm.KIND_STRAY_WORD])

    def test_header_checks(self):
        bad = [
            hm.config_header(hm.TARGET_FILTER, 0, 0),
            hm.config_header(hm.TARGET_FILTER, 11, 2),
            hm.config_header(hm.TARGET_TREE, 500, 13),
            hm.config_header(hm.TARGET_TREE, 0, 0),
            hm.config_header(hm.TARGET_COUNT, 1, 1),
            hm.config_header(hm.TARGET_COUNT, 0, 2),
            hm.config_header(3, 0, 1),
        ]
        for word in bad:
            self.model.word(word)
        self.assertEqual(self.kinds(), [hm.KIND_CONFIG_ERROR] * len(bad))
        self.assertTrue(self.model.configured)

    def test_cut_tree_packet_unconfigures(self):
        self.model.words(hm.tree_packet([0, 0], start=8)[:-3])
        self.small_level()
        self.assertEqual(self.model.records, [
            hm.record(hm.KIND_CONFIG_ERROR),
            hm.closing_record(hm.KIND_LEVEL_ERROR, 1, 0),
        ])
        self.assertFalse(self.model.configured)
        self.assertEqual(self.model.tree_memory[8], 0)

    def test_cut_packet_keeps_written_entries(self):
        rows = [0x1234, 0x5678]
        self.model.words(hm.tree_packet(rows, start=8)[:-3])
        self.model.word(hm.pixel_word(0, 0, 0))
        self.assertEqual(self.model.tree_memory[8], 0x1234)
        self.assertEqual(self.kinds(), [hm.KIND_CONFIG_ERROR, hm.KIND_STRAY_WORD])

    def test_cut_by_pixel_reset(self):
        self.model.words(hm.filter_packet(self.classifier.filters[:2], start=0)[:3])
        self.model.pixel_reset()
        self.assertEqual(self.model.records, [hm.record(hm.KIND_CONFIG_ERROR), hm.record(hm.KIND_PIXEL_RESET)])
        self.assertFalse(self.model.configured)

    def test_bad_tree_count(self):
        for value in (0, 129, 255):
            self.model.words(hm.count_packet(value))
        self.model.words(hm.count_packet(0x102))
        self.assertEqual(self.kinds(), [hm.KIND_CONFIG_ERROR] * 3)
        self.assertTrue(self.model.configured)
        self.assertEqual(self.model.tree_count, 2)

    def test_partial_packet_keeps_configuration(self):
        self.model.words(hm.filter_packet(self.classifier.filters[3:4], start=3))
        self.assertTrue(self.model.configured)
        self.assertEqual(self.model.records, [])

    def test_reconfigure_needs_full_tables(self):
        self.model.core_reset()
        self.model.words(hm.filter_packet(self.classifier.filters))
        self.model.words(hm.count_packet(4))
        self.assertFalse(self.model.configured)
        self.model.words(hm.tree_packet(hm.classifier_rows(self.classifier)))
        self.assertTrue(self.model.configured)

    def test_strays_and_level_ranges(self):
        self.model.word(hm.pixel_word(1, 1, 1))
        self.model.word(hm.config_data(1))
        self.model.word(hm.level_header(9, 31, 64))
        self.model.word(hm.level_header(10, 32, 289))
        self.model.word(hm.level_header(11, 481, 100))
        self.assertEqual(self.model.records, [
            hm.record(hm.KIND_STRAY_WORD),
            hm.record(hm.KIND_STRAY_WORD),
            hm.closing_record(hm.KIND_LEVEL_ERROR, 9, 0),
            hm.closing_record(hm.KIND_LEVEL_ERROR, 10, 0),
            hm.closing_record(hm.KIND_LEVEL_ERROR, 11, 0),
        ])

    def test_data_word_inside_level(self):
        rgb = random_level(np.random.default_rng(6), 32, 64)
        words = hm.level_words(2, rgb)
        reference = hm.Model()
        reference.words(hm.config_words(self.classifier))
        reference.words(words)
        self.model.words(words[:100] + [hm.config_data(5)] + words[100:])
        self.assertEqual(self.model.records, [hm.record(hm.KIND_STRAY_WORD)] + reference.records)
        self.assertEqual((self.model.records[-1] >> 45) & 7, hm.KIND_END_OF_LEVEL)

    def test_level_cut_by_header_and_pixel_reset(self):
        rgb = random_level(np.random.default_rng(7), 32, 64)
        self.model.words(hm.level_words(5, rgb)[:200])
        self.model.words(hm.level_words(6, rgb)[:200])
        self.model.pixel_reset()
        self.assertEqual(self.model.records, [
            hm.closing_record(hm.KIND_LEVEL_ERROR, 5, 0),
            hm.closing_record(hm.KIND_LEVEL_ERROR, 6, 0),
            hm.record(hm.KIND_PIXEL_RESET, 6),
        ])
        self.assertTrue(self.model.configured)

    def test_core_reset_sends_nothing(self):
        rgb = random_level(np.random.default_rng(8), 32, 64)
        self.model.words(hm.level_words(5, rgb)[:200])
        self.model.core_reset()
        self.model.words(hm.level_words(5, rgb)[200:])
        self.small_level(7)
        self.assertEqual(self.kinds(), [hm.KIND_STRAY_WORD] * (len(rgb) * 32 + 1 - 200) + [hm.KIND_LEVEL_ERROR])


class RecordTest(unittest.TestCase):
    def test_detection_fields(self):
        value = hm.detection_record(17, 476, 224, -5)
        self.assertEqual(value >> 45, hm.KIND_DETECTION)
        self.assertEqual((value >> 40) & 0x1F, 17)
        self.assertEqual((value >> 31) & 0x1FF, 476)
        self.assertEqual((value >> 22) & 0x1FF, 224)
        self.assertEqual(value & 0x3FFFFF, 0x3FFFFB)
        self.assertEqual(hm.decode_record(value), "detection level 17 x 476 y 224 score -5")

    def test_closing_fields(self):
        value = hm.closing_record(hm.KIND_END_OF_LEVEL, 3, 6441, 123456)
        self.assertEqual(value, (1 << 45) | (3 << 40) | (6441 << 27) | 123456)
        self.assertEqual(hm.mask_busy(value), (1 << 45) | (3 << 40) | (6441 << 27))
        self.assertEqual(hm.mask_busy(hm.detection_record(1, 4, 8, -1)), hm.detection_record(1, 4, 8, -1))
        self.assertEqual(hm.record(hm.KIND_PIXEL_RESET, 9), (5 << 45) | (9 << 40))

    def test_stream_words(self):
        self.assertEqual(hm.level_header(17, 480, 288), (1 << 30) | (17 << 18) | (480 << 9) | 288)
        self.assertEqual(hm.config_header(1, 508, 4), (2 << 30) | (1 << 28) | (508 << 16) | 4)
        self.assertEqual(hm.config_data(0x1ABCD), (3 << 30) | 0xABCD)
        self.assertEqual(hm.pixel_word(1, 2, 3), 0x010203)

    def test_filter_entry(self):
        entry = hm.Filter(9, (1, -1, 0, 0, 1, -1, 1, 0, -1), 7)
        value = hm.filter_entry(entry)
        self.assertEqual(value & 0xF, 9)
        self.assertEqual((value >> 4) & 3, 1)
        self.assertEqual((value >> 6) & 3, 3)
        self.assertEqual((value >> 22) & 7, 7)
        self.assertEqual(hm.decode_filter_entry(value), entry)
        self.assertEqual(hm.decode_filter_entry(2 << 4).weights[0], 0)

    def test_tree_record(self):
        rng = np.random.default_rng(9)
        tree = random_classifier(rng, 1).trees[0]
        tree.cascade = -(1 << 18)
        tree.leaves[15] = -2048
        record = hm.tree_record(tree)
        self.assertEqual(hm.decode_tree_record(record), tree)
        self.assertEqual(record >> 496, 0)
        rows = hm.tree_rows(tree)
        self.assertEqual(sum(row << (128 * j) for j, row in enumerate(rows)), record)
        words = hm.tree_packet(rows, start=4)
        self.assertEqual(words[1] & 0xFFFF, rows[0] & 0xFFFF)
        self.assertEqual(words[8] & 0xFFFF, rows[0] >> 112)
        self.assertEqual(len(hm.config_words(hm.Classifier([], []))), 1 + 1 + 512 * 8 + 2)


class ScoringTest(unittest.TestCase):
    def test_model_against_trace(self):
        rng = np.random.default_rng(10)
        classifier = random_classifier(rng, 12)
        model = hm.Model(lanes=8)
        model.words(hm.config_words(classifier))
        rgb = random_level(rng, 70, 72)
        model.words(hm.level_words(2, rgb))
        result = model.levels[0]
        self.assertEqual(result.cells.shape, (18, 17, 10))
        self.assertEqual(result.filtered.shape, (12, 18, 17))
        self.assertEqual(result.windows.scores.shape, (3, 10))
        expected = []
        exits = np.zeros((3, 10), dtype=np.int64)
        for r in range(3):
            for c in range(10):
                trace = result.window_trace(r, c)
                exits[r, c] = trace[-1][0]
                if trace[-1][4] and len(trace) == len(classifier.trees):
                    expected.append(hm.detection_record(2, 4 * c, 4 * r, trace[-1][3]))
        self.assertEqual(model.records[:-1], expected)
        self.assertEqual(model.records[-1], hm.closing_record(hm.KIND_END_OF_LEVEL, 2, len(expected)))
        self.assertTrue(np.array_equal(exits, result.windows.exit_tree))
        total = 0
        for row in exits:
            total += (max(row[:8]) + 1) * 8 + (max(row[8:]) + 1) * 2
        self.assertEqual(model.evaluations, [total])

    def test_channel_above_eleven_reads_zero(self):
        filtered = np.full((12, 16, 8), 50, dtype=np.int64)
        tree = hm.Tree([(12, 0, 0, 1)] + [(0, 0, 0, 0)] * 14, list(range(16)), -(1 << 18))
        windows = hm.score_windows(filtered, hm.TreeArrays([tree]), 1)
        # 0 < 1 at the root goes left, then 50 >= 0 goes right three times to node 22, leaf 7
        self.assertEqual(int(windows.scores[0, 0]), 7)


if __name__ == "__main__":
    unittest.main()
