import argparse
import os
import sys
import time

import numpy as np

from model import harmonium_model as hm
from model import scene

SEED = 20240611
REFERENCE_SCENE = 7
TREES = 128
LIGHT_TREES = 32
LEAF_SCALE = 256
DETECTION_RATE = 0.99
CANVAS_WIDTH = 64
CANVAS_HEIGHT = 96
WINDOW_CELL = 4
COMMITTED_LEVELS = [0, 2, 4, 7, 10, 13, 16, 17]
OUTPUT = "tests/cases/reference"

# base channel, weights (k = 3 * row + column), as L U V M O0..O5 = 0..9
FILTER_DESIGN = [
    (0, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (0, (1, 1, 1, 0, 0, 0, -1, -1, -1)),
    (0, (1, 0, -1, 1, 0, -1, 1, 0, -1)),
    (0, (1, -1, 1, -1, 1, -1, 1, -1, 1)),
    (1, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (2, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (3, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (3, (-1, 1, -1, -1, 1, -1, -1, 1, -1)),
    (4, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (6, (1, 1, 1, 1, 1, 1, 1, 1, 1)),
    (5, (0, 0, 0, 1, 1, 1, 0, 0, 0)),
    (9, (0, 1, 0, 0, 1, 0, 0, 1, 0)),
]


def raw_filter_sums(cells):
    """Filter sums before the shift, shape (..., 12, rows, cols)."""
    filters = [hm.Filter(base, weights, 0) for base, weights in FILTER_DESIGN]
    cells = np.asarray(cells, dtype=np.int64)
    rows, cols = cells.shape[-2], cells.shape[-1]
    padded = np.pad(cells, [(0, 0)] * (cells.ndim - 2) + [(1, 1), (1, 1)])
    out = []
    for entry in filters:
        total = np.zeros(cells.shape[:-3] + (rows, cols), dtype=np.int64)
        for k, weight in enumerate(entry.weights):
            if weight:
                total += weight * padded[..., entry.base, k // 3 : k // 3 + rows, k % 3 : k % 3 + cols]
        out.append(total)
    return np.stack(out, axis=-3)


def choose_shifts(sums):
    """Smallest shift that keeps 99.5% of responses inside -128 to 127."""
    shifts = []
    for f in range(sums.shape[-3]):
        magnitude = np.abs(sums[..., f, :, :]).reshape(-1)
        limit = np.percentile(magnitude, 99.5)
        shift = 0
        while shift < 7 and (int(limit) >> shift) > 127:
            shift += 1
        shifts.append(shift)
    return shifts


# training windows

class Backgrounds:
    def __init__(self, rng, count):
        self.canvases = []
        for _ in range(count):
            canvas = scene.Canvas(scene.WIDTH, scene.HEIGHT)
            scene.background(canvas, rng)
            s = canvas.scale
            plain = canvas.pixels.reshape(scene.HEIGHT, s, scene.WIDTH, s, 3).mean(axis=(1, 3))
            self.canvases.append((canvas.pixels, plain))

    def crop(self, rng, width, height):
        """Crop of a background, supersampled unless it is large enough to be shrunk anyway."""
        detailed, plain = self.canvases[rng.integers(len(self.canvases))]
        width = min(width, scene.WIDTH)
        height = min(height, scene.HEIGHT)
        x = rng.integers(0, scene.WIDTH - width + 1)
        y = rng.integers(0, scene.HEIGHT - height + 1)
        s = scene.SUPERSAMPLE if width < 2 * CANVAS_WIDTH else 1
        canvas = scene.Canvas(width, height, s)
        source = detailed if s > 1 else plain
        canvas.pixels[:] = source[y * s : (y + height) * s, x * s : (x + width) * s]
        return canvas


def training_canvas(rng, backgrounds, figure, occluded=False):
    """A 64x96 crop at a random scale, with a figure placed as given in window pixels."""
    scale = 2.0 ** rng.uniform(0.0, 2.2)
    width = int(np.ceil(CANVAS_WIDTH * scale))
    height = int(np.ceil(CANVAS_HEIGHT * scale))
    canvas = backgrounds.crop(rng, width, height)
    sx = canvas.width / CANVAS_WIDTH
    sy = canvas.height / CANVAS_HEIGHT
    if figure is not None:
        cx, top, person_height = figure
        scene.person(canvas, rng, cx * sx, top * sy, person_height * sy)
        if occluded:
            bottom = (top + person_height) * sy + rng.uniform(0, 6) * sy
            scene.bin_or_bollard(canvas, rng, (cx + rng.uniform(-12, 12)) * sx, bottom, person_height * sy * rng.uniform(0.25, 0.45))
    image = scene.resize(canvas.image(), CANVAS_WIDTH, CANVAS_HEIGHT)
    noise = (5.0 * CANVAS_WIDTH / canvas.width) * rng.standard_normal(image.shape, dtype=np.float32)
    return np.clip(np.floor(image + noise + 0.5), 0, 255).astype(np.uint8)


def positive_figure(rng):
    height = scene.PERSON_HEIGHT * rng.uniform(0.94, 1.06)
    cx = 32 + rng.uniform(-1.5, 1.5)
    top = 16 + (scene.WINDOW_HEIGHT - height) / 2 + rng.uniform(-1.5, 1.5)
    return cx, top, height


def offset_figure(rng):
    kind = rng.integers(3)
    height = scene.PERSON_HEIGHT * rng.uniform(0.9, 1.1)
    cx = 32 + rng.uniform(-2, 2)
    top = 16 + (scene.WINDOW_HEIGHT - height) / 2
    if kind == 0:
        cx += rng.choice([-1, 1]) * rng.uniform(10, 24)
    elif kind == 1:
        top += rng.choice([-1, 1]) * rng.uniform(14, 30)
    else:
        height *= rng.choice([rng.uniform(0.4, 0.65), rng.uniform(1.5, 2.2)])
        top = 16 + (scene.WINDOW_HEIGHT - height) / 2
    return cx, top, height


def canvas_cells(images):
    images = np.asarray(images)
    chunks = [hm.cell_values(images[k : k + 256]) for k in range(0, len(images), 256)]
    return np.concatenate(chunks)


def window_features(filtered, row=WINDOW_CELL, col=WINDOW_CELL):
    window = filtered[..., row : row + hm.WINDOW_ROWS, col : col + hm.WINDOW_COLS]
    return window.reshape(window.shape[:-3] + (-1,))


def feature_fields(index):
    channel, rest = divmod(int(index), hm.WINDOW_ROWS * hm.WINDOW_COLS)
    dy, dx = divmod(rest, hm.WINDOW_COLS)
    return channel, dy, dx


# boosting

def grow_tree(values, labels, weights, features):
    """Depth-4 tree over uint8 values (signed value + 128), real AdaBoost leaves."""
    count = len(labels)
    positive = np.where(labels > 0, weights, 0.0)
    negative = np.where(labels > 0, 0.0, weights)
    subset = values[:, features].astype(np.int64)
    width = len(features)
    node = np.zeros(count, dtype=np.int64)
    nodes = []
    for depth in range(4):
        first = (1 << depth) - 1
        nodes_here = 1 << depth
        key = ((node - first)[:, None] * width + np.arange(width)[None, :]) * 256 + subset
        bins = nodes_here * width * 256
        hp = np.bincount(key.ravel(), np.repeat(positive, width), bins).reshape(nodes_here, width, 256)
        hn = np.bincount(key.ravel(), np.repeat(negative, width), bins).reshape(nodes_here, width, 256)
        cp = np.cumsum(hp, axis=2)
        cn = np.cumsum(hn, axis=2)
        left_p, left_n = cp[..., :255], cn[..., :255]
        right_p, right_n = cp[..., -1:] - left_p, cn[..., -1:] - left_n
        z = np.sqrt(np.maximum(left_p * left_n, 0)) + np.sqrt(np.maximum(right_p * right_n, 0))
        for k in range(nodes_here):
            best = int(np.argmin(z[k]))
            f, t = divmod(best, 255)
            feature = int(features[f])
            threshold = t - 127
            nodes.append((feature, threshold))
            here = node == first + k
            node[here] = 2 * (first + k) + 1 + (values[here, feature].astype(np.int64) - 128 >= threshold)
    leaf = node - 15
    wp = np.bincount(leaf, positive, 16)
    wn = np.bincount(leaf, negative, 16)
    smoothing = 1.0 / count
    h = 0.5 * np.log((wp + smoothing) / (wn + smoothing))
    leaves = np.clip(np.floor(h * LEAF_SCALE + 0.5), -2047, 2047).astype(np.int64)
    return nodes, leaves, leaf


def tree_outputs(values, nodes, leaves):
    node = np.zeros(len(values), dtype=np.int64)
    for _ in range(4):
        feature = np.array([nodes[n][0] for n in range(15)])[node]
        threshold = np.array([nodes[n][1] for n in range(15)])[node]
        value = values[np.arange(len(values)), feature].astype(np.int64) - 128
        node = 2 * node + 1 + (value >= threshold)
    return leaves[node - 15]


def boost(values, labels, trees, rng, feature_share=0.3, trim=0.01):
    count, total = values.shape
    weights = np.full(count, 1.0 / count)
    labels = np.where(labels > 0, 1, -1)
    weights[labels > 0] *= 0.5 / weights[labels > 0].sum()
    weights[labels < 0] *= 0.5 / weights[labels < 0].sum()
    model = []
    for _ in range(trees):
        order = np.argsort(weights)
        cut = np.searchsorted(np.cumsum(weights[order]), trim)
        keep = np.sort(order[cut:])
        features = np.sort(rng.choice(total, int(total * feature_share), replace=False))
        nodes, leaves, _ = grow_tree(values[keep], labels[keep], weights[keep] / weights[keep].sum(), features)
        model.append((nodes, leaves))
        output = tree_outputs(values, nodes, leaves)
        weights *= np.exp(-labels * output / LEAF_SCALE)
        weights /= weights.sum()
    return model


def partial_scores(values, model):
    scores = np.zeros((len(model), len(values)), dtype=np.int64)
    running = np.zeros(len(values), dtype=np.int64)
    for t, (nodes, leaves) in enumerate(model):
        running = running + tree_outputs(values, nodes, leaves)
        scores[t] = running
    return scores


def soft_cascade(positive_scores, rate):
    """Direct backward pruning: every kept positive passes every stage."""
    final = positive_scores[-1]
    threshold = int(np.sort(final)[int((1.0 - rate) * len(final))])
    kept = final >= threshold
    cascade = positive_scores[:, kept].min(axis=1)
    cascade[-1] = threshold
    return cascade


def build_classifier(model, cascade, shifts):
    filters = [hm.Filter(base, weights, shift) for (base, weights), shift in zip(FILTER_DESIGN, shifts)]
    trees = []
    for (nodes, leaves), threshold in zip(model, cascade):
        fields = []
        for feature, node_threshold in nodes:
            channel, dy, dx = feature_fields(feature)
            fields.append((channel, dy, dx, int(node_threshold)))
        trees.append(hm.Tree(fields, [int(v) for v in leaves], int(threshold)))
    return hm.Classifier(filters, trees)


def cascade_exits(scores, cascade):
    alive = np.ones(scores.shape[1], dtype=bool)
    exits = np.full(scores.shape[1], len(cascade) - 1)
    for t in range(len(cascade)):
        rejected = alive & (scores[t] < cascade[t])
        exits[rejected] = t
        alive &= ~rejected
    return exits, alive


# scenes

def scene_figures(seed):
    return scene.reference_persons(seed)


def near_figure(level_scale, row, col, figures):
    """True when a window overlaps a figure's ideal window enough to be no clean negative."""
    x0 = 4 * col * level_scale
    y0 = 4 * row * level_scale
    x1 = x0 + scene.WINDOW_WIDTH * level_scale
    y1 = y0 + scene.WINDOW_HEIGHT * level_scale
    for cx, top, height in figures:
        size = height * scene.WINDOW_HEIGHT / scene.PERSON_HEIGHT
        fx0 = cx - size / 4
        fy0 = top + height / 2 - size / 2
        fx1, fy1 = fx0 + size / 2, fy0 + size
        inter = max(0.0, min(x1, fx1) - max(x0, fx0)) * max(0.0, min(y1, fy1) - max(y0, fy0))
        union = (x1 - x0) * (y1 - y0) + (fx1 - fx0) * (fy1 - fy0) - inter
        if inter / union > 0.2:
            return True
    return False


def level_features(image, filters):
    cells = hm.cell_values(image)
    return hm.filter_cells(cells, filters)


def mine_negatives(classifier, seeds, limit, rng):
    arrays = classifier.arrays()
    found = []
    for seed in seeds:
        figures = scene_figures(seed)
        image = scene.scene(seed, figures)
        for level, layer in enumerate(scene.pyramid(image)):
            filtered = level_features(layer, classifier.filters)
            rows = filtered.shape[1] - hm.WINDOW_ROWS + 1
            windows = hm.score_windows(filtered, arrays, rows)
            scale = scene.WIDTH / layer.shape[1]
            for r, c in zip(*np.nonzero(windows.exit_tree >= len(classifier.trees) // 4)):
                if not near_figure(scale, r, c, figures):
                    found.append(window_features(filtered, r, c))
    if len(found) > limit:
        found = [found[k] for k in rng.choice(len(found), limit, replace=False)]
    return np.array(found).reshape(len(found), -1)


def train(log=print):
    start = time.time()
    rng = np.random.default_rng(SEED)
    backgrounds = Backgrounds(rng, 8)
    positives = [training_canvas(rng, backgrounds, positive_figure(rng), rng.random() < 0.15) for _ in range(1000)]
    negatives = [training_canvas(rng, backgrounds, None) for _ in range(2000)]
    negatives += [training_canvas(rng, backgrounds, offset_figure(rng)) for _ in range(1000)]
    images = np.array(positives + negatives)
    labels = np.array([1] * len(positives) + [0] * len(negatives))
    cells = canvas_cells(images)
    shifts = choose_shifts(raw_filter_sums(cells))
    filters = [hm.Filter(base, weights, shift) for (base, weights), shift in zip(FILTER_DESIGN, shifts)]
    features = window_features(hm.filter_cells(cells, filters))
    log("training windows %d positive, %d negative, shifts %s (%.1f s)" % (
        len(positives), len(negatives), shifts, time.time() - start))

    # first pass, then hard negatives from scenes other than the reference
    values = (features + 128).astype(np.uint8)
    model = boost(values, labels, 48, rng)
    cascade = soft_cascade(partial_scores(values[labels > 0], model), DETECTION_RATE)
    first = build_classifier(model, cascade, shifts)
    mined = mine_negatives(first, [101, 102, 103, 104, 105, 106], 2000, rng)
    log("mined %d hard negatives (%.1f s)" % (len(mined), time.time() - start))
    if len(mined):
        values = np.concatenate([values, (mined + 128).astype(np.uint8)])
        labels = np.concatenate([labels, np.zeros(len(mined), dtype=labels.dtype)])

    model = boost(values, labels, TREES, rng)
    scores = partial_scores(values, model)
    cascade = soft_cascade(scores[:, labels > 0], DETECTION_RATE)
    classifier = build_classifier(model, cascade, shifts)
    light_scores = scores[:LIGHT_TREES]
    light_cascade = soft_cascade(light_scores[:, labels > 0], DETECTION_RATE)
    light = build_classifier(model[:LIGHT_TREES], light_cascade, shifts)

    for name, part, stages in (("main", scores, cascade), ("light", light_scores, light_cascade)):
        exits, alive = cascade_exits(part, stages)
        log("%s: positives passed %.3f, negatives passed %.4f, mean trees per negative %.2f" % (
            name, alive[labels > 0].mean(), alive[labels == 0].mean(), exits[labels == 0].mean() + 1))
    log("training done (%.1f s)" % (time.time() - start))
    return classifier, light


# output files

def reference_frame():
    figures = scene_figures(REFERENCE_SCENE)
    return scene.pyramid(scene.scene(REFERENCE_SCENE, figures))


def level_name(level, layer):
    return "frame_level%02d_%dx%d" % (level, layer.shape[1], layer.shape[0])


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write("".join("%0*x\n" % (digits, w) for w in words))


def expected_records(classifier, level, layer):
    model = hm.Model()
    model.words(hm.config_words(classifier))
    model.words(hm.level_words(level, layer))
    return model.records[:]


def write_reference(output, classifier, light, log=print):
    os.makedirs(output, exist_ok=True)
    write_words(os.path.join(output, "classifier.hex"), hm.config_words(classifier), 8)
    write_words(os.path.join(output, "light_classifier.hex"), hm.config_words(light), 8)
    rows = []
    for level, layer in enumerate(reference_frame()):
        if level not in COMMITTED_LEVELS:
            continue
        name = level_name(level, layer)
        write_words(os.path.join(output, name + ".hex"), hm.level_words(level, layer), 8)
        counts = []
        for suffix, active in (("records", classifier), ("light_records", light)):
            records = expected_records(active, level, layer)
            write_words(os.path.join(output, "%s.%s.hex" % (name, suffix)), records, 12)
            counts.append(len(records) - 1)
        rows.append((name, layer.shape[1], layer.shape[0], counts[0], counts[1]))
        log("%s detections %d main, %d light" % (name, counts[0], counts[1]))
    write_readme(output, classifier, light, rows)


def write_readme(output, classifier, light, rows):
    lines = [
        "Reference frames and classifiers",
        "================================",
        "",
        "These files are generated by ``python3 -m model.reference`` and must not be edited.",
        "The scene, the training windows and the boosting are seeded, so the command writes the same files again.",
        "Every word file holds one word a line in hexadecimal, first word first.",
        "",
        "The reference frame is a synthetic street scene at 480x288 with pedestrian figures and distractors.",
        "Its pyramid has eight levels an octave, 18 levels from 480x288 down to 110x66, and the levels listed below are committed.",
        "The level number in each header is the level's place in the pyramid.",
        "",
        "Classifiers",
        "-----------",
        "",
        "Both files hold the configuration packets that take the block from unconfigured to configured:",
        "the filter packet (12 entries), the tree packet (512 rows) and the tree-count packet.",
        "Trees beyond the count are written as zero.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - trees",
        "     - use",
        "   * - ``classifier.hex``",
        "     - %d" % len(classifier.trees),
        "     - reference classifier, trained by boosting depth-4 trees with a soft cascade",
        "   * - ``light_classifier.hex``",
        "     - %d" % len(light.trees),
        "     - the first trees of the reference classifier with their own cascade, for the pixel-rate run",
        "",
        "Levels",
        "------",
        "",
        "Each ``NAME.hex`` holds the level header and the pixel words of one level.",
        "``NAME.records.hex`` holds the expected records of that level after ``classifier.hex``, and",
        "``NAME.light_records.hex`` those after ``light_classifier.hex``.",
        "Records are 48-bit words in 12 hex digits, the detections sorted by y and then x, then the end-of-level record.",
        "The block may send the detections of a level in any order, so they are compared as a set.",
        "The busy-cycle field (bits 26:0) of the end-of-level record is zero here and must be masked in the comparison.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - level file",
        "     - width",
        "     - height",
        "     - detections",
        "     - detections (light)",
    ]
    for name, width, height, main_count, light_count in rows:
        lines += [
            "   * - ``%s``" % name,
            "     - %d" % width,
            "     - %d" % height,
            "     - %d" % main_count,
            "     - %d" % light_count,
        ]
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate the reference frames and classifiers")
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args(argv)
    classifier, light = train()
    write_reference(args.output, classifier, light)
    return 0


if __name__ == "__main__":
    sys.exit(main())
