from dataclasses import dataclass, field

import numpy as np

LANES = 8
FILTERS = 12
BASE_CHANNELS = 10
TREE_ROWS = 512
MAX_TREES = 128
WINDOW_ROWS = 16
WINDOW_COLS = 8

TAG_PIXEL = 0
TAG_LEVEL = 1
TAG_CONFIG = 2
TAG_DATA = 3

TARGET_FILTER = 0
TARGET_TREE = 1
TARGET_COUNT = 2

KIND_DETECTION = 0
KIND_END_OF_LEVEL = 1
KIND_LEVEL_ERROR = 2
KIND_CONFIG_ERROR = 3
KIND_STRAY_WORD = 4
KIND_PIXEL_RESET = 5

KIND_NAMES = {
    KIND_DETECTION: "detection",
    KIND_END_OF_LEVEL: "end of level",
    KIND_LEVEL_ERROR: "level error",
    KIND_CONFIG_ERROR: "configuration error",
    KIND_STRAY_WORD: "stray word",
    KIND_PIXEL_RESET: "pixel reset",
}

MIN_WIDTH, MAX_WIDTH = 32, 480
MIN_HEIGHT, MAX_HEIGHT = 64, 288

# tree record layout
NODE_BITS = 19
LEAF_FIRST_BIT = 285
LEAF_BITS = 12
CASCADE_FIRST_BIT = 477
CASCADE_BITS = 19


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lstar_code(y):
    t = y / 255.0
    lstar = 116.0 * t ** (1.0 / 3.0) - 16.0 if t > 0.008856 else 903.3 * t
    return min(255, int(np.floor(2.55 * lstar + 0.5)))


LTAB = [lstar_code(y) for y in range(256)]
LTAB_ARRAY = np.array(LTAB, dtype=np.int64)


# feature channels

def luv(red, green, blue):
    red = np.asarray(red, dtype=np.int64)
    green = np.asarray(green, dtype=np.int64)
    blue = np.asarray(blue, dtype=np.int64)
    x = (105 * red + 91 * green + 46 * blue) >> 8
    y = (54 * red + 183 * green + 19 * blue) >> 8
    z = (5 * red + 30 * green + 242 * blue) >> 8
    lum = LTAB_ARRAY[y]
    d = x + 15 * y + 3 * z
    divisor = np.maximum(d, 1)
    pu = np.where(d == 0, 1023, np.minimum(1023, (4096 * x) // divisor))
    pv = np.where(d == 0, 1023, np.minimum(1023, (9216 * y) // divisor))
    u = np.clip(((lum * (pu - 203) * 235) >> 16) + 96, 0, 255)
    v = np.clip(((lum * (pv - 480) * 318) >> 16) + 136, 0, 255)
    return lum, u, v


def gradient(lum):
    lum = np.asarray(lum, dtype=np.int64)
    width = [(0, 0)] * (lum.ndim - 2) + [(1, 1), (1, 1)]
    padded = np.pad(lum, width, mode="edge")
    gx = padded[..., 1:-1, 2:] - padded[..., 1:-1, :-2]
    gy = padded[..., 2:, 1:-1] - padded[..., :-2, 1:-1]
    a = np.abs(gx)
    b = np.abs(gy)
    magnitude = np.minimum(255, np.maximum(a, b) + ((3 * np.minimum(a, b)) >> 3))
    return gx, gy, magnitude


def orientation_bin(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    flip = (gx < 0) | ((gx == 0) & (gy < 0))
    gx = np.where(flip, -gx, gx)
    gy = np.where(flip, -gy, gy)
    s1 = 1024 * np.abs(gy) >= 591 * gx
    s2 = 1024 * np.abs(gy) >= 1774 * gx
    upper = np.where(s2, 2, np.where(s1, 1, 0))
    lower = np.where(s2, 3, np.where(s1, 4, 5))
    return np.where(gy >= 0, upper, lower)


def pixel_channels(rgb):
    """Ten 8-bit channels of every pixel, shape (..., 10, H, W)."""
    rgb = np.asarray(rgb, dtype=np.int64)
    lum, u, v = luv(rgb[..., 0], rgb[..., 1], rgb[..., 2])
    gx, gy, magnitude = gradient(lum)
    bins = orientation_bin(gx, gy)
    channels = [lum, u, v, magnitude]
    for k in range(6):
        channels.append(np.where(bins == k, magnitude, 0))
    return np.stack(channels, axis=-3)


def cell_values(rgb, cell_rows=None):
    """Cell values, shape (..., 10, rows, cols), from pixels of shape (..., H, W, 3)."""
    rgb = np.asarray(rgb)
    height, width = rgb.shape[-3], rgb.shape[-2]
    rows = height >> 2 if cell_rows is None else cell_rows
    cols = width >> 2
    channels = pixel_channels(rgb)[..., : 4 * rows, : 4 * cols]
    shape = channels.shape[:-2] + (rows, 4, cols, 4)
    sums = channels.reshape(shape).sum(axis=(-3, -1))
    return (sums + 8) >> 4


@dataclass
class Filter:
    base: int
    weights: tuple
    shift: int


@dataclass
class Tree:
    nodes: list
    leaves: list
    cascade: int


@dataclass
class Classifier:
    filters: list
    trees: list

    def arrays(self):
        return TreeArrays(self.trees)


def filter_cells(cells, filters):
    """Filtered channels, shape (..., 12, rows, cols), from cell values (..., 10, rows, cols)."""
    cells = np.asarray(cells, dtype=np.int64)
    rows, cols = cells.shape[-2], cells.shape[-1]
    width = [(0, 0)] * (cells.ndim - 2) + [(1, 1), (1, 1)]
    padded = np.pad(cells, width)
    out = []
    for entry in filters:
        total = np.zeros(cells.shape[:-3] + (rows, cols), dtype=np.int64)
        if entry.base < BASE_CHANNELS:
            plane = padded[..., entry.base, :, :]
            for k, weight in enumerate(entry.weights):
                if weight:
                    dy, dx = k // 3, k % 3
                    total += weight * plane[..., dy : dy + rows, dx : dx + cols]
        out.append(np.clip(total >> entry.shift, -128, 127))
    return np.stack(out, axis=-3)


class TreeArrays:
    def __init__(self, trees):
        count = len(trees)
        self.count = count
        self.channel = np.zeros((count, 15), dtype=np.int64)
        self.dy = np.zeros((count, 15), dtype=np.int64)
        self.dx = np.zeros((count, 15), dtype=np.int64)
        self.threshold = np.zeros((count, 15), dtype=np.int64)
        self.leaves = np.zeros((count, 16), dtype=np.int64)
        self.cascade = np.zeros(count, dtype=np.int64)
        for t, tree in enumerate(trees):
            for n, (channel, dy, dx, threshold) in enumerate(tree.nodes):
                self.channel[t, n] = channel
                self.dy[t, n] = dy
                self.dx[t, n] = dx
                self.threshold[t, n] = threshold
            self.leaves[t] = tree.leaves
            self.cascade[t] = tree.cascade


@dataclass
class WindowScores:
    scores: np.ndarray
    exit_tree: np.ndarray
    detected: np.ndarray
    paths: np.ndarray = None
    leaves: np.ndarray = None


def score_windows(filtered, arrays, window_rows, keep_paths=False):
    """Run the trees over windows 0..window_rows-1 of a level.

    exit_tree is the tree after which a window was rejected, or N - 1.
    paths holds the node of every window at each tree level, shape (N, 4, wr, wc).
    """
    channels, rows, cols = filtered.shape
    window_cols = max(0, cols - WINDOW_COLS + 1)
    count = arrays.count
    extended = np.zeros((16, rows, cols), dtype=np.int64)
    extended[:channels] = filtered
    r = np.arange(window_rows)[:, None]
    c = np.arange(window_cols)[None, :]
    shape = (window_rows, window_cols)
    scores = np.zeros(shape, dtype=np.int64)
    live = np.ones(shape, dtype=bool)
    exit_tree = np.full(shape, count - 1, dtype=np.int64)
    paths = np.zeros((count, 4) + shape, dtype=np.int16) if keep_paths else None
    leaves = np.zeros((count,) + shape, dtype=np.int64) if keep_paths else None
    if window_rows == 0 or window_cols == 0:
        return WindowScores(scores, exit_tree, live, paths, leaves)
    for t in range(count):
        node = np.zeros(shape, dtype=np.int64)
        for level in range(4):
            if keep_paths:
                paths[t, level] = node
            channel = arrays.channel[t][node]
            value = extended[channel, r + arrays.dy[t][node], c + arrays.dx[t][node]]
            node = 2 * node + 1 + (value >= arrays.threshold[t][node])
        leaf = arrays.leaves[t][node - 15]
        if keep_paths:
            leaves[t] = leaf
        scores = np.where(live, scores + leaf, scores)
        rejected = live & (scores < arrays.cascade[t])
        exit_tree[rejected] = t
        live &= ~rejected
        if not keep_paths and not live.any():
            break
    return WindowScores(scores, exit_tree, live, paths, leaves)


def complete_rows(pixel_rows, height):
    """Complete cell rows Bc, filtered rows Fc and scored window rows of a level."""
    rows = height >> 2
    cells = 0
    while cells < rows and pixel_rows >= 4 * cells + 5:
        cells += 1
    if pixel_rows >= height:
        cells = rows
    filtered = rows if cells == rows else max(0, cells - 1)
    return cells, filtered, max(0, filtered - WINDOW_ROWS + 1)


def group_evaluations(exit_tree, lanes):
    """Sum over groups of (trees retired) x (windows in group)."""
    total = 0
    for row in exit_tree:
        for start in range(0, len(row), lanes):
            group = row[start : start + lanes]
            total += (int(group.max()) + 1) * len(group)
    return total


# stream words

def pixel_word(red, green, blue):
    return (TAG_PIXEL << 30) | ((red & 0xFF) << 16) | ((green & 0xFF) << 8) | (blue & 0xFF)


def level_header(level, width, height):
    return (TAG_LEVEL << 30) | ((level & 0x1F) << 18) | ((width & 0x1FF) << 9) | (height & 0x1FF)


def config_header(target, start, count):
    return (TAG_CONFIG << 30) | ((target & 3) << 28) | ((start & 0x3FF) << 16) | (count & 0x3FF)


def config_data(payload):
    return (TAG_DATA << 30) | (payload & 0xFFFF)


def level_words(level, rgb):
    rgb = np.asarray(rgb, dtype=np.uint32)
    height, width = rgb.shape[:2]
    pixels = (rgb[..., 0] << 16) | (rgb[..., 1] << 8) | rgb[..., 2]
    return [level_header(level, width, height)] + [int(p) for p in pixels.reshape(-1)]


WEIGHT_CODE = {0: 0, 1: 1, -1: 3}
WEIGHT_VALUE = {0: 0, 1: 1, 2: 0, 3: -1}


def filter_entry(entry):
    value = entry.base & 0xF
    for k, weight in enumerate(entry.weights):
        value |= WEIGHT_CODE[weight] << (2 * k + 4)
    return value | ((entry.shift & 7) << 22)


def decode_filter_entry(value):
    weights = tuple(WEIGHT_VALUE[(value >> (2 * k + 4)) & 3] for k in range(9))
    return Filter(value & 0xF, weights, (value >> 22) & 7)


def tree_record(tree):
    value = 0
    for n, (channel, dy, dx, threshold) in enumerate(tree.nodes):
        node = (channel & 0xF) | ((dy & 0xF) << 4) | ((dx & 7) << 8) | ((threshold & 0xFF) << 11)
        value |= node << (NODE_BITS * n)
    for k, leaf in enumerate(tree.leaves):
        value |= (leaf & 0xFFF) << (LEAF_FIRST_BIT + LEAF_BITS * k)
    value |= (tree.cascade & 0x7FFFF) << CASCADE_FIRST_BIT
    return value


def decode_tree_record(value):
    nodes = []
    for n in range(15):
        node = (value >> (NODE_BITS * n)) & 0x7FFFF
        nodes.append((node & 0xF, (node >> 4) & 0xF, (node >> 8) & 7, signed(node >> 11, 8)))
    leaves = [signed(value >> (LEAF_FIRST_BIT + LEAF_BITS * k), LEAF_BITS) for k in range(16)]
    return Tree(nodes, leaves, signed(value >> CASCADE_FIRST_BIT, CASCADE_BITS))


def tree_rows(tree):
    record = tree_record(tree)
    return [(record >> (128 * j)) & ((1 << 128) - 1) for j in range(4)]


def filter_packet(filters, start=0):
    words = [config_header(TARGET_FILTER, start, len(filters))]
    for entry in filters:
        value = filter_entry(entry)
        words += [config_data(value), config_data(value >> 16)]
    return words


def tree_packet(rows, start=0):
    words = [config_header(TARGET_TREE, start, len(rows))]
    for row in rows:
        words += [config_data(row >> (16 * k)) for k in range(8)]
    return words


def count_packet(count):
    return [config_header(TARGET_COUNT, 0, 1), config_data(count)]


def classifier_rows(classifier):
    rows = []
    for tree in classifier.trees:
        rows += tree_rows(tree)
    padding = Tree([(0, 0, 0, 0)] * 15, [0] * 16, 0)
    for _ in range(MAX_TREES - len(classifier.trees)):
        rows += tree_rows(padding)
    return rows


def config_words(classifier):
    """Filter, tree and count packets that configure the block from scratch."""
    return (
        filter_packet(classifier.filters)
        + tree_packet(classifier_rows(classifier))
        + count_packet(len(classifier.trees))
    )


# detection records

def record(kind, level=0, x=0, y=0, score=0):
    return (
        ((kind & 7) << 45)
        | ((level & 0x1F) << 40)
        | ((x & 0x1FF) << 31)
        | ((y & 0x1FF) << 22)
        | (score & 0x3FFFFF)
    )


def detection_record(level, x, y, score):
    return record(KIND_DETECTION, level, x, y, score)


def closing_record(kind, level, detections, busy=0):
    return ((kind & 7) << 45) | ((level & 0x1F) << 40) | ((detections & 0x1FFF) << 27) | (busy & 0x7FFFFFF)


def mask_busy(value):
    """Record with the busy-cycle field cleared when it is a closing record."""
    if (value >> 45) & 7 in (KIND_END_OF_LEVEL, KIND_LEVEL_ERROR):
        return value & ~0x7FFFFFF
    return value


def decode_record(value):
    kind = (value >> 45) & 7
    level = (value >> 40) & 0x1F
    name = KIND_NAMES.get(kind, "kind %d" % kind)
    if kind == KIND_DETECTION:
        x = (value >> 31) & 0x1FF
        y = (value >> 22) & 0x1FF
        return "%s level %d x %d y %d score %d" % (name, level, x, y, signed(value, 22))
    if kind in (KIND_END_OF_LEVEL, KIND_LEVEL_ERROR):
        detections = (value >> 27) & 0x1FFF
        busy = value & 0x7FFFFFF
        return "%s level %d detections %d busy %d" % (name, level, detections, busy)
    if kind == KIND_PIXEL_RESET:
        return "%s level %d" % (name, level)
    return name


# block model

@dataclass
class LevelResult:
    """Intermediate results of one scored level, for unit checks."""

    level: int
    width: int
    height: int
    complete: bool
    pixel_rows: int
    cells: np.ndarray
    filtered: np.ndarray
    window_rows: int
    windows: WindowScores
    classifier: Classifier
    detections: list = field(default_factory=list)
    evaluations: int = 0

    def window_trace(self, row, col):
        """Per tree: nodes visited, leaf, running score and live flag of one window."""
        arrays = self.classifier.arrays()
        trace = []
        score = 0
        live = True
        for t in range(arrays.count):
            node = 0
            nodes = []
            for _ in range(4):
                nodes.append(node)
                channel = arrays.channel[t, node]
                value = 0
                if channel < FILTERS:
                    value = int(self.filtered[channel, row + arrays.dy[t, node], col + arrays.dx[t, node]])
                node = 2 * node + 1 + int(value >= arrays.threshold[t, node])
            leaf = int(arrays.leaves[t, node - 15])
            if live:
                score += leaf
                live = score >= arrays.cascade[t]
            trace.append((t, nodes, leaf, score, live))
            if not live:
                break
        return trace


class _OpenLevel:
    def __init__(self, number, width, height, configured):
        self.number = number
        self.width = width
        self.height = height
        self.configured = configured
        self.pixels = []


class _OpenPacket:
    def __init__(self, target, start, count):
        self.target = target
        self.start = start
        self.count = count
        self.entries = 0
        self.payload = []


class Model:
    """Records that the block sends for a sequence of arrived pixel-stream words.

    The busy-cycle field of closing records is left zero, so a bench compares
    them through mask_busy. Records queued before a core reset are kept in
    records, so a bench must let them drain before it applies the reset.
    """

    WORDS_PER_ENTRY = {TARGET_FILTER: 2, TARGET_TREE: 8, TARGET_COUNT: 1}

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.records = []
        self.evaluations = []
        self.levels = []
        self.filter_table = [0] * FILTERS
        self.tree_memory = [0] * TREE_ROWS
        self.tree_count = 0
        self._classifier = None
        self.core_reset()

    @property
    def configured(self):
        return self.filters_loaded and self.trees_loaded and self.count_loaded

    def core_reset(self):
        self.filters_loaded = False
        self.trees_loaded = False
        self.count_loaded = False
        self.level = None
        self.packet = None
        self.drop = 0

    def words(self, words):
        for w in words:
            self.word(w)

    def word(self, w):
        tag = (w >> 30) & 3
        if tag == TAG_PIXEL:
            self._pixel(w)
        elif tag == TAG_LEVEL:
            self._level_header(w)
        elif tag == TAG_CONFIG:
            self._config_header(w)
        else:
            self._config_data(w)

    def pixel_reset(self):
        self.drop = 0
        number = 0
        if self.level is not None:
            number = self.level.number
            self._close_level(complete=False)
        if self.packet is not None:
            self._cut_packet()
        self.records.append(record(KIND_PIXEL_RESET, number))

    # word types

    def _pixel(self, w):
        self.drop = 0
        if self.packet is not None:
            self._cut_packet()
        level = self.level
        if level is None:
            self.records.append(record(KIND_STRAY_WORD))
            return
        level.pixels.append(w & 0xFFFFFF)
        if len(level.pixels) == level.width * level.height:
            self._close_level(complete=True)

    def _level_header(self, w):
        self.drop = 0
        if self.packet is not None:
            self._cut_packet()
        if self.level is not None:
            self._close_level(complete=False)
        number = (w >> 18) & 0x1F
        width = (w >> 9) & 0x1FF
        height = w & 0x1FF
        if not (MIN_WIDTH <= width <= MAX_WIDTH and MIN_HEIGHT <= height <= MAX_HEIGHT):
            self.records.append(closing_record(KIND_LEVEL_ERROR, number, 0))
            self.evaluations.append(0)
            return
        self.level = _OpenLevel(number, width, height, self.configured)

    def _config_header(self, w):
        self.drop = 0
        if self.packet is not None:
            self._cut_packet()
        if self.level is not None:
            self._close_level(complete=False)
        target = (w >> 28) & 3
        start = (w >> 16) & 0x3FF
        count = w & 0x3FF
        if target == TARGET_FILTER:
            accepted = count >= 1 and start + count <= FILTERS
        elif target == TARGET_TREE:
            accepted = count >= 1 and start + count <= TREE_ROWS
        elif target == TARGET_COUNT:
            accepted = start == 0 and count == 1
        else:
            accepted = False
        if not accepted:
            self.records.append(record(KIND_CONFIG_ERROR))
            self.drop = count * self.WORDS_PER_ENTRY.get(target, 1)
            return
        self.packet = _OpenPacket(target, start, count)

    def _config_data(self, w):
        packet = self.packet
        if packet is None:
            if self.drop > 0:
                self.drop -= 1
            else:
                self.records.append(record(KIND_STRAY_WORD))
            return
        packet.payload.append(w & 0xFFFF)
        if len(packet.payload) < self.WORDS_PER_ENTRY[packet.target]:
            return
        value = 0
        for k, part in enumerate(packet.payload):
            value |= part << (16 * k)
        packet.payload = []
        index = packet.start + packet.entries
        packet.entries += 1
        done = packet.entries == packet.count
        if done:
            self.packet = None
        self._classifier = None
        if packet.target == TARGET_FILTER:
            self.filter_table[index] = value
            if done and packet.start == 0 and packet.count == FILTERS:
                self.filters_loaded = True
        elif packet.target == TARGET_TREE:
            self.tree_memory[index] = value
            if done and packet.start == 0 and packet.count == TREE_ROWS:
                self.trees_loaded = True
        else:
            count = value & 0xFF
            if 1 <= count <= MAX_TREES:
                self.tree_count = count
                self.count_loaded = True
            else:
                self.records.append(record(KIND_CONFIG_ERROR))

    def _cut_packet(self):
        self.packet = None
        self.records.append(record(KIND_CONFIG_ERROR))
        self.filters_loaded = False
        self.trees_loaded = False
        self.count_loaded = False

    # levels

    def classifier(self):
        if self._classifier is None:
            filters = [decode_filter_entry(v) for v in self.filter_table]
            trees = []
            for t in range(self.tree_count):
                value = 0
                for j in range(4):
                    value |= self.tree_memory[4 * t + j] << (128 * j)
                trees.append(decode_tree_record(value))
            self._classifier = Classifier(filters, trees)
        return self._classifier

    def _close_level(self, complete):
        level = self.level
        self.level = None
        kind = KIND_END_OF_LEVEL if complete else KIND_LEVEL_ERROR
        if not level.configured:
            self.records.append(closing_record(KIND_LEVEL_ERROR, level.number, 0))
            self.evaluations.append(0)
            return
        result = run_level(level.number, level.width, level.height, level.pixels, self.classifier(), self.lanes)
        result.complete = complete
        self.levels.append(result)
        self.records += result.detections
        self.records.append(closing_record(kind, level.number, len(result.detections)))
        self.evaluations.append(result.evaluations)


def run_level(number, width, height, pixels, classifier, lanes=LANES):
    """Score one level from its arrived pixel values (24-bit RGB, raster order)."""
    pixel_rows = min(height, len(pixels) // width)
    cell_rows, filtered_rows, window_rows = complete_rows(pixel_rows, height)
    cols = width >> 2
    values = np.asarray(pixels[: pixel_rows * width], dtype=np.int64).reshape(pixel_rows, width)
    rgb = np.stack([(values >> 16) & 0xFF, (values >> 8) & 0xFF, values & 0xFF], axis=-1)
    if cell_rows > 0:
        cells = cell_values(rgb, cell_rows)
    else:
        cells = np.zeros((BASE_CHANNELS, 0, cols), dtype=np.int64)
    if filtered_rows > 0:
        filtered = filter_cells(cells, classifier.filters)[:, :filtered_rows]
    else:
        filtered = np.zeros((FILTERS, 0, cols), dtype=np.int64)
    windows = score_windows(filtered, classifier.arrays(), window_rows)
    result = LevelResult(
        number, width, height, pixel_rows >= height, pixel_rows,
        np.moveaxis(cells, 0, -1), filtered, window_rows, windows, classifier,
    )
    for r, c in zip(*np.nonzero(windows.detected)):
        result.detections.append(detection_record(number, 4 * int(c), 4 * int(r), int(windows.scores[r, c])))
    result.evaluations = group_evaluations(windows.exit_tree, lanes)
    return result
