import argparse
import os
import re
import sys
from dataclasses import dataclass, field

import numpy as np

from model import harmonium_model as hm

SLOTS = 4
BANKS = 6
RING = 17
GROUP_TABLE = 4
CORE_PER_PIXEL = 13.468 / 8.695


# feature store map

def bank_address(channel, column, slot):
    """Bank and address of the word that holds a cell column of a channel in a ring slot."""
    word = column // 8
    bank = (word + channel) % BANKS
    k, rel = divmod(word, 6)
    pair = 3 * (channel // 6) + channel % 3
    first = channel % 6 < 3
    local = k if first else (3 if rel >= 3 else 2) + k
    return bank, 30 * slot + 5 * pair + local


def word_table():
    """Word id (bank * 512 + address) by channel, word column and ring slot."""
    table = np.zeros((hm.FILTERS, 15, RING), dtype=np.int64)
    for channel in range(hm.FILTERS):
        for word in range(15):
            for slot in range(RING):
                bank, address = bank_address(channel, 8 * word, slot)
                table[channel, word, slot] = bank * 512 + address
    return table


WORDS = word_table()


# record layout, for the fetch check

def _rows(first, width):
    return frozenset(range(first // 128, (first + width - 1) // 128 + 1))


def node_rows(n):
    return _rows(hm.NODE_BITS * n, hm.NODE_BITS)


def leaf_rows(k):
    return _rows(hm.LEAF_FIRST_BIT + hm.LEAF_BITS * k, hm.LEAF_BITS)


def level_rows():
    """Rows that hold the fields used by a lane at node n: its own fields and its children's."""
    rows = {}
    for n in range(15):
        used = set(node_rows(n))
        for child in (2 * n + 1, 2 * n + 2):
            used |= node_rows(child) if child < 15 else leaf_rows(child - 15)
        rows[n] = frozenset(used)
    return rows


NODE_USE = level_rows()
RETIRE_ROWS = frozenset().union(*[leaf_rows(k) for k in range(16)], _rows(hm.CASCADE_FIRST_BIT, hm.CASCADE_BITS))


# workload

@dataclass
class LevelWork:
    name: str
    width: int
    height: int
    filtered: np.ndarray
    windows: hm.WindowScores
    words: np.ndarray = None
    base_row: int = 0


def prepare(name, width, height, filtered, classifier, base_row):
    rows, cols = filtered.shape[1], filtered.shape[2]
    window_rows = rows - hm.WINDOW_ROWS + 1
    arrays = classifier.arrays()
    windows = hm.score_windows(filtered, arrays, window_rows, keep_paths=True)
    paths = windows.paths.astype(np.int64)
    trees = np.arange(arrays.count)[:, None, None, None]
    channel = arrays.channel[trees, paths]
    r = np.arange(window_rows)[None, None, :, None]
    c = np.arange(cols - hm.WINDOW_COLS + 1)[None, None, None, :]
    row = base_row + r + arrays.dy[trees, paths]
    column = c + arrays.dx[trees, paths]
    words = np.where(
        channel < hm.FILTERS,
        WORDS[np.minimum(channel, hm.FILTERS - 1), column // 8, row % RING],
        -1,
    )
    return LevelWork(name, width, height, filtered, windows, words, base_row)


def levels_from_images(named_images, classifier):
    work = []
    base = 0
    for name, image in named_images:
        cells = hm.cell_values(image)
        filtered = hm.filter_cells(cells, classifier.filters)
        work.append(prepare(name, image.shape[1], image.shape[0], filtered, classifier, base))
        base += filtered.shape[1]
    return work


# engine

class Group:
    __slots__ = (
        "work", "level", "row", "col", "count", "live", "score", "next_issue", "next_retire", "exit_time", "retired",
        "seen", "gone",
    )

    def __init__(self, work, level, row, col, count):
        self.work = work
        self.level = level
        self.row = row
        self.col = col
        self.count = count
        self.live = [True] * count
        self.score = [0] * count
        self.next_issue = 0
        self.next_retire = 0
        self.exit_time = None
        self.retired = 0
        self.seen = [(-1 << 40, tuple(self.live))]
        self.gone = None

    def live_at(self, time):
        """Live mask that the slots see in a cycle: a retire reaches it two cycles later."""
        for visible, live in reversed(self.seen):
            if visible <= time:
                return live
        return self.seen[0][1]

    def valid_at(self, time):
        return self.gone is None or time < self.gone


class Task:
    __slots__ = (
        "group", "tree", "level", "served", "second", "late", "ghost", "done", "passes", "fetched", "words", "nodes",
        "needed", "cycles", "doomed",
    )

    def __init__(self, group, tree, row0_time, late=False, active=None):
        self.group = group
        self.tree = tree
        count = group.count
        self.level = [0] * count
        self.served = [False] * count
        self.second = [False] * count
        self.late = [late] * count
        self.ghost = [0] * count
        self.done = [False] * count if active is None else [not a for a in active]
        self.passes = 0
        self.fetched = {0: row0_time}
        c0 = group.col
        self.words = group.work.words[tree, :, group.row, c0 : c0 + count].tolist()
        self.nodes = group.work.windows.paths[tree, :, group.row, c0 : c0 + count].tolist()
        self.needed = [set(), set(), set(), set()]
        self.cycles = 0
        self.doomed = None


class Slot:
    __slots__ = ("task", "next", "next_time", "next_doomed", "result", "result_fetched")

    def __init__(self):
        self.task = None
        self.next = None
        self.next_time = None
        self.next_doomed = None
        self.result = None
        self.result_fetched = None


@dataclass
class LevelStats:
    name: str
    groups: int = 0
    windows: int = 0
    evaluations: int = 0
    busy: int = 0
    close_time: int = 0
    detections: int = 0

    @property
    def tree_cycles(self):
        return 0.0 if self.evaluations == 0 else self.busy / self.evaluations


@dataclass
class Stats:
    lanes: int
    cycles: int = 0
    busy: int = 0
    stalls: int = 0
    evaluations: int = 0
    retired: int = 0
    abandoned: int = 0
    lost_passes: int = 0
    replays: int = 0
    replay_passes: int = 0
    retired_cycles: int = 0
    abandoned_cycles: int = 0
    select_repeats: int = 0
    slot_cycles: int = 0
    reads: list = field(default_factory=lambda: [0] * BANKS)
    read_cycles: list = field(default_factory=lambda: [0, 0])
    requests: list = field(default_factory=lambda: [0, 0])
    wasted: list = field(default_factory=lambda: [0, 0])
    started: int = 0
    words: list = field(default_factory=lambda: [0] * 4)
    word_samples: list = field(default_factory=lambda: [0] * 4)
    row_reads: int = 0
    stream_hold: int = 0
    stream_cycles: int = 0
    levels: list = field(default_factory=list)

    @property
    def tree_cycles(self):
        return 0.0 if self.evaluations == 0 else self.busy * self.lanes / self.evaluations

    @property
    def fill(self):
        return 0.0 if self.busy == 0 else self.slot_cycles / (SLOTS * self.busy)

    def words_per_level(self):
        return [w / max(1, n) for w, n in zip(self.words, self.word_samples)]

    def bank_load(self):
        return [r / max(1, self.busy) for r in self.reads]

    def breakdown(self):
        """tree_cycles split into the pipeline limit for the lanes in use, replays, abandoned trees and idle slots."""
        scale = self.lanes / max(1, self.evaluations)
        ideal = 4 * self.retired * scale
        retired = (self.retired_cycles / 4) * scale
        abandoned = (self.abandoned_cycles / 4) * scale
        idle = (SLOTS * self.busy - self.slot_cycles) / 4 * scale
        return {"limit": ideal, "replays": retired - ideal, "abandoned": abandoned, "idle": idle}


class Engine:
    """Cycle model of the tree engine's schedule.

    With pixel_rate set, window rows become ready as the pixels of their last
    filtered row arrive, and the 17-slot ring holds the stream back.
    """

    def __init__(self, work, classifier, lanes=hm.LANES, pixel_rate=False):
        self.work = work
        self.lanes = lanes
        self.count = len(classifier.trees)
        self.cascade = [t.cascade for t in classifier.trees]
        self.pixel_rate = pixel_rate
        self.slots = [Slot() for _ in range(SLOTS)]
        self.table = []
        self.groups = []
        self.row_groups = []
        for level, item in enumerate(work):
            window_rows, window_cols = item.windows.exit_tree.shape
            rows = []
            for r in range(window_rows):
                members = []
                for c0 in range(0, window_cols, lanes):
                    group = Group(item, level, r, c0, min(lanes, window_cols - c0))
                    self.groups.append(group)
                    members.append(group)
                rows.append(members)
            self.row_groups.append(rows)
        self.stats = Stats(lanes)
        self.stats.levels = [LevelStats(item.name) for item in work]
        for level, item in enumerate(work):
            self.stats.levels[level].windows = item.windows.exit_tree.size
            self.stats.levels[level].groups = sum(len(r) for r in self.row_groups[level])
        self.next_group = 0
        self.result_held = False
        self.buffer = 0
        self.time = 0
        self.wall = 0
        self._row_release = {}
        self._ready_rows = self._row_schedule()

    # pixel timing

    def _row_schedule(self):
        """Natural write time of every filtered row, in order, with its ring owner."""
        rows = []
        pixel = 0
        for level, item in enumerate(self.work):
            width, height = item.width, item.height
            cell_rows = height >> 2
            window_rows = cell_rows - hm.WINDOW_ROWS + 1

            def processed(y):
                if y < height - 1:
                    return (pixel + (y + 2) * width) * CORE_PER_PIXEL
                return (pixel + height * width + width) * CORE_PER_PIXEL

            for r in range(cell_rows):
                last = processed(height - 1) if r + 1 >= cell_rows else processed(min(4 * (r + 1) + 4, height - 1))
                covering = (level, max(0, r - hm.WINDOW_ROWS + 1), min(r, window_rows - 1))
                rows.append((last, level, r, covering))
            pixel += width * height
        self.stats.stream_cycles = int(pixel * CORE_PER_PIXEL)
        return rows

    def _update_rows(self):
        """Write the filtered rows whose pixels have arrived and whose ring slot is free."""
        if not self.pixel_rate:
            return
        while self.written < len(self._ready_rows):
            natural, level, r, _ = self._ready_rows[self.written]
            if self.wall < natural + self.stats.stream_hold:
                return
            if self.written >= RING:
                owner = self._ready_rows[self.written - RING][3]
                if not self._released(owner):
                    self.stats.stream_hold += 1
                    return
            window_row = r - hm.WINDOW_ROWS + 1
            if window_row >= 0:
                self.ready_window_rows[level] = window_row + 1
            self.written += 1

    def _released(self, owner):
        level, first, last = owner
        for w in range(first, last + 1):
            for group in self.row_groups[level][w]:
                if group.exit_time is None:
                    return False
        return True

    def _group_ready(self, group):
        if not self.pixel_rate:
            return True
        return group.row < self.ready_window_rows[group.level]

    # dispatch

    def _table_entries(self):
        """Groups that hold a table entry for an entry decided now, two cycles before its tree 0 can start."""
        self.table = [group for group in self.table if group.valid_at(self.time - 2)]
        return len(self.table)

    def _waiting_group(self):
        if self.next_group >= len(self.groups) or self._table_entries() >= GROUP_TABLE:
            return None
        group = self.groups[self.next_group]
        return group if self._group_ready(group) else None

    def _dispatch(self, slot):
        seen = self.time - 1
        task = slot.task
        own = task.group if task is not None and task.group.valid_at(seen) else None
        if own is not None and own.next_issue < self.count:
            oldest = all(
                other.task is None or other.task.group is not own or other.task.tree > task.tree
                for other in self.slots if other is not slot
            )
            if oldest:
                return self._issue(own)
        group = self._waiting_group()
        if group is not None:
            self.next_group += 1
            self.table.append(group)
            return self._issue(group)
        if own is not None and own.next_issue < self.count:
            return self._issue(own)
        for group in self.table:
            if group.valid_at(seen) and group.next_issue < self.count:
                return self._issue(group)
        return None

    def _issue(self, group):
        tree = group.next_issue
        group.next_issue += 1
        row0 = -1 << 40 if tree == 0 else self.time
        if tree != 0:
            self.stats.row_reads += 1
        return group, tree, row0

    # retire and exit

    def _retire(self, slot):
        group, tree, leaves, cycles = slot.result
        cascade = self.cascade[tree]
        for row in RETIRE_ROWS:
            assert slot.result_fetched[row] <= self.time - SLOTS, "retire fields not fetched a pass earlier"
        live_after = [
            group.live[i] and group.score[i] + leaves[i] >= cascade for i in range(group.count)
        ]
        final = tree == self.count - 1
        if final and any(live_after) and self.buffer > 0:
            return False
        for i in range(group.count):
            if group.live[i]:
                group.score[i] += leaves[i]
        group.live = live_after
        group.seen.append((self.time + 2, tuple(live_after)))
        group.next_retire += 1
        group.retired += 1
        slot.result = None
        self.stats.retired += 1
        self.stats.retired_cycles += cycles
        self.stats.evaluations += group.count
        self.stats.levels[group.level].evaluations += group.count
        if final or not any(live_after):
            if final:
                detections = sum(live_after)
                self.buffer += detections
                self.stats.levels[group.level].detections += detections
            self._exit(group)
        return True

    def _exit(self, group):
        # The slots and the group table see the exit two cycles after the retire.
        group.exit_time = self.wall
        group.gone = self.time + 2
        self._check_group(group)

    def _check_group(self, group):
        windows = group.work.windows
        c0 = group.col
        expected = windows.exit_tree[group.row, c0 : c0 + group.count]
        assert group.retired == int(expected.max()) + 1, "retired trees differ from the functional model"
        detected = windows.detected[group.row, c0 : c0 + group.count].tolist()
        assert group.live == detected, "detections differ from the functional model"

    def _abandon(self, task):
        self.stats.abandoned += 1
        if task is not None:
            self.stats.abandoned_cycles += task.cycles

    # stages

    def _stage0(self, slot):
        now = self.time
        self.result_held = slot.result is not None
        if slot.result is not None:
            group = slot.result[0]
            if group.exit_time is not None:
                self.stats.abandoned_cycles += slot.result[3]
                self.stats.abandoned += 1
                slot.result = None
            elif slot.result[1] == group.next_retire:
                if not self._retire(slot):
                    return False

        # A tree whose exit arrived by the stage 2 before is dropped before this pass. One whose
        # exit arrived later still makes this pass's requests and is dropped in the next.
        task = slot.task
        if task is not None and not task.group.valid_at(now - 2):
            self._abandon(task)
            slot.task = task = None
        if slot.next is not None and not slot.next[0].valid_at(now - 2):
            self._abandon(None)
            slot.next = None
        if task is not None and not task.group.valid_at(now):
            task.doomed = now
            self.stats.lost_passes += 1
        if task is not None and slot.next is not None and not slot.next[0].valid_at(now):
            slot.next_doomed = now
        if task is None and slot.next is not None:
            group, tree, row0 = slot.next
            slot.next = None
            task = slot.task = Task(group, tree, row0, active=group.live_at(now - 2))
            self.stats.started += 1
            if not group.valid_at(now):
                task.doomed = now
                self.stats.lost_passes += 1
        if task is None:
            chosen = self._dispatch(slot)
            if chosen is not None:
                if chosen[1] == 0:
                    task = slot.task = Task(*chosen, late=True)
                    self.stats.started += 1
                else:
                    slot.next = chosen
                    slot.next_time = now
                    slot.next_doomed = None
        if task is None:
            return True
        if task.passes < 3:
            task.fetched[task.passes + 1] = now
            self.stats.row_reads += 1
        elif slot.next is None:
            live = task.group.live_at(now - 2)
            if all(task.done[i] or task.level[i] == 3 or not live[i] for i in range(task.group.count)):
                slot.next = self._dispatch(slot)
                slot.next_time = now
                slot.next_doomed = None
        task.passes += 1
        self._check_fetch(task)
        return True

    def _check_fetch(self, task):
        live = task.group.live
        for i in range(task.group.count):
            if task.done[i] or not live[i]:
                continue
            node = task.nodes[task.level[i]][i]
            for row in NODE_USE[node]:
                assert task.fetched.get(row, self.time) <= self.time - SLOTS, (
                    "tree %d node %d uses row %d fetched in this pass" % (task.tree, node, row))

    def _root_words(self, slot):
        """Root words that the done lanes of a slot ask for its next tree, in case it starts in this pass."""
        task = slot.task
        if slot.next is None or slot.next_time is None or slot.next_time >= self.time:
            return {}
        group, tree, _ = slot.next
        live = group.live_at(self.time - 2)
        words = group.work.words[tree, 0, group.row, group.col : group.col + group.count]
        count = task.group.count
        return {
            i: int(words[i]) for i in range(group.count)
            if live[i] and words[i] >= 0 and (i >= count or task.done[i])
        }

    def _requests(self, task, grants, second, roots=None):
        words = task.words
        wasted = task.doomed is not None
        asking = [(i, word, None) for i, word in roots.items()] if roots else []
        late = []
        for i in range(task.group.count):
            if task.done[i] or task.served[i]:
                continue
            level = task.level[i]
            word = words[level][i]
            if word < 0:
                task.served[i] = True
                continue
            if task.ghost[i]:
                if second and task.ghost[i] == 1:
                    continue
            else:
                task.needed[level].add(word)
            if task.late[i] and not second:
                if level > 0:
                    late.append((i, word))
                continue
            asking.append((i, word, wasted or task.ghost[i] > 0))
        asking.sort(key=lambda item: item[0])
        for i, word, lost in asking:
            self.stats.requests[second] += 1
            if lost is not False:
                self.stats.wasted[second] += 1
            bank = word >> 9
            granted = grants[bank]
            if granted is None:
                grants[bank] = word
                self.stats.reads[bank] += 1
                self.stats.read_cycles[second] += 1
                granted = word
            if lost is not None and granted == word:
                task.served[i] = True
                task.second[i] = second

        # Late lanes ask nothing in the first read but take a word that it brings. The roots of a
        # tree 0 started at once wait for the second read even then.
        for i, word in late:
            if grants[word >> 9] == word:
                task.served[i] = True

        # a rejected lane's last request
        if second:
            for i in range(task.group.count):
                if task.ghost[i]:
                    task.ghost[i] = 0
                    task.done[i] = True

    def _select(self, slot):
        task = slot.task
        if task is None or task.doomed is not None:
            return
        group = task.group
        now = self.time
        if not group.valid_at(now - 1):
            return
        before = group.live_at(now - 1)
        live = group.live_at(now)
        blocked = slot.result is not None
        finished = True
        replayed = False
        for i in range(group.count):
            if task.done[i]:
                continue
            served = task.served[i]
            late = task.second[i]
            if not served:
                self.stats.replays += 1
                task.late[i] = False
                replayed = True
            elif task.level[i] < 3:
                task.level[i] += 1
                task.served[i] = False
                task.late[i] = late
                task.second[i] = False
            elif blocked:
                self.stats.select_repeats += 1
            else:
                task.done[i] = True
                continue
            if live[i]:
                finished = False
                continue

            # A lane rejected since the last select stops here, but a request that it chose
            # before it saw the rejection still goes to the banks once.
            task.done[i] = True
            if blocked and served:
                pass
            elif served and late:
                task.ghost[i] = 2
            elif before[i]:
                task.ghost[i] = 1
            if task.ghost[i]:
                task.done[i] = False
            if before[i]:
                finished = False
        if replayed:
            self.stats.replay_passes += 1
        if finished:
            for level, needed in enumerate(task.needed):
                if needed:
                    self.stats.words[level] += len(needed - {-1})
                    self.stats.word_samples[level] += 1
            leaves = group.work.windows.leaves[task.tree, group.row, group.col : group.col + group.count].tolist()
            slot.result = (group, task.tree, leaves, task.cycles)
            slot.result_fetched = dict(task.fetched)
            slot.task = None

    def _busy(self):
        # A result counts in the cycle of its retire, and a tree found abandoned at its stage 0
        # stops counting there, though its second read still goes out.
        now = self.time
        return self.result_held or any(
            (s.task is not None and (s.task.doomed is None or s.task.doomed == now))
            or (s.next is not None and (s.next_doomed is None or s.next_doomed == now))
            or s.result is not None
            for s in self.slots
        )

    def _close_levels(self):
        stats = self.stats
        while self.closed < len(self.work):
            level = self.closed
            rows = self.row_groups[level]
            if self.pixel_rate and self.ready_window_rows[level] < len(rows):
                return
            if any(g.exit_time is None for r in rows for g in r):
                return
            record = stats.levels[level]
            record.close_time = self.wall
            record.busy = stats.busy - self._busy_at_close
            self._busy_at_close = stats.busy
            self.closed += 1

    def run(self, limit=50_000_000):
        stats = self.stats
        self.written = 0
        self.ready_window_rows = [0] * len(self.work)
        self.closed = 0
        self._busy_at_close = 0
        idle_since = 0
        while self.closed < len(self.work):
            self._update_rows()
            if self.buffer > 0:
                self.buffer -= 1
                buffer_drained = True
            else:
                buffer_drained = False
            slots = self.slots
            s0 = slots[self.time % SLOTS]
            s1 = slots[(self.time - 1) % SLOTS]
            s3 = slots[(self.time - 3) % SLOTS]
            if not self._stage0(s0):
                stats.stalls += 1
                self.wall += 1
                continue
            grants = [None] * BANKS
            if s1.task is not None:
                self._requests(s1.task, grants, True)
            if s0.task is not None:
                self._requests(s0.task, grants, False, self._root_words(s0))
            busy = self._busy()
            if busy:
                stats.busy += 1
                idle_since = self.wall
                for slot in slots:
                    if slot.task is not None and (slot.task.doomed is None or slot.task.doomed == self.time):
                        slot.task.cycles += 1
                        stats.slot_cycles += 1
            self._select(s3)
            self._close_levels()
            self.time += 1
            self.wall += 1
            if not busy and not self.table and self.pixel_rate and self._waiting_group() is None and not buffer_drained:
                self._skip_idle()
            assert self.wall - idle_since < 1_000_000 and self.wall < limit, "schedule does not progress"
        stats.cycles = self.wall
        return stats

    def _skip_idle(self):
        """Jump over cycles in which the engine waits for pixels, keeping the stage phase."""
        if self.written >= len(self._ready_rows):
            return
        natural = self._ready_rows[self.written][0] + self.stats.stream_hold
        if self.written >= RING and not self._released(self._ready_rows[self.written - RING][3]):
            return
        step = int(natural) - self.wall
        if step > SLOTS:
            step -= step % SLOTS
            self.time += step
            self.wall += step


def simulate(work, classifier, lanes, pixel_rate=False):
    return Engine(work, classifier, lanes, pixel_rate).run()


# reference run and its record

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_level(path):
    words = read_words(path)
    header = words[0]
    level = (header >> 18) & 0x1F
    width = (header >> 9) & 0x1FF
    height = header & 0x1FF
    pixels = np.array(words[1:], dtype=np.int64).reshape(height, width)
    image = np.stack([(pixels >> 16) & 0xFF, (pixels >> 8) & 0xFF, pixels & 0xFF], axis=-1)
    return level, image


def reference_levels(directory):
    names = sorted(
        name for name in os.listdir(directory)
        if name.startswith("frame_level") and name.endswith(".hex") and name.count(".") == 1
    )
    if not names:
        raise FileNotFoundError("no level files in %s" % directory)
    return [(name[: -len(".hex")],) + read_level(os.path.join(directory, name)) for name in names]


def load_classifier(path):
    model = hm.Model()
    model.words(read_words(path))
    if not model.configured:
        raise ValueError("%s does not configure the block" % path)
    return model.classifier()


def run_reference(directory, lanes_list, bench_names, design, log=print):
    classifier = load_classifier(os.path.join(directory, "classifier.hex"))
    light = load_classifier(os.path.join(directory, "light_classifier.hex"))
    levels = reference_levels(directory)
    images = [(name, image) for name, _, image in levels]
    results = {}
    for key, active in (("main", classifier), ("light", light)):
        work = levels_from_images(images, active)
        for lanes in lanes_list:
            for mode in ("ready", "pixel"):
                stats = simulate(work, active, lanes, pixel_rate=mode == "pixel")
                results[key, lanes, mode] = stats
                log("%s LANES %d %s: tree_cycles %.3f fill %.3f replays %d abandoned %d hold %d" % (
                    key, lanes, mode, stats.tree_cycles, stats.fill, stats.replays, stats.abandoned, stats.stream_hold))

    # the levels of the bench's workload run, in its order
    named = dict(images)
    missing = [name for name in bench_names if name not in named]
    if missing:
        raise FileNotFoundError("bench levels missing from %s: %s" % (directory, ", ".join(missing)))
    work = levels_from_images([(name, named[name]) for name in bench_names], classifier)
    stats = simulate(work, classifier, design, pixel_rate=True)
    results["bench", design, "pixel"] = stats
    log("bench LANES %d pixel: tree_cycles %.3f busy %d evaluations %d" % (
        design, stats.tree_cycles, stats.busy, stats.evaluations))
    return classifier, light, levels, results


def bench_levels(path="tests/gen_cases.py"):
    """Level files that the bench's workload run streams, as the case generator lists them."""
    import importlib.util

    spec = importlib.util.spec_from_file_location("gen_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [name[: -len(".hex")] for name in module.WORKLOAD_LEVELS]


def design_lanes(path="rtl/harmonium.v"):
    with open(path) as handle:
        found = re.search(r"parameter\s+LANES\s*=\s*(\d+)", handle.read())
    if not found:
        raise ValueError("no LANES parameter in %s" % path)
    return int(found.group(1))


def bench_figure(path="runs/signoff.csv"):
    """bench_tree_cycles of the last complete sign-off run."""
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) == 3 and fields[1] == "bench_tree_cycles":
                return float(fields[2])
    raise ValueError("no bench_tree_cycles in %s" % path)


def _table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return lines + [""]


def write_record(path, command, classifier, light, levels, results, lanes_list, design, bench_names, bench):
    main = results["main", design, "pixel"]
    ready = results["main", design, "ready"]
    light_run = results["light", design, "pixel"]
    measured = results["bench", design, "pixel"]
    windows = sum(level.windows for level in main.levels)
    eight = 8.0 / design
    lines = [
        "Tree engine schedule model",
        "==========================",
        "",
        "This record is generated by ``%s`` and must not be edited." % command,
        "It runs the cycle model of the tree engine's schedule (``model/schedule.py``) on the committed reference levels",
        "with the reference classifier, as the Tree engine section of the specification describes it.",
        "The model checks every group's retired trees and detections against the functional model,",
        "and asserts that every tree-record field that a lane uses at a level was read from tree memory at least one pass earlier.",
        "",
        "Two arrival modes are run.",
        "With all rows ready, the feature store holds every window row before the engine starts.",
        "At pixel rate, the levels arrive back to back at one pixel every clk_pix period (%.3f core cycles)," % CORE_PER_PIXEL,
        "a window row is ready once its last filtered row has been written, and the 17-slot ring holds the stream back",
        "until the window rows that cover a slot have left the engine.",
        "The time at which a row is ready is estimated from the pixel count, not from the channel unit's and",
        "filter bank's pipelines, and filter-bank writes to the banks are not modelled, because they only take",
        "bank cycles that no read uses.",
        "",
        "The model follows the request rules of the specification, among them the ones that cost cycles:",
        "",
        "- A lane served in the second read cycle asks for its next word only in the second read cycle,",
        "  and the roots of a tree 0 that an idle slot starts at once are read in the second read cycle.",
        "- The slots see a retire's rejections and a group's exit two cycles after the retire,",
        "  so a rejected lane or a lane of an abandoned tree can still make one wasted request,",
        "  and an abandoned tree can hold its slot for one more pass.",
        "- The done lanes of a slot ask for the root words of its next tree in every pass until it starts.",
        "",
        "Bench workload",
        "--------------",
        "",
        "The bench's workload run streams %s with the reference classifier at pixel rate." % ", ".join(
            "``%s``" % name for name in bench_names),
        "At LANES = %d the model gives these figures for the same levels." % design,
        "",
    ]
    lines += _table(["figure", "model", "bench"], [
        ["busy cycles", measured.busy, "-"],
        ["window-trees (sum over retired trees of the group's window count)", measured.evaluations, "-"],
        ["tree_cycles, per group of %d windows" % design, "%.3f" % measured.tree_cycles, "%.2f" % bench],
        ["cycles per tree for eight windows", "%.3f" % (measured.tree_cycles * eight), "%.2f" % (bench * eight)],
    ])
    lines += [
        "The bench column is bench_tree_cycles of the last complete sign-off run (``runs/signoff.csv``).",
        "",
        "Reference frames",
        "----------------",
        "",
        "The workload is the %d committed levels (%d windows) after ``classifier.hex`` (%d trees)." % (
            len(levels), windows, len(classifier.trees)),
        "tree_cycles is busy cycles times LANES over the sum of the group's window count over every retired tree.",
        "Replays count lane levels repeated because a bank was busy. Abandoned trees were issued to a group that left first.",
        "Fill is the share of slots that hold a tree in busy cycles.",
        "At LANES = %d and pixel rate the output buffer stalled the engine for %d cycles, and %d selects were repeated." % (
            design, main.stalls, main.select_repeats),
        "",
    ]
    header = ["LANES", "tree_cycles (pixel rate)", "tree_cycles (rows ready)", "fill", "replays", "abandoned trees",
              "retired trees", "stream held (cycles)"]
    rows = []
    for lanes in lanes_list:
        pixel = results["main", lanes, "pixel"]
        rows.append([lanes, "%.3f" % pixel.tree_cycles, "%.3f" % results["main", lanes, "ready"].tree_cycles,
                     "%.3f" % pixel.fill, pixel.replays, pixel.abandoned, pixel.retired, pixel.stream_hold])
    lines += _table(header, rows)

    lines += [
        "Words per level are the distinct feature words that the lanes of one tree need at each tree level,",
        "and the bank load is reads per busy cycle, both at pixel rate. The reads are split by read cycle,",
        "and the wasted requests are those of rejected lanes, of abandoned trees and of root words asked for",
        "a next tree that did not start.",
        "",
    ]
    header = ["LANES", "words at level 0", "level 1", "level 2", "level 3", "bank load (min to max)",
              "reads (first, second)", "wasted requests"]
    rows = []
    for lanes in lanes_list:
        pixel = results["main", lanes, "pixel"]
        words = pixel.words_per_level()
        load = pixel.bank_load()
        rows.append([lanes] + ["%.2f" % w for w in words] + [
            "%.2f to %.2f" % (min(load), max(load)),
            "%d, %d" % tuple(pixel.read_cycles), sum(pixel.wasted)])
    lines += _table(header, rows)

    parts = main.breakdown()
    share = parts["limit"] - 4.0
    lines += [
        "At LANES = %d and pixel rate, the cycles per tree split as follows." % design,
        "",
    ]
    lines += _table(["item", "cycles per tree"], [
        ["pipeline limit", "4.000"],
        ["partial groups at the end of window rows", "%.3f" % share],
        ["replays", "%.3f" % parts["replays"]],
        ["abandoned speculative trees", "%.3f" % parts["abandoned"]],
        ["idle slots (exits, row 0 reads, short rows)", "%.3f" % parts["idle"]],
        ["tree_cycles", "%.3f" % main.tree_cycles],
    ])

    lines += [
        "Per level at LANES = %d and pixel rate:" % design,
        "",
    ]
    rows = []
    for (name, level, image), stats in zip(levels, main.levels):
        rows.append([level, "%dx%d" % (image.shape[1], image.shape[0]), stats.windows, stats.groups,
                     stats.evaluations, stats.busy, "%.3f" % (stats.tree_cycles * main.lanes), stats.detections])
    lines += _table(["level", "size", "windows", "groups", "evaluations", "busy cycles", "tree_cycles", "detections"], rows)

    trees_per_group = light_run.retired / max(1, sum(level.groups for level in light_run.levels))
    lines += [
        "Light classifier",
        "----------------",
        "",
        "``light_classifier.hex`` holds %d trees. At LANES = %d and pixel rate it retires %.2f trees per group," % (
            len(light.trees), design, trees_per_group),
        "gives tree_cycles %.3f, and holds the stream back for %d cycles." % (light_run.tree_cycles, light_run.stream_hold),
        "The reference classifier retires %.2f trees per group and holds the stream back for %d cycles," % (
            main.retired / max(1, sum(level.groups for level in main.levels)), main.stream_hold),
        "so the engine keeps up with the pixel rate on the reference frames with either classifier.",
        "With all rows ready, the reference classifier gives %.3f at LANES = %d." % (ready.tree_cycles, design),
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="run the tree engine schedule model on the reference frames")
    parser.add_argument("--cases", default="tests/cases/reference")
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8, 9, 10])
    parser.add_argument("--output", default="runs/schedule_model.rst")
    args = parser.parse_args(argv)
    design = design_lanes()
    if design not in args.lanes:
        parser.error("LANES = %d of the RTL must be among the runs" % design)
    bench_names = bench_levels()
    bench = bench_figure()
    classifier, light, levels, results = run_reference(args.cases, args.lanes, bench_names, design)
    command = "python3 -m model.schedule --output %s" % args.output
    write_record(args.output, command, classifier, light, levels, results, args.lanes, design, bench_names, bench)
    print("wrote %s" % args.output)
    figure = results["bench", design, "pixel"].tree_cycles
    print("tree_cycles of the bench workload at LANES = %d, pixel rate: %.3f (bench %.2f, limit 5.0)" % (
        design, figure, bench))
    return 0


if __name__ == "__main__":
    sys.exit(main())
