from functools import lru_cache

import numpy as np

WIDTH = 480
HEIGHT = 288
SUPERSAMPLE = 2

# a person this tall at a level fills a 32x64 window like the training windows
PERSON_HEIGHT = 50
WINDOW_WIDTH = 32
WINDOW_HEIGHT = 64


def pyramid_sizes(width=WIDTH, height=HEIGHT, per_octave=8, min_height=64):
    sizes = []
    k = 0
    while True:
        scale = 2.0 ** (-k / per_octave)
        size = (int(np.floor(width * scale + 0.5)), int(np.floor(height * scale + 0.5)))
        if size[1] < min_height:
            return sizes
        sizes.append(size)
        k += 1


@lru_cache(maxsize=None)
def _area_taps(size_in, size_out, precision=14):
    """Integer box-filter taps: out[i] = sum_k weight[k, i] * in[index[k, i]] >> precision."""
    scale = size_in / size_out
    taps = int(np.ceil(scale)) + 1
    low = np.arange(size_out) * scale
    high = low + scale
    index = np.floor(low).astype(np.int64)[None, :] + np.arange(taps)[:, None]
    overlap = np.clip(np.minimum(high[None, :], index + 1) - np.maximum(low[None, :], index), 0, None)
    overlap[index >= size_in] = 0
    one = 1 << precision
    weight = np.floor(one * overlap / scale + 0.5).astype(np.int64)
    largest = np.argmax(weight, axis=0)
    weight[largest, np.arange(size_out)] += one - weight.sum(axis=0)
    return np.minimum(index, size_in - 1), weight


def resize(image, width, height):
    """Area resampling of an 8-bit image in integer arithmetic."""
    image = np.asarray(image, dtype=np.int64)
    precision = 14
    index, weight = _area_taps(image.shape[0], height, precision)
    rows = np.zeros((height,) + image.shape[1:], dtype=np.int64)
    for k in range(index.shape[0]):
        rows += weight[k][:, None, None] * image[index[k]]
    index, weight = _area_taps(image.shape[1], width, precision)
    out = np.zeros((height, width) + image.shape[2:], dtype=np.int64)
    for k in range(index.shape[0]):
        out += weight[k][None, :, None] * rows[:, index[k]]
    rounding = 1 << (2 * precision - 1)
    return np.clip((out + rounding) >> (2 * precision), 0, 255).astype(np.uint8)


def pyramid(image):
    levels = []
    for width, height in pyramid_sizes(image.shape[1], image.shape[0]):
        levels.append(image if (width, height) == image.shape[1::-1] else resize(image, width, height))
    return levels


class Canvas:
    """Floating-point RGB canvas drawn at SUPERSAMPLE times the output resolution."""

    def __init__(self, width, height, scale=SUPERSAMPLE):
        self.scale = scale
        self.width = width
        self.height = height
        self.pixels = np.zeros((height * scale, width * scale, 3), dtype=np.float32)

    def _box(self, left, top, right, bottom):
        s = self.scale
        x0 = max(0, int(np.floor(left * s)))
        y0 = max(0, int(np.floor(top * s)))
        x1 = min(self.pixels.shape[1], int(np.ceil(right * s)))
        y1 = min(self.pixels.shape[0], int(np.ceil(bottom * s)))
        if x0 >= x1 or y0 >= y1:
            return None
        ys = (np.arange(y0, y1, dtype=np.float32) + 0.5) / s
        xs = (np.arange(x0, x1, dtype=np.float32) + 0.5) / s
        return x0, y0, x1, y1, ys[:, None], xs[None, :]

    def _paint(self, box, mask, colour):
        x0, y0, x1, y1 = box[:4]
        region = self.pixels[y0:y1, x0:x1]
        region[mask] = colour

    def fill(self, colour):
        self.pixels[:] = colour

    def rectangle(self, left, top, right, bottom, colour):
        box = self._box(left, top, right, bottom)
        if box is not None:
            x0, y0, x1, y1 = box[:4]
            self.pixels[y0:y1, x0:x1] = colour

    def ellipse(self, cx, cy, rx, ry, colour):
        box = self._box(cx - rx, cy - ry, cx + rx, cy + ry)
        if box is not None:
            ys, xs = box[4], box[5]
            mask = ((xs - cx) / rx) ** 2 + ((ys - cy) / ry) ** 2 <= 1.0
            self._paint(box, mask, colour)

    def polygon(self, points, colour):
        """Convex polygon, points in order."""
        points = np.asarray(points, dtype=np.float32)
        box = self._box(points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())
        if box is None:
            return
        ys, xs = box[4], box[5]
        area = 0.0
        for k in range(len(points)):
            x0, y0 = points[k]
            x1, y1 = points[(k + 1) % len(points)]
            area += x0 * y1 - x1 * y0
        sign = 1.0 if area >= 0 else -1.0
        mask = np.ones((ys.shape[0], xs.shape[1]), dtype=bool)
        for k in range(len(points)):
            x0, y0 = points[k]
            x1, y1 = points[(k + 1) % len(points)]
            mask &= sign * ((x1 - x0) * (ys - y0) - (y1 - y0) * (xs - x0)) >= 0
        self._paint(box, mask, colour)

    def limb(self, x0, y0, x1, y1, width, colour):
        dx, dy = x1 - x0, y1 - y0
        length = max(1e-6, float(np.hypot(dx, dy)))
        nx, ny = -dy / length * width / 2, dx / length * width / 2
        self.polygon([(x0 + nx, y0 + ny), (x1 + nx, y1 + ny), (x1 - nx, y1 - ny), (x0 - nx, y0 - ny)], colour)
        self.ellipse(x1, y1, width / 2, width / 2, colour)

    def image(self, rng=None, sigma=0.0):
        """Pixels at the output resolution, with Gaussian noise of the given sigma."""
        s = self.scale
        h, w = self.height, self.width
        pixels = self.pixels[: h * s, : w * s]
        total = np.zeros((h, w, 3), dtype=np.float32)
        for dy in range(s):
            for dx in range(s):
                total += pixels[dy::s, dx::s]
        total /= s * s
        if sigma > 0:
            total += sigma * rng.standard_normal(total.shape, dtype=np.float32)
        return np.floor(np.clip(total, 0, 255) + 0.5).astype(np.uint8)


def _colour(rng, low=20, high=235):
    return rng.integers(low, high, 3).astype(np.float32)


def _shade(colour, factor):
    return np.clip(np.asarray(colour, dtype=np.float32) * factor, 0, 255)


SKIN = [(224, 172, 140), (198, 134, 96), (141, 85, 60), (90, 56, 37), (240, 200, 170)]
HAIR = [(30, 20, 15), (70, 45, 25), (150, 110, 60), (200, 180, 140), (20, 20, 20)]


def person(canvas, rng, cx, top, height):
    """A standing or walking figure with its head top at (cx, top)."""
    h = height
    skin = np.array(SKIN[rng.integers(len(SKIN))], dtype=np.float32)
    hair = np.array(HAIR[rng.integers(len(HAIR))], dtype=np.float32)
    shirt = _colour(rng)
    trousers = _colour(rng, 10, 160) if rng.random() < 0.7 else _colour(rng)
    shoes = _colour(rng, 5, 60)
    lean = rng.uniform(-0.02, 0.02) * h
    shoulder = rng.uniform(0.22, 0.29) * h
    hip = shoulder * rng.uniform(0.72, 0.9)
    stride = rng.uniform(0.0, 0.16) * h if rng.random() < 0.7 else 0.0
    head_r = rng.uniform(0.058, 0.07) * h
    neck_y = top + 2 * head_r
    shoulder_y = neck_y + 0.03 * h
    waist_y = top + rng.uniform(0.48, 0.53) * h
    foot_y = top + h
    coat = rng.random() < 0.3

    # legs
    leg_w = 0.095 * h
    left_hip = (cx - hip / 4 + lean, waist_y)
    right_hip = (cx + hip / 4 + lean, waist_y)
    left_foot = (cx - hip / 4 - stride / 2, foot_y - 0.03 * h)
    right_foot = (cx + hip / 4 + stride / 2, foot_y - 0.03 * h)
    canvas.limb(*left_hip, *left_foot, leg_w, _shade(trousers, 0.9))
    canvas.limb(*right_hip, *right_foot, leg_w, trousers)
    for foot, sign in ((left_foot, -1), (right_foot, 1)):
        canvas.ellipse(foot[0] + sign * 0.02 * h, foot_y - 0.02 * h, 0.06 * h, 0.025 * h, shoes)

    # torso
    hem = waist_y + (0.18 * h if coat else 0.02 * h)
    canvas.polygon(
        [
            (cx - shoulder / 2 + lean, shoulder_y),
            (cx + shoulder / 2 + lean, shoulder_y),
            (cx + hip / 2 + lean * 1.2, hem),
            (cx - hip / 2 + lean * 1.2, hem),
        ],
        shirt,
    )
    canvas.rectangle(cx - shoulder / 2 + lean, shoulder_y, cx + shoulder / 2 + lean, shoulder_y + 0.05 * h, _shade(shirt, 1.1))

    # arms
    arm_w = 0.07 * h
    swing = rng.uniform(-0.12, 0.12) * h
    for sign in (-1, 1):
        x0 = cx + sign * (shoulder / 2 - arm_w / 2) + lean
        x1 = x0 + sign * rng.uniform(0.0, 0.05) * h + sign * swing * 0.5
        y1 = shoulder_y + rng.uniform(0.3, 0.36) * h
        canvas.limb(x0, shoulder_y + arm_w / 2, x1, y1, arm_w, _shade(shirt, 0.85 if sign < 0 else 0.95))
        canvas.ellipse(x1, y1 + 0.01 * h, arm_w * 0.45, arm_w * 0.55, skin)

    # head
    canvas.rectangle(cx - 0.025 * h + lean, neck_y - 0.01 * h, cx + 0.025 * h + lean, shoulder_y + 0.01 * h, _shade(skin, 0.85))
    canvas.ellipse(cx + lean, top + head_r, head_r * 0.85, head_r, skin)
    canvas.ellipse(cx + lean, top + head_r * 0.7, head_r * 0.9, head_r * 0.7, hair)
    if rng.random() < 0.2:
        canvas.rectangle(cx - head_r * 1.1 + lean, top - 0.01 * h, cx + head_r * 1.1 + lean, top + head_r * 0.6, _colour(rng))


def pole(canvas, rng, x, bottom, height):
    width = rng.uniform(0.02, 0.06) * height
    colour = _colour(rng, 40, 200)
    canvas.rectangle(x - width / 2, bottom - height, x + width / 2, bottom, colour)
    if rng.random() < 0.5:
        size = rng.uniform(0.12, 0.25) * height
        sign_colour = _colour(rng)
        if rng.random() < 0.5:
            canvas.ellipse(x, bottom - height + size, size / 2, size / 2, sign_colour)
        else:
            canvas.rectangle(x - size / 2, bottom - height, x + size / 2, bottom - height + size, sign_colour)


def statue(canvas, rng, x, bottom, height):
    """Pillar with a ball on top, about the outline of a standing figure."""
    colour = _colour(rng)
    body = rng.uniform(0.18, 0.3) * height
    radius = rng.uniform(0.06, 0.1) * height
    canvas.rectangle(x - body / 2, bottom - height + 2 * radius, x + body / 2, bottom, colour)
    canvas.rectangle(x - body * 0.7, bottom - 0.08 * height, x + body * 0.7, bottom, _shade(colour, 0.8))
    canvas.ellipse(x, bottom - height + radius, radius, radius, _shade(colour, rng.uniform(0.7, 1.3)))


def tree(canvas, rng, x, bottom, height):
    trunk = rng.uniform(0.05, 0.1) * height
    canvas.rectangle(x - trunk / 2, bottom - height * 0.5, x + trunk / 2, bottom, _colour(rng, 40, 110))
    green = np.array([rng.uniform(20, 90), rng.uniform(80, 170), rng.uniform(20, 80)], dtype=np.float32)
    for _ in range(4):
        canvas.ellipse(
            x + rng.uniform(-0.15, 0.15) * height,
            bottom - height * rng.uniform(0.6, 0.8),
            height * rng.uniform(0.15, 0.3),
            height * rng.uniform(0.15, 0.25),
            _shade(green, rng.uniform(0.8, 1.2)),
        )


def bin_or_bollard(canvas, rng, x, bottom, height):
    width = rng.uniform(0.25, 0.6) * height
    colour = _colour(rng)
    canvas.rectangle(x - width / 2, bottom - height, x + width / 2, bottom, colour)
    canvas.rectangle(x - width / 2 - 1, bottom - height, x + width / 2 + 1, bottom - height + 0.1 * height, _shade(colour, 0.7))


def car(canvas, rng, x, bottom, width):
    height = width * rng.uniform(0.35, 0.45)
    body = _colour(rng)
    canvas.rectangle(x, bottom - height * 0.6, x + width, bottom - height * 0.1, body)
    canvas.polygon(
        [(x + width * 0.2, bottom - height * 0.6), (x + width * 0.3, bottom - height),
         (x + width * 0.7, bottom - height), (x + width * 0.8, bottom - height * 0.6)],
        _shade(body, 0.9),
    )
    canvas.polygon(
        [(x + width * 0.27, bottom - height * 0.62), (x + width * 0.33, bottom - height * 0.92),
         (x + width * 0.67, bottom - height * 0.92), (x + width * 0.73, bottom - height * 0.62)],
        np.array([60, 80, 100], dtype=np.float32),
    )
    for wheel in (0.22, 0.78):
        canvas.ellipse(x + width * wheel, bottom - height * 0.12, height * 0.16, height * 0.16, np.array([20, 20, 20], dtype=np.float32))


def texture(canvas, rng, left, top, right, bottom):
    kind = rng.integers(4)
    colour = _colour(rng)
    other = _shade(colour, rng.uniform(0.5, 0.85))
    canvas.rectangle(left, top, right, bottom, colour)
    if kind == 0:
        step = rng.uniform(3, 12)
        y = top
        while y < bottom:
            canvas.rectangle(left, y, right, min(bottom, y + step / 2), other)
            y += step
    elif kind == 1:
        step = rng.uniform(3, 12)
        x = left
        while x < right:
            canvas.rectangle(x, top, min(right, x + step / 2), bottom, other)
            x += step
    elif kind == 2:
        step = rng.uniform(5, 16)
        for j, y in enumerate(np.arange(top, bottom, step)):
            for i, x in enumerate(np.arange(left, right, step)):
                if (i + j) % 2:
                    canvas.rectangle(x, y, min(right, x + step), min(bottom, y + step), other)
    else:
        for _ in range(int((right - left) * (bottom - top) / 150) + 1):
            canvas.ellipse(rng.uniform(left, right), rng.uniform(top, bottom), rng.uniform(1, 4), rng.uniform(1, 4), other)


def background(canvas, rng):
    width, height = canvas.width, canvas.height
    horizon = rng.uniform(0.35, 0.6) * height
    sky = _colour(rng, 90, 240)
    ground = _colour(rng, 40, 150)
    s = canvas.scale
    ys = (np.arange(canvas.pixels.shape[0], dtype=np.float32) + 0.5) / s
    ramp = np.clip(ys / horizon, 0, 1)[:, None, None]
    canvas.pixels[:] = sky * (1 - 0.4 * ramp) + _colour(rng) * 0.4 * ramp
    canvas.rectangle(0, horizon, width, height, ground)
    ys = ys[:, None, None]
    below = ys >= horizon
    canvas.pixels += np.where(below, (ys - horizon) * rng.uniform(-0.3, 0.3), 0).astype(np.float32)

    # buildings and walls
    x = rng.uniform(-40, 0)
    while x < width:
        w = rng.uniform(40, 160)
        top = rng.uniform(0.0, 0.8) * horizon
        texture(canvas, rng, x, top, x + w, horizon + rng.uniform(0, 20))
        for _ in range(rng.integers(0, 8)):
            wx = rng.uniform(x, x + w - 10)
            wy = rng.uniform(top, horizon - 10)
            canvas.rectangle(wx, wy, wx + rng.uniform(6, 18), wy + rng.uniform(8, 20), _colour(rng, 10, 120))
        x += w + rng.uniform(0, 30)

    # road markings
    for _ in range(rng.integers(0, 4)):
        y = rng.uniform(horizon + 10, height)
        canvas.rectangle(rng.uniform(0, width), y, rng.uniform(0, width) + 60, y + rng.uniform(2, 5), _colour(rng, 180, 250))

    # distractors standing on the ground
    for _ in range(rng.integers(6, 14)):
        bottom = rng.uniform(horizon + 5, height + 20)
        depth = (bottom - horizon) / (height - horizon + 1)
        size = (60 + 180 * depth) * rng.uniform(0.6, 1.2)
        x = rng.uniform(-10, width + 10)
        kind = rng.integers(5)
        if kind == 0:
            pole(canvas, rng, x, bottom, size)
        elif kind == 4:
            statue(canvas, rng, x, bottom, size * 0.7)
        elif kind == 1:
            tree(canvas, rng, x, bottom, size * 1.2)
        elif kind == 2:
            bin_or_bollard(canvas, rng, x, bottom, size * 0.4)
        else:
            car(canvas, rng, x - size, bottom, size * 1.6)
    return horizon


def scene(seed, persons):
    """Street scene with the given (cx, top, height) figures, as 8-bit RGB."""
    rng = np.random.default_rng(seed)
    canvas = Canvas(WIDTH, HEIGHT)
    background(canvas, rng)
    for cx, top, height in sorted(persons, key=lambda p: p[1] + p[2]):
        person(canvas, rng, cx, top, height)
    return canvas.image(rng, 5.0)


def reference_persons(seed, levels=(0, 2, 4, 7, 10, 13, 16), extra=(0, 1, 3, 5, 8)):
    """Figures that match the given pyramid levels, standing side by side, and a few behind them."""
    rng = np.random.default_rng(seed)
    front = [PERSON_HEIGHT * 2.0 ** (k / 8.0) * rng.uniform(0.97, 1.03) for k in rng.permutation(levels)]
    widths = [0.5 * h for h in front]
    gap = (WIDTH - sum(widths)) / (len(front) + 1)
    persons = []
    x = gap
    for height, width in zip(front, widths):
        bottom = HEIGHT - rng.uniform(2, 20) - 0.15 * (HEIGHT - height)
        persons.append((x + width / 2, bottom - height, height))
        x += width + gap
    for k in extra:
        height = PERSON_HEIGHT * 2.0 ** (k / 8.0) * rng.uniform(0.97, 1.03)
        bottom = rng.uniform(0.55, 0.7) * HEIGHT
        persons.append((rng.uniform(20, WIDTH - 20), bottom - height, height))
    return persons
