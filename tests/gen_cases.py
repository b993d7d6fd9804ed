#!/usr/bin/env python3
import argparse
import copy
import math
import random
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import harmonium_model as hm  # noqa: E402

CASES = ROOT / "tests" / "cases"
REFERENCE = CASES / "reference"
WORKLOAD_LEVELS = [
    "frame_level00_480x288.hex",
    "frame_level02_404x242.hex",
    "frame_level16_120x72.hex",
    "frame_level17_110x66.hex",
]

# stimulus opcodes, as decoded by tb/harmonium_tb.sv
OP_END = 0x0
OP_WORD = 0x1
OP_PIXELS = 0x2
OP_SEED = 0x3
OP_IDLE = 0x4
OP_DRAIN = 0x5
OP_RESET = 0x6
OP_READY = 0x7
OP_GAPS = 0x8
OP_STRICT = 0x9
OP_FIGURE = 0xA
OP_MARK = 0xB
OP_FRAME = 0xC
OP_FRAME_SEND = 0xD
OP_CALL = 0xE
OP_SET = 0xF

RETURN = 0xFFFFFFFF

# expected record classes
DETECTION = 0
ENGINE_ORDERED = 1
PARSER_ORDERED = 2
PARSER_FREE = 3
OPTIONAL = 4
BARRIER = 5

FRAME_BANKS = 4

# the specification's limit on tree_cycles for the reference frames, in hundredths
TREE_CYCLES_LIMIT = 500

PIX_PERIOD = 13.468
CORE_PERIOD = 8.695

PIXEL_RESET = 1
CORE_RESET = 2
BOTH_RESETS = 3

NOW = 0
PIX_EDGE = 1
CORE_EDGE = 2
LAST_TRANSFER = 3

READY_HIGH = 0
READY_RANDOM = 1
READY_BURSTS = 2
READY_TOGGLE = 3
READY_LOW = 4

NO_CASCADE = -(1 << 18)

# the detection queue's output register and stored records
QUEUE_PLACES = 16

# Hang bound of a level, in clk_core cycles with det_ready high. The bench counts them from the end
# of the operation that sent the level's last word, or from the previous closing record if that
# arrives later, and fails when the level's closing record has not arrived by then.
#
# A window row needs 16 of the feature store's 17 filtered rows, so at most two window rows wait
# there unreleased, and the pixel FIFO, the channel unit and the filter bank hold the data of at
# most four more. After the last word the engine therefore scores at most the level's last six
# window rows. A tree's score lands at most 20 cycles after its first node read without replays,
# so 20 cycles for every tree that a group of those rows evaluates allows for one busy slot out of
# four, or four times the specification's average of 5.0. The read-back of the last filtered row
# adds three cycles a column, each detection one cycle in the queue, and 2000 cycles cover the
# pipelines, replays and the drain of the pixel FIFO.
BOUND_WINDOW_ROWS = 6
BOUND_TREE_CYCLES = 20
BOUND_COLUMN_CYCLES = 3
BOUND_PIPELINE = 2000

WORDS_PER_ENTRY = {hm.TARGET_FILTER: 2, hm.TARGET_TREE: 8, hm.TARGET_COUNT: 1, 3: 1}


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def microseconds(us):
    return int(math.ceil(us * 1000.0 / PIX_PERIOD))


def reference_name(header):
    return "frame_level%02d_%dx%d.hex" % ((header >> 18) & 0x1F, (header >> 9) & 0x1FF, header & 0x1FF)


def is_bad_header(word):
    if (word >> 30) & 3 != hm.TAG_LEVEL:
        return False
    width = (word >> 9) & 0x1FF
    height = word & 0x1FF
    return not (hm.MIN_WIDTH <= width <= hm.MAX_WIDTH and hm.MIN_HEIGHT <= height <= hm.MAX_HEIGHT)


class Stimulus:

    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.random = random.Random(seed)
        self.ops = []
        self.expected = []
        self.model = hm.Model(lanes=lanes)
        self.pixel_state = 1
        self.routines = {}
        self.labels = []
        self.settled = 0
        self.level_evaluations = 0
        self.words_since_snapshot = []
        self.snapshot_model = None
        self.snapshot_records = 0
        self.level_number = 0
        self.bounds = []
        self.results = 0
        self.op(OP_SET, (1 << 24) | lanes)

    # primitives

    def op(self, code, argument=0):
        self.ops.append((code, argument & 0xFFFFFFFF))

    def label(self, text):
        self.labels.append(text)
        self.op(OP_SET, len(self.labels))

    def feed(self, word):
        before = len(self.model.records)
        self.model.word(word)
        self.words_since_snapshot.append(word)
        self.collect(before, word)

    def collect(self, before, word=None):
        new = self.model.records[before:]
        results = self.model.levels[self.results:]
        self.results = len(self.model.levels)
        for index, record in enumerate(new):
            kind = (record >> 45) & 7
            if kind == hm.KIND_DETECTION:
                kind_class = DETECTION
            elif kind == hm.KIND_STRAY_WORD:
                kind_class = PARSER_FREE
            elif kind in (hm.KIND_CONFIG_ERROR, hm.KIND_PIXEL_RESET):
                kind_class = PARSER_ORDERED
            elif kind == hm.KIND_LEVEL_ERROR and word is not None and is_bad_header(word) and index == len(new) - 1:
                kind_class = PARSER_ORDERED
            else:
                kind_class = ENGINE_ORDERED
            self.expected.append((kind_class, hm.mask_busy(record)))
            if kind in (hm.KIND_END_OF_LEVEL, hm.KIND_LEVEL_ERROR):
                number = (record >> 40) & 0x1F
                result = next((result for result in results if result.level == number), None)
                if result is not None:
                    results.remove(result)
                self.bounds.append(self.closing_bound(result))

    def closing_bound(self, result):
        if result is None:
            return BOUND_PIPELINE
        group_trees = 0
        for row in result.windows.exit_tree[-BOUND_WINDOW_ROWS:]:
            for start in range(0, len(row), self.lanes):
                group_trees += int(row[start : start + self.lanes].max()) + 1
        return (BOUND_TREE_CYCLES * group_trees + BOUND_COLUMN_CYCLES * (result.width >> 2)
                + len(result.detections) + BOUND_PIPELINE)

    def arm(self):
        """Bounds of the levels that the last operation closed, from the end of that operation."""
        for bound in self.bounds:
            self.op(OP_SET, (8 << 24) | min(bound, 0xFFFFFF))
        self.bounds = []

    def number(self):
        # levels in flight together never share a number, so detections match their level
        self.level_number = (self.level_number + 1) % 32
        return self.level_number

    def evaluations(self):
        values = self.model.evaluations
        return sum(values) if isinstance(values, (list, tuple)) else int(values)

    # pixel stream

    def word(self, word):
        self.op(OP_WORD, word)
        self.feed(word)
        self.arm()

    def words(self, words):
        for word in words:
            self.word(word)

    def seed(self, value):
        self.pixel_state = value & 0xFFFFFFFF or 1
        self.op(OP_SEED, self.pixel_state)

    def pixels(self, count):
        if count <= 0:
            return
        self.op(OP_PIXELS, count)
        for _ in range(count):
            self.pixel_state = xorshift(self.pixel_state)
            self.feed(self.pixel_state & 0xFFFFFF)
        self.arm()

    def level(self, number, width, height, pixels=None, seed=None):
        """A level of pseudo-random pixels made by the bench, optionally cut after pixels words."""
        self.word(hm.level_header(number, width, height))
        self.seed(seed if seed is not None else self.random.getrandbits(32))
        self.pixels(width * height if pixels is None else pixels)

    def image_level(self, number, rgb):
        for word in hm.level_words(number, rgb):
            self.word(word)

    def routine(self, key, words):
        if key not in self.routines:
            self.routines[key] = [words, []]
        self.routines[key][1].append(len(self.ops))
        self.op(OP_CALL, 0)
        for word in words:
            self.feed(word)
        self.arm()

    def configure(self, classifier, key=None):
        self.routine(key or id(classifier), hm.config_words(classifier))

    def reference_level(self, bank, path):
        """A level of the reference pyramid, read by the bench from the reference model's own file."""
        if not 0 <= bank < FRAME_BANKS:
            raise ValueError(f"{self.name}: the testbench has {FRAME_BANKS} frame banks")
        words = [int(line, 16) for line in path.read_text().split()]
        header = words[0]
        width = (header >> 9) & 0x1FF
        height = header & 0x1FF
        if len(words) != 1 + width * height or path.name != reference_name(header):
            raise ValueError(f"{path} is not a whole level")
        self.op(OP_SET, (4 << 24) | (width << 9) | height)
        self.op(OP_SET, (5 << 24) | (bank << 5) | ((header >> 18) & 0x1F))
        self.op(OP_FRAME, bank << 28)
        self.op(OP_FRAME_SEND, len(words))
        for word in words:
            self.feed(word)
        self.arm()

    # timing and handshakes

    def idle(self, cycles):
        if cycles > 0:
            self.op(OP_IDLE, cycles)

    def pause(self, us=3.0):
        self.idle(microseconds(us))

    def drain(self):
        self.op(OP_DRAIN, len(self.expected))
        self.settled = len(self.expected)

    def ready(self, mode, probability=0, burst=0):
        self.op(OP_READY, (mode << 28) | ((burst & 0xFF) << 8) | (probability & 0xFF))

    def gaps(self, probability, longest=1):
        self.op(OP_GAPS, ((longest & 0xFFFF) << 8) | (probability & 0xFF))

    def strict(self, on):
        self.op(OP_STRICT, 1 if on else 0)

    def mark(self):
        self.op(OP_MARK)
        self.level_evaluations = self.evaluations()

    def figure(self, plain=False):
        count = self.evaluations() - self.level_evaluations
        if count <= 0:
            raise ValueError(f"{self.name}: figure with no tree evaluations")
        self.op(OP_FIGURE, ((1 if plain else 0) << 28) | count)

    def limits(self, time_us, watchdog_us=1000):
        self.op(OP_SET, (2 << 24) | int(time_us))
        self.op(OP_SET, (3 << 24) | int(watchdog_us))

    # resets

    def snapshot(self):
        """Model state from which reset outcomes with fewer arrived words are replayed."""
        levels = self.model.levels
        self.model.levels = []
        self.snapshot_model = copy.deepcopy(self.model)
        self.model.levels = levels
        self.snapshot_records = len(self.model.records)
        self.words_since_snapshot = []

    def reset_op(self, which, reference=NOW, offset=0.0, length=8, offer=False):
        tenths = int(round(offset * 10))
        if not 0 <= tenths < 2048:
            raise ValueError(f"{self.name}: reset offset {offset} ns out of range")
        if length < 8:
            raise ValueError(f"{self.name}: reset shorter than the minimum")
        self.op(OP_RESET, which | (reference << 2) | (int(offer) << 4) | (tenths << 5) | (length << 16))

    def replay_pixel_reset(self, dropped):
        alternative = copy.deepcopy(self.snapshot_model)
        kept = self.words_since_snapshot[: len(self.words_since_snapshot) - dropped]
        for word in kept:
            alternative.word(word)
        alternative.pixel_reset()
        return [hm.mask_busy(record) for record in alternative.records[self.snapshot_records:]]

    def pixel_reset(self, reference=NOW, offset=0.0, length=8, offer=False, unsettled=0):
        """A pixel reset. With unsettled > 0 up to that many of the last words may still be in the FIFO,
        and the case must give the same records whether or not they arrived."""
        if unsettled:
            if self.snapshot_model is None or len(self.words_since_snapshot) < unsettled:
                raise ValueError(f"{self.name}: no snapshot {unsettled} words before the pixel reset")
            outcomes = {tuple(self.replay_pixel_reset(dropped)) for dropped in range(unsettled + 1)}
            if len(outcomes) != 1:
                raise ValueError(f"{self.name}: pixel reset outcome depends on the words in flight ({self.labels[-1]})")
        self.reset_op(PIXEL_RESET, reference, offset, length, offer)
        before = len(self.model.records)
        self.model.pixel_reset()
        self.collect(before)
        self.arm()
        self.snapshot_model = None
        self.words_since_snapshot = []

    def core_reset(self, both=False, reference=NOW, offset=0.0, length=8, offer=False):
        """A core reset. Records not yet drained, and detections of the open level, may or may not arrive."""
        possible = []
        if self.model.level is not None:
            levels = self.model.levels
            self.model.levels = []
            alternative = copy.deepcopy(self.model)
            self.model.levels = levels
            before = len(alternative.records)
            alternative.pixel_reset()
            possible = [record for record in alternative.records[before:] if (record >> 45) & 7 == hm.KIND_DETECTION]
        for index in range(self.settled, len(self.expected)):
            self.expected[index] = (OPTIONAL, self.expected[index][1])
        self.expected += [(OPTIONAL, record) for record in possible]
        self.expected.append((BARRIER, 0))
        self.settled = len(self.expected)
        self.reset_op(BOTH_RESETS if both else CORE_RESET, reference, offset, length, offer)
        self.model.core_reset()
        self.snapshot_model = None
        self.words_since_snapshot = []

    # output

    def readme(self):
        width = max(len(text) for text in self.labels + ["Content"])
        rule = "====  " + "=" * width
        lines = [
            self.name,
            "=" * len(self.name),
            "",
            "These files are generated from the reference model by ``python3 tests/gen_cases.py`` and must not be edited.",
            f"They drive the testbench run ``+test={self.name}``, and their formats are given in the",
            "Harmonium-PDET testbench document, section Case files.",
            "The testbench prints the number of the case in which a check fails.",
            "",
            rule,
            "Case  " + "Content",
            rule,
        ]
        lines += [f"{number:<4}  {text}" for number, text in enumerate(self.labels, 1)]
        lines += [rule, ""]
        return "\n".join(lines)

    def finish(self, folder):
        self.op(OP_END)
        for words, calls in self.routines.values():
            start = len(self.ops)
            for call in calls:
                self.ops[call] = (OP_CALL, start)
            for word in words:
                self.op(OP_WORD, word)
            self.op(OP_CALL, RETURN)
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stimulus.hex", "w") as out:
            for code, argument in self.ops:
                out.write(f"{code:01x}{argument:08x}\n")
        with open(folder / "expected.hex", "w") as out:
            for kind_class, record in self.expected:
                out.write(f"{kind_class:01x}{record:012x}\n")
        (folder / "README.rst").write_text(self.readme())
        detections = sum(1 for kind_class, _ in self.expected if kind_class == DETECTION)
        return f"{self.name}: {len(self.ops)} ops, {len(self.expected)} records ({detections} detections)"


# classifiers

def random_filters(rng):
    filters = []
    for index in range(hm.FILTERS):
        base = rng.randrange(10) if index != 11 else 12
        weights = tuple(rng.choice((-1, 0, 0, 1)) for _ in range(9))
        if not any(weights):
            weights = (0, 0, 0, 0, 1, 0, 0, 0, 0)
        filters.append(hm.Filter(base, weights, rng.randrange(4)))
    return filters


def random_trees(rng, count, node_spread=40, leaf_spread=200):
    trees = []
    for _ in range(count):
        nodes = []
        for _ in range(15):
            channel = rng.randrange(12) if rng.random() > 0.05 else rng.randrange(12, 16)
            nodes.append((channel, rng.randrange(16), rng.randrange(8), rng.randint(-node_spread, node_spread)))
        leaves = [rng.randint(-leaf_spread, leaf_spread) for _ in range(16)]
        trees.append(hm.Tree(nodes, leaves, NO_CASCADE))
    return trees


def quantizer(channel, dy, dx, step, offset=0, span=64):
    """A tree that reads one feature at every node and bins it by binary search, so that its leaf rises with the value."""
    nodes = []
    for node in range(15):
        depth = (node + 1).bit_length() - 1
        position = node - (2 ** depth - 1)
        nodes.append((channel, dy, dx, (2 * position + 1) * span // 2 ** (depth + 1) + offset))
    return hm.Tree(nodes, [step * k for k in range(16)], NO_CASCADE)


def row_zero_classifier():
    """Identity filters on O4 and O5 read in filtered row 0 at every dx by staggered quantizers, so that a
    changed value of channel 8 or 9 in cell row 0 changes the score of every window that covers it."""
    centre = (0, 0, 0, 0, 1, 0, 0, 0, 0)
    filters = [hm.Filter(8, centre, 0), hm.Filter(9, centre, 0)]
    filters += [hm.Filter(base, centre, 0) for base in range(10)]
    trees = [quantizer(t % 2, 0, (t // 2) % 8, 1 + t % 7, t // 16) for t in range(64)]
    return hm.Classifier(filters, trees)


def cell_classifier():
    """Halved identity filters on channels 0 to 4 read by quantizers at every dy and at spread dx, so that a
    changed value of L, U, V, M or the first orientation bin in any cell row changes a window's score."""
    centre = (0, 0, 0, 0, 1, 0, 0, 0, 0)
    filters = [hm.Filter(base % 5, centre, 1) for base in range(hm.FILTERS)]
    trees = [quantizer(t % 5, (t // 5) % 16, (3 * t) % 8, 1, 0, 128) for t in range(80)]
    return hm.Classifier(filters, trees)


def queue_classifier():
    """Halved identity filters on every channel, each read at dy 0 by two staggered quantizers with bins of 4,
    so that any filtered byte of 0 to 127 that changes by 4 changes the score of every window that reads it."""
    centre = (0, 0, 0, 0, 1, 0, 0, 0, 0)
    filters = [hm.Filter(base % hm.BASE_CHANNELS, centre, 1) for base in range(hm.FILTERS)]
    trees = [quantizer(channel, 0, 0, 1, offset) for channel in range(hm.FILTERS) for offset in (0, 64)]
    return hm.Classifier(filters, trees)


def sample_image(seed, width=160, height=96):
    state = seed or 1
    values = []
    for _ in range(width * height):
        state = xorshift(state)
        values.append(state & 0xFFFFFF)
    values = np.array(values, dtype=np.int64).reshape(height, width)
    return np.stack([(values >> 16) & 0xFF, (values >> 8) & 0xFF, values & 0xFF], axis=-1)


def tune_cascade(classifier, rgb, rejection):
    """Cascade thresholds that reject about the given share of live windows at each tree."""
    cells = hm.cell_values(rgb)
    filtered = hm.filter_cells(cells, classifier.filters)
    window_rows = filtered.shape[1] - hm.WINDOW_ROWS + 1
    result = hm.score_windows(filtered, classifier.arrays(), window_rows, keep_paths=True)
    running = np.cumsum(result.leaves, axis=0)
    live = np.ones(running.shape[1:], dtype=bool)
    for t, tree in enumerate(classifier.trees):
        share = rejection[t] if isinstance(rejection, (list, tuple)) else rejection
        if share <= 0 or not live.any():
            tree.cascade = NO_CASCADE
            continue
        threshold = int(np.floor(np.quantile(running[t][live], share)))
        tree.cascade = threshold
        live &= running[t] >= threshold
    return classifier


def random_classifier(seed, trees, rejection, node_spread=40):
    rng = random.Random(seed)
    classifier = hm.Classifier(random_filters(rng), random_trees(rng, trees, node_spread))
    return tune_cascade(classifier, sample_image(seed), rejection)


# runs

def reference_words(name):
    path = REFERENCE / name
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing; the reference model writes it")
    return [int(line, 16) for line in path.read_text().split()]


def run_workload(lanes):
    s = Stimulus("workload", lanes, 1)
    s.limits(30000, 3000)
    s.label("reference classifier")
    s.words(reference_words("classifier.hex"))
    s.drain()
    s.pause(1)

    s.label("reference levels back to back, 480x288 then 404x242 and the two smallest")
    s.mark()
    for bank, name in enumerate(WORKLOAD_LEVELS):
        path = REFERENCE / name
        if not path.exists():
            raise FileNotFoundError(f"{path} is missing; the reference model writes it")
        s.reference_level(bank, path)
    s.drain()
    s.op(OP_SET, (6 << 24) | TREE_CYCLES_LIMIT)
    s.figure()
    return s


def run_pyramid(lanes):
    s = Stimulus("pyramid", lanes, 2)
    s.limits(20000)
    classifier = random_classifier(21, 24, 0.04)
    s.label("random classifier of 24 trees")
    s.configure(classifier)

    s.label("104x64 then 32x64 back to back, tree_cycles")
    s.drain()
    s.mark()
    s.level(1, 104, 64)
    s.level(2, 32, 64)
    s.level(3, 104, 64)
    s.drain()
    s.figure(plain=True)

    s.label("mixed sizes back to back")
    for number, (width, height) in enumerate([(150, 64), (37, 66), (33, 64), (118, 81), (93, 65)], 4):
        s.level(number, width, height)
    s.drain()

    s.label("pyramid of 18 levels")
    for number in range(18):
        width = 32 + number % 7
        height = 64 + number % 3
        s.level(number, width, height)
    s.drain()
    return s


def run_pixel_rate(lanes):
    s = Stimulus("pixel_rate", lanes, 3)
    s.limits(20000)
    classifier = random_classifier(31, 4, 0.3)
    s.label("light classifier of 4 trees")
    s.configure(classifier)
    s.drain()
    s.pause(2)

    # wide levels of 4 modulo 8 back to back load the FIFO at the level change
    levels = [(32, 64), (36, 64), (108, 64), (116, 64), (480, 68), (32, 64), (36, 72), (116, 64), (436, 64), (428, 64)]
    for number, (width, height) in enumerate(levels):
        s.label(f"{width}x{height} at a pixel every clk_pix")
        s.strict(True)
        s.level(number, width, height)
    s.strict(False)
    s.drain()

    # The read-back of the last filtered row of these widths ends while the first cell row of the
    # narrow level is written into row_ram, and the classifier sees channels 8 and 9 of that row.
    # Its 64 trees fill the feature store, so pix_ready may fall here.
    s.label("row-0 classifier of 64 trees")
    s.configure(row_zero_classifier())
    s.drain()
    s.pause(2)

    # At 65 columns the end-of-level token of the read-back waits for output room until 21 cycles
    # after the last column. One idle clk_pix period before 36x64 makes the write of its first cell
    # start in that wait, so an end token taken in the middle of that write would lose channels 8 and 9.
    s.label("260x64, one idle clk_pix period and 36x64, read-back against the next level")
    s.level(len(levels), 260, 64)
    s.idle(1)
    s.level(len(levels) + 1, 36, 64)
    for number, (width, height) in enumerate([(276, 64), (32, 64)], len(levels) + 2):
        s.label(f"{width}x{height} without gaps, read-back against the next level")
        s.level(number, width, height)
    s.drain()

    # The narrow level's first cells wait for the read-back of the wide level, while the channel
    # unit keeps reading and writing line_ram.
    s.label("channels 0 to 4 at every row, 200x64 then 40x64 without gaps")
    s.configure(cell_classifier())
    s.drain()
    s.level(len(levels) + 4, 200, 64)
    s.level(len(levels) + 5, 40, 64)
    s.drain()
    return s


def run_config(lanes):
    s = Stimulus("config", lanes, 4)
    s.limits(20000)
    base = random_classifier(41, 16, 0.05)

    s.label("configure, then a level")
    s.configure(base)
    s.level(1, 64, 64, seed=1001)

    s.label("tree 0 rewritten between levels")
    changed = copy.deepcopy(base)
    rng = random.Random(42)
    changed.trees[0] = random_trees(rng, 1)[0]
    changed.trees[0].cascade = base.trees[0].cascade
    s.words(hm.tree_packet(hm.tree_rows(changed.trees[0]), 0))
    s.level(2, 64, 64, seed=1001)

    s.label("tree count changed between levels")
    s.words(hm.count_packet(5))
    s.level(3, 64, 64, seed=1001)
    s.words(hm.count_packet(16))
    s.level(4, 64, 64, seed=1001)

    s.label("one filter changed between levels")
    filters = list(changed.filters)
    filters[3] = hm.Filter(1, (1, 0, -1, 1, 0, -1, 1, 0, -1), 1)
    s.words([hm.config_header(hm.TARGET_FILTER, 3, 1), hm.config_data(hm.filter_entry(filters[3])),
             hm.config_data(hm.filter_entry(filters[3]) >> 16)])
    s.level(5, 64, 64, seed=1001)

    s.label("tree 0 row 0 only, while a level is scored")
    rows = hm.tree_rows(base.trees[0])
    s.level(6, 64, 64, seed=1002)
    s.words(hm.tree_packet(rows[:1], 0))
    s.level(7, 64, 64, seed=1002)
    s.words(hm.tree_packet(rows[1:4], 1))
    s.level(8, 64, 64, seed=1002)

    s.label("last tree rows and tree count 128")
    big = random_classifier(43, 128, 0.02)
    s.configure(big)
    s.level(9, 64, 64, seed=1003)
    s.drain()
    return s


def run_backpressure(lanes):
    s = Stimulus("backpressure", lanes, 5)
    s.limits(20000)
    classifier = random_classifier(51, 12, 0.01)
    s.label("many detections")
    s.configure(classifier)

    s.label("random gaps and det_ready stalls")
    s.gaps(40, 6)
    s.ready(READY_RANDOM, 128)
    s.level(1, 100, 72)
    s.level(2, 64, 64)
    s.ready(READY_BURSTS, 20, 200)
    s.level(3, 150, 64)
    s.level(4, 40, 70)
    s.ready(READY_BURSTS, 60, 250)
    s.level(5, 60, 68)
    s.ready(READY_LOW)
    s.word(hm.config_data(0))
    s.pause(30)
    s.ready(READY_TOGGLE)
    s.level(6, 120, 64)
    s.gaps(0)
    s.ready(READY_HIGH)
    s.drain()

    # Level 7 gives more detections than the queue has places, so with det_ready low the engine
    # stops inside it after its last row is written. Level 8, cut with no pixel, is then written as
    # the second level, and the start of level 9 must wait until level 7 has closed.
    s.label("det_ready held low from the start of a level of 17 detections, which is still scored when a "
            "level cut with no pixel and a further level follow")
    rng = random.Random(57)
    s.configure(hm.Classifier(random_filters(rng), random_trees(rng, 2)))
    s.ready(READY_LOW)
    before = len(s.expected)
    s.level(7, 96, 64)
    if len(s.expected) - before <= QUEUE_PLACES:
        raise ValueError(f"{s.name}: level 7 gives {len(s.expected) - before} records, which the queue holds")
    s.level(8, 32, 64, pixels=0)
    s.level(9, 32, 64)
    s.pause(250)
    s.ready(READY_HIGH)
    s.drain()
    return s


def run_resets(lanes):
    s = Stimulus("resets", lanes, 6)
    s.limits(20000)
    classifier = random_classifier(61, 12, 0.04)

    s.label("pixel reset in mid-traffic, word offered through it")
    s.configure(classifier)
    s.level(1, 96, 80)
    s.word(hm.level_header(2, 96, 80))
    s.seed(0x2468)
    s.pixels(96 * 30 + 30)
    s.snapshot()
    s.pixels(30)
    s.pixel_reset(offer=True, unsettled=20)
    s.level(3, 64, 64)
    s.drain()

    s.label("core reset in mid-traffic, first word at first ready, det_ready toggling")
    s.level(4, 96, 80)
    s.drain()
    s.word(hm.level_header(5, 96, 80))
    s.seed(0x1357)
    s.pixels(96 * 40 + 17)
    s.ready(READY_TOGGLE)
    s.core_reset(offer=True)
    s.configure(classifier)
    s.ready(READY_HIGH)
    s.level(6, 64, 64)
    s.drain()

    s.label("both resets at the minimum length from random starts")
    rng = random.Random(66)
    for number in range(3):
        width = rng.choice((40, 64, 96))
        s.word(hm.level_header(10 + number, width, 64))
        s.seed(rng.getrandbits(32))
        s.pixels(rng.randrange(width * 64))
        s.core_reset(both=True, reference=rng.choice((PIX_EDGE, CORE_EDGE)), offset=rng.uniform(0, 13.4), offer=(number % 2 == 0))
        s.configure(classifier)
        s.level(20 + number, 48, 64)
        s.drain()

    s.label("core reset while a configuration packet is open")
    s.words(hm.config_words(classifier)[:700])
    s.core_reset(offer=True)
    s.level(27, 64, 64)
    s.configure(classifier)
    s.level(28, 64, 64)
    s.drain()

    s.label("pixel reset in a level that is still being scored")
    s.level(29, 96, 80)
    s.word(hm.level_header(30, 96, 72))
    s.snapshot()
    s.seed(77)
    s.pixels(96 * 20)
    s.pause(20)
    s.pixel_reset(offer=True, unsettled=16)
    s.level(31, 96, 64)
    s.drain()

    s.label("unread words discarded by a pixel reset with no level open")
    s.ready(READY_LOW)
    s.words([hm.config_data(0)] * 16)
    s.word(hm.config_header(3, 0, 500))
    s.words([hm.config_data(index) for index in range(10)])
    s.pause(3)
    s.pixel_reset()
    s.pause(2)
    s.ready(READY_HIGH)
    s.drain()
    s.level(32, 64, 64)

    s.label("pixel reset with the core idle, then a word at first ready")
    s.drain()
    s.pause(3)
    s.pixel_reset(offer=True)
    s.level(33, 40, 64)
    s.drain()
    return s


def run_reset_sweep(lanes):
    s = Stimulus("reset_sweep", lanes, 7)
    s.limits(20000)
    classifier = random_classifier(71, 6, 0.2)
    s.configure(classifier)
    s.level(1, 40, 64)
    s.drain()

    s.label("pixel reset swept over the crossing of a pixel word")
    offset = 0.3
    number = 2
    while offset < 130:
        s.word(hm.level_header(number, 40, 64))
        s.pause(2)
        s.snapshot()
        s.word(0x00123456 ^ number)
        s.pixel_reset(reference=LAST_TRANSFER, offset=offset, unsettled=1)
        offset += CORE_PERIOD / 2 + 0.07
        number = 2 + (number - 1) % 20
    s.drain()

    s.label("pixel reset just before a clk_core edge with the FIFO empty")
    for pointer in range(1, 17):
        s.words([hm.config_data(pointer)] * pointer)
        s.drain()
        s.pause(1)
        s.pixel_reset(reference=CORE_EDGE, offset=CORE_PERIOD - 0.1 * (1 + pointer % 5))
    s.drain()
    for pointer in range(1, 9):
        s.words([hm.config_data(pointer)] * (pointer + 3))
        s.drain()
        s.pause(1)
        s.pixel_reset(reference=PIX_EDGE, offset=0.1 * pointer)
    s.drain()

    s.label("core reset swept over the crossing of a stray pixel word")
    offset = 0.3
    while offset < 130:
        s.word(0x00ABCDEF)
        s.core_reset(reference=LAST_TRANSFER, offset=offset)
        offset += CORE_PERIOD / 2 + 0.11
    s.configure(classifier)
    s.level(3, 40, 64)
    s.drain()

    s.label("both resets swept over the crossing of a stray pixel word")
    offset = 0.5
    while offset < 130:
        s.word(0x00FEDCBA)
        s.core_reset(both=True, reference=LAST_TRANSFER, offset=offset)
        offset += PIX_PERIOD / 2 + 0.13
    s.configure(classifier)

    s.label("pixel reset swept over the crossing of a tree packet word")
    offset = 0.3
    while offset < 130:
        s.word(hm.config_header(hm.TARGET_TREE, 0, 2))
        s.words([hm.config_data(0)] * 3)
        s.pause(2)
        s.snapshot()
        s.word(hm.config_data(1))
        s.pixel_reset(reference=LAST_TRANSFER, offset=offset, unsettled=1)
        offset += CORE_PERIOD + 0.09
    s.configure(classifier)
    s.level(4, 40, 64)
    s.drain()
    return s


def run_malformed(lanes):
    s = Stimulus("malformed", lanes, 8)
    s.limits(20000)
    classifier = random_classifier(81, 10, 0.05)
    s.configure(classifier)

    gaps = [0, microseconds(1), microseconds(30)]

    s.label("stray words outside levels, with gaps of 0, 1 and 30 us")
    for gap in gaps:
        s.level(s.number(), 32, 64)
        s.idle(gap)
        s.word(0x00112233)
        s.idle(gap)
        s.word(hm.config_data(0x55))
        s.idle(gap)
        s.level(s.number(), 32, 64)
    s.drain()

    s.label("short levels cut by a header, a configuration header and a pixel reset")
    for gap in gaps:
        s.level(s.number(), 40, 80, pixels=40 * 33 + 5)
        s.idle(gap)
        s.level(s.number(), 40, 72, pixels=40 * 70)
        s.idle(gap)
        s.words(hm.count_packet(10))
        s.level(s.number(), 32, 64, pixels=32 * 64 - 1)
        s.pause(3)
        s.pixel_reset()
    s.drain()

    s.label("long levels, the extra pixels are strays")
    for gap in gaps:
        s.level(s.number(), 32, 64)
        s.idle(gap)
        s.seed(99)
        s.pixels(3)
        s.level(s.number(), 36, 64)
    s.drain()

    s.label("data words inside a level are strays and the level goes on")
    s.word(hm.level_header(s.number(), 64, 64))
    s.seed(123)
    s.pixels(64 * 20)
    s.word(hm.config_data(7))
    s.pixels(64 * 44)
    s.drain()

    s.label("headers out of range")
    for width, height in [(31, 64), (481, 64), (32, 63), (32, 289), (0, 0), (511, 511)]:
        s.word(hm.level_header(s.number(), width, height))
        s.seed(5)
        s.pixels(2)
    s.level(s.number(), 32, 64)
    s.level(s.number(), 64, 64, pixels=64 * 40)
    s.word(hm.level_header(s.number(), 20, 64))
    s.level(s.number(), 32, 64)
    s.drain()

    s.label("configuration headers out of range")
    for header in [hm.config_header(0, 10, 4), hm.config_header(0, 0, 0), hm.config_header(0, 12, 1),
                   hm.config_header(1, 500, 13), hm.config_header(1, 0, 513), hm.config_header(2, 1, 1),
                   hm.config_header(2, 0, 2), hm.config_header(3, 0, 1)]:
        s.word(header)
        dropped = (header & 0x3FF) * WORDS_PER_ENTRY[(header >> 28) & 3]
        s.words([hm.config_data(0xFFFF)] * min(dropped + 2, 20))
    s.words([hm.config_header(hm.TARGET_COUNT, 0, 1), hm.config_data(0)])
    s.words([hm.config_header(hm.TARGET_COUNT, 0, 1), hm.config_data(129)])
    s.level(s.number(), 64, 64)
    s.drain()

    s.label("rejected header followed by fewer data words than its count, ended by a header or a pixel reset")
    s.word(hm.config_header(3, 0, 6))
    s.words([hm.config_data(1)] * 3)
    s.level(s.number(), 32, 64)
    s.words([hm.config_data(2)] * 2)
    s.word(hm.config_header(0, 11, 2))
    s.words([hm.config_data(3)] * 3)
    s.pause(3)
    s.pixel_reset()
    s.words([hm.config_data(4)] * 2)
    s.drain()

    s.label("packets of each target cut from the configured state, each followed by an unconfigured level")
    s.words(hm.config_words(classifier)[:3])
    s.level(s.number(), 32, 64)
    s.configure(classifier)
    s.level(s.number(), 32, 64)
    s.word(hm.config_header(hm.TARGET_TREE, 8, 2))
    s.words([hm.config_data(0x1234)] * 12)
    s.pause(3)
    s.pixel_reset()
    s.level(s.number(), 32, 64)
    s.configure(classifier)
    s.level(s.number(), 32, 64)
    s.word(hm.config_header(hm.TARGET_COUNT, 0, 1))
    s.seed(17)
    s.pixels(1)
    s.level(s.number(), 32, 64)
    s.drain()

    s.label("packets cut at several word positions by a pixel word, a header and a pixel reset")
    filter_end = 1 + 2 * hm.FILTERS
    words = hm.config_words(classifier)
    for position, cut in enumerate([1, 2, 9, 15]):
        s.word(hm.config_header(hm.TARGET_TREE, 8, 2))
        s.words([hm.config_data(0x1234)] * cut)
        if position == 0:
            s.word(0x00101010)
        elif position == 1:
            s.word(hm.config_header(hm.TARGET_FILTER, 0, 1))
        else:
            s.pause(3)
            s.pixel_reset()
    s.words(words[: filter_end + 5])
    s.level(s.number(), 32, 64)
    s.configure(classifier)
    s.level(s.number(), 32, 64)
    s.drain()

    s.label("levels cut with no pixel or a few, back to back")
    for pixels in [0, 0, 1, 0, 3, 32, 0]:
        s.level(s.number(), 32, 64, pixels=pixels)
    s.level(s.number(), 32, 64)
    s.drain()

    s.label("headers out of range and cut levels while unconfigured")
    s.words(hm.config_words(classifier)[:5])
    for width, height in [(31, 64), (32, 300)]:
        s.word(hm.level_header(s.number(), width, height))
        s.level(s.number(), 32, 64, pixels=40)
    s.level(s.number(), 32, 64)
    s.configure(classifier)
    s.level(s.number(), 32, 64)
    s.drain()

    s.label("480x288 level cut after 68 pixel rows scores no window")
    s.level(s.number(), 480, 288, pixels=480 * 68)
    s.word(hm.level_header(s.number(), 36, 288))
    s.seed(2121)
    s.pixels(36 * 69)
    s.word(hm.level_header(s.number(), 36, 288))
    s.seed(2121)
    s.pixels(36 * 68)
    s.level(s.number(), 40, 64)
    s.drain()

    s.label("stall on det_ready across errors")
    s.ready(READY_BURSTS, 30, 100)
    s.level(s.number(), 64, 64, pixels=64 * 50)
    s.word(hm.config_data(1))
    s.word(hm.level_header(s.number(), 1, 1))
    s.level(s.number(), 64, 64)
    s.ready(READY_HIGH)
    s.drain()
    return s


def ramp_image(lanes, cols, height):
    """Grey cell columns whose luminance rises across each group of lanes and is constant down the rows."""
    grey = [4 + 4 * (column % lanes) for column in range(cols)]
    row = np.repeat(np.array(grey, dtype=np.int64), 4)
    rgb = np.broadcast_to(row[None, :, None], (height, 4 * cols, 3))
    return np.array(rgb)


def split_tree(filtered, lanes, start, design, leaves):
    """A tree whose node thresholds split the lanes of the group at column start in halves at every level."""
    nodes = [None] * 15
    reaching = {0: list(range(lanes))}
    for node in range(15):
        channel, dy, dx = design[node]
        members = reaching.get(node, [])
        values = sorted((int(filtered[channel, dy, start + lane + dx]), lane) for lane in members)
        if len(values) >= 2:
            threshold = values[len(values) // 2][0]
            if threshold == values[0][0]:
                threshold += 1
        elif values:
            threshold = values[0][0] + (1 if node % 2 else 0)
        else:
            threshold = 0
        nodes[node] = (channel, dy, dx, threshold)
        if node < 7:
            reaching[2 * node + 1] = [lane for value, lane in values if value < threshold]
            reaching[2 * node + 2] = [lane for value, lane in values if value >= threshold]
    return hm.Tree(nodes, leaves, NO_CASCADE)


def conflict_design(variant):
    """Node reads that put 2, 3 and 8 words in one bank at levels 2, 3 and 4 (bank = (word + channel) mod 6)."""
    first = variant % 6
    second = first + 6
    shifted = (first + 5) % 6
    other = (first + 1) % 6
    design = {0: ((first + 2) % 12, 0, 0)}
    design[1] = (first, 1, 0)
    design[2] = (second, 1, 0)
    design[3] = (first, 2, 0)
    design[4] = (second, 2, 0)
    design[5] = (shifted, 2, 7)
    design[6] = (other, 2, 0)
    for node in range(7, 15):
        design[node] = (first, 3 + node - 7, 0)
    return design


def level_reads(tree, filtered, lanes, start):
    """Feature words that the lanes of the group at column start read at each tree level, as (channel, dy, word)."""
    nodes = [0] * lanes
    reads = []
    for _ in range(4):
        words = set()
        for lane in range(lanes):
            channel, dy, dx, threshold = tree.nodes[nodes[lane]]
            column = start + lane + dx
            words.add((channel, dy, column // 8))
            value = int(filtered[channel, dy, column])
            nodes[lane] = 2 * nodes[lane] + 1 + (value >= threshold)
        reads.append(words)
    return reads


def bank_load(words):
    banks = {}
    for channel, dy, word in words:
        banks.setdefault((word + channel) % 6, set()).add((channel, dy, word))
    return max(len(entries) for entries in banks.values())


def bank_trees(filtered, lanes):
    """Four trees for the group at column 0 of a ramp, on filters that all copy L, as placed at LANES = 6.
    Tree 0 reads one word of channel 0 throughout. At the root of tree 1 (a word of bank 2) only lane 4,
    which sits on the darkest column at dx 2, goes left, to a node that reads channel 8 at dy 4.
    Tree 2 needs two words of bank 2 at levels 1 to 3. At level 2 of tree 3, lanes 0 to 2 read channel 5,
    lane 3 alone reads channel 4 and the lanes above it channel 10, so bank 4 holds two words there."""
    plain = {node: (0, 0, 0) for node in range(15)}
    first = split_tree(filtered, lanes, 0, plain, [5 * k - 40 for k in range(16)])

    nodes = [(0, 0, 0, 0)] * 15
    nodes[0] = (2, 0, 2, int(filtered[2, 0, 4 + 2]) + 1)
    nodes[1] = (8, 4, 0, 0)
    single = hm.Tree(nodes, [3 * k - 20 for k in range(16)], NO_CASCADE)

    design = {0: (4, 0, 0), 1: (8, 1, 0), 2: (2, 1, 0)}
    for node in range(3, 15):
        design[node] = (8 if node in (3, 4) or 7 <= node <= 10 else 2, 2 if node < 7 else 3, 0)
    paired = split_tree(filtered, lanes, 0, design, [7 * k - 50 for k in range(16)])

    design = {node: (5, 0, 0) for node in range(15)}
    design[0] = (2, 0, 0)
    design[1] = (1, 1, 0)
    design[2] = (3, 1, 0)
    design[5] = (4, 2, 0)
    design[6] = (10, 3, 0)
    split = split_tree(filtered, lanes, 0, design, [10 * k - 70 for k in range(16)])
    return [first, single, paired, split]


def rotated_tree(tree, shift):
    """The tree with every channel lowered by shift modulo 12, which moves each word it reads shift banks down."""
    nodes = [((channel - shift) % hm.FILTERS, dy, dx, threshold) for channel, dy, dx, threshold in tree.nodes]
    return hm.Tree(nodes, tree.leaves, tree.cascade)


def run_conflicts(lanes):
    s = Stimulus("conflicts", lanes, 9)
    s.limits(20000)
    cols = 3 * lanes + 10
    height = 80
    rgb = ramp_image(lanes, cols, height)
    filters = [hm.Filter(0, (0, 0, 0, 0, 1, 0, 0, 0, 0), 0) for _ in range(hm.FILTERS)]
    filtered = hm.filter_cells(hm.cell_values(rgb), filters)

    # a group whose lanes read one word column at dx 0, where the lane count allows it
    starts = [start for start in range(0, cols - lanes - 7, lanes)]
    group = next((start for start in starts if start % 8 + lanes <= 8), starts[0])
    trees = []
    loads = [0, 0, 0, 0]
    for variant in range(8):
        leaves = [37 * k - 290 + 3 * variant for k in range(16)]
        tree = split_tree(filtered, lanes, group, conflict_design(variant), leaves)
        loads = [max(load, bank_load(words)) for load, words in zip(loads, level_reads(tree, filtered, lanes, group))]
        trees.append(tree)

    # halves of a group read one channel at dx 0 and dx 7, so that the group spans the most word columns
    spans = []
    for start in starts:
        design = {node: ((node * 5) % 12, node % 16, 0) for node in range(15)}
        design[0] = (3, 0, 0)
        design[1] = (9, 1, 0)
        design[2] = (9, 1, 7)
        tree = split_tree(filtered, lanes, start, design, [11 * k - 80 for k in range(16)])
        words = level_reads(tree, filtered, lanes, start)[1]
        spans.append((len({word for _, _, word in words}), start, tree))
    span, span_start, span_tree = max(spans, key=lambda entry: (entry[0], -entry[1]))
    trees.append(span_tree)
    classifier = hm.Classifier(filters, trees)

    s.label(f"conflict trees on a ramp: the group at column {group} needs up to {loads[1]}, {loads[2]} and {loads[3]} "
            f"words of one bank at levels 2, 3 and 4, and the group at column {span_start} reads {span} word columns of one channel")
    s.configure(classifier)
    s.image_level(1, rgb)
    s.image_level(2, ramp_image(lanes, cols + 3, 68))
    s.drain()

    s.label("conflict trees on random pixels")
    s.level(3, 4 * cols, 72)
    s.level(4, 200, 64)
    s.drain()

    # The first cell rows of the narrow levels are written while every window of the wide level
    # reads the banks, so filter words wait deep in the feature store's write queue. Every window
    # is a detection, so det_ready stalls also fill the detection queue behind the engine.
    s.label("filter words queued behind tree reads, quantizers on every channel, det_ready stalls, then a tree count")
    s.configure(queue_classifier())
    s.drain()
    s.ready(READY_BURSTS, 30, 60)
    for number, (wide, narrow) in enumerate([(200, 64), (240, 40)]):
        s.level(5 + 2 * number, wide, 64)
        s.level(6 + 2 * number, narrow, 64)
    s.ready(READY_HIGH)
    s.drain()
    s.words(hm.count_packet(len(queue_classifier().trees)))
    s.level(9, 40, 64)
    s.drain()

    # Every filter copies L, so all twelve channels hold the same values. The bank rules of the
    # specification treat every bank alike and compare addresses only for equality, so lowering
    # every channel of the trees by one moves each word one bank down and leaves the schedule
    # unchanged. The group is the only one in its level, so each level must take the same busy cycles.
    s.label("four trees on one group, rotated through the six banks, with equal busy cycles")
    group_image = ramp_image(lanes, lanes + 7, 64)
    filters = [hm.Filter(0, (0, 0, 0, 0, 1, 0, 0, 0, 0), 0) for _ in range(hm.FILTERS)]
    trees = bank_trees(hm.filter_cells(hm.cell_values(group_image), filters), lanes)
    s.words(hm.filter_packet(filters))
    s.words(hm.count_packet(len(trees)))
    for shift in range(6):
        rows = []
        for tree in trees:
            rows += hm.tree_rows(rotated_tree(tree, shift))
        s.words(hm.tree_packet(rows))
        s.drain()
        s.mark()
        s.image_level(10 + shift, group_image)
        s.drain()
        s.op(OP_SET, (7 << 24) | (1 if shift else 0))
    return s


def run_queue_order(lanes):
    s = Stimulus("queue_order", lanes, 10)
    s.limits(20000)
    events = ["header 481 pixels wide", "configuration header of target 3", "pixel reset after a pause of 62 us"]

    # The 15 detections and the closing record of level 0 fill the output register and the 15
    # stored places of the detection queue, so the parser's record of the next word waits for room
    # while level 2 is scored behind it. Every window passes, so level 2 gives 1 or 9 detections.
    for index, (event, width) in enumerate((event, width) for event in events for width in (32, 64)):
        trees = 2 + index % 5
        rng = random.Random(100 + index)
        classifier = hm.Classifier(random_filters(rng), random_trees(rng, trees))
        s.label(f"level 0 fills the detection queue with det_ready low, then a {event} and a {width}x64 level 2, {trees} trees")
        s.configure(classifier)
        s.ready(READY_LOW)
        before = len(s.expected)
        s.level(0, 88, 64)
        if len(s.expected) - before != QUEUE_PLACES:
            raise ValueError(f"{s.name}: level 0 gives {len(s.expected) - before} records, not one for each place of the queue")
        if event == events[0]:
            s.word(hm.level_header(1, 481, 64))
        elif event == events[1]:
            s.word(hm.config_header(3, 0, 1))
        else:
            # the FIFO drains in the first 2 us and level 0 closes in the rest
            s.pause(2)
            s.pause(60)
            s.pixel_reset()
        s.level(2, width, 64)
        s.pause(250)
        s.ready(READY_HIGH)
        s.drain()
    return s


RUNS = {
    "workload": run_workload,
    "pyramid": run_pyramid,
    "pixel_rate": run_pixel_rate,
    "config": run_config,
    "backpressure": run_backpressure,
    "resets": run_resets,
    "reset_sweep": run_reset_sweep,
    "malformed": run_malformed,
    "conflicts": run_conflicts,
    "queue_order": run_queue_order,
}


def design_lanes():
    top = ROOT / "rtl" / "harmonium.v"
    found = re.search(r"parameter\s+LANES\s*=\s*(\d+)", top.read_text()) if top.exists() else None
    if not found:
        raise ValueError(f"no LANES parameter in {top}; give --lanes")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected records from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--lanes", type=int, help="lanes of the design (default: the LANES parameter of rtl/harmonium.v)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that receives the case folders (default: tests/cases)")
    arguments = parser.parse_args()
    if arguments.lanes is None:
        arguments.lanes = design_lanes()
    for name in arguments.runs or RUNS:
        stimulus = RUNS[name](arguments.lanes)
        print(stimulus.finish(arguments.out / name))


if __name__ == "__main__":
    main()
