#!/usr/bin/env python3
"""Behavioural model of one labeler channel, and the unit bench's cases."""

import argparse
import os
import random

RUN, ROW_END, FRAME, CONFIG = 0, 1, 2, 3
SUM_MAX = (1 << 26) - 1


def run_entry(start, end, peak, total):
    return (RUN << 32) | (start << 24) | (end << 16) | (peak << 10) | total


def row_end_entry(count=1):
    return (ROW_END << 32) | count


def frame_entry(number):
    return (FRAME << 32) | (number & 3)


def config_entry(address, data):
    return (CONFIG << 32) | (address << 16) | data


def gap(words):
    return (1 << 35) | words


class Labeler:
    """Applies the cluster rules of the interface specification, section Clusters."""

    def __init__(self, channel_a=True):
        self.channel_a = channel_a
        self.parent = list(range(256))
        self.record = [None] * 256
        self.base_used = set()
        self.cur_used = set()
        self.prev_runs = []
        self.cur_runs = []
        self.frame = 0
        self.rows = 0
        self.started = False
        self.min_pixels = 1
        self.config_pending = {}
        self.closes = []
        self.configs = []
        self.progress = []
        self.pool_empty = 0
        self.runs = 0

    def find(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def run(self, start, end, peak, total):
        self.runs += 1
        roots = sorted({self.find(label) for s, e, label in self.prev_runs
                        if s <= end + 1 and e >= start - 1})
        own = [start, end, self.rows, self.rows, end - start + 1, total, peak]
        if not roots:
            free = [label for label in range(256)
                    if label not in self.base_used and label not in self.cur_used]
            if not free:
                self.pool_empty += 1
                return
            winner = free[0]
            self.parent[winner] = winner
            self.record[winner] = own
        else:
            winner = roots[0]
            for loser in roots[1:]:
                self.parent[loser] = winner
                self.record[winner] = merge(self.record[winner], self.record[loser])
                self.cur_used.add(loser)
            self.record[winner] = merge(self.record[winner], own)
        self.cur_used.add(winner)
        self.cur_runs.append((start, end, winner))

    def present_config(self):
        for address in sorted(self.config_pending):
            data = self.config_pending[address]
            self.configs.append((address, data))
            if address == 2:
                self.min_pixels = data
        self.config_pending = {}

    def close(self, labels):
        for label in labels:
            rec = self.record[label]
            if rec[4] >= self.min_pixels:
                self.closes.append((1, self.frame, rec))

    def row_end(self):
        self.present_config()
        ended = {self.find(label) for _, _, label in self.cur_runs}
        before = {self.find(label) for _, _, label in self.prev_runs}
        closing = sorted(before - ended)
        self.close(closing)
        self.base_used = self.cur_used | set(closing)
        self.cur_used = set()
        self.prev_runs = self.cur_runs
        self.cur_runs = []
        self.rows = (self.rows + 1) & 0xffff
        self.progress.append((len(self.closes), self.started, self.frame, self.rows))

    def frame_marker(self, number):
        self.present_config()
        closing = sorted({self.find(label) for _, _, label in self.prev_runs + self.cur_runs})
        self.close(closing)
        self.base_used = set(closing)
        self.cur_used = set()
        self.prev_runs = []
        self.cur_runs = []
        if self.started and self.channel_a:
            self.closes.append((2, self.frame, None))
        self.frame = number
        self.rows = 0
        self.started = True
        self.progress.append((len(self.closes), self.started, self.frame, self.rows))

    def entry(self, word):
        kind = (word >> 32) & 3
        if kind == RUN:
            self.run((word >> 24) & 255, (word >> 16) & 255, (word >> 10) & 63, word & 1023)
        elif kind == ROW_END:
            for _ in range(max(1, word & 0xffff)):
                self.row_end()
        elif kind == FRAME:
            self.frame_marker(word & 3)
        elif self.channel_a:
            address = (word >> 16) & 255
            if address < 4:
                self.config_pending[address] = word & 0xffff


def merge(a, b):
    return [min(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), max(a[3], b[3]),
            min(a[4] + b[4], 0xffff), min(a[5] + b[5], SUM_MAX), max(a[6], b[6])]


# cases

def row_of(columns, rng=None, width=1):
    """Runs of the given width starting at each column."""
    entries = []
    for column in columns:
        peak = rng.randrange(64) if rng else 10
        total = rng.randrange(1024) if rng else 100
        entries.append(run_entry(column, column + width - 1, peak, total))
    return entries


def case_single():
    entries = [frame_entry(0)]
    entries += [run_entry(10, 12, 5, 30)]
    entries += [row_end_entry()]
    entries += [run_entry(13, 13, 7, 9)]
    entries += [row_end_entry()]
    entries += [run_entry(100, 100, 1, 1)]
    entries += [row_end_entry()]
    entries += [row_end_entry()]
    entries += [run_entry(0, 0, 63, 1023), run_entry(255, 255, 63, 1023)]
    entries += [row_end_entry()]
    entries += [run_entry(1, 1, 2, 2), run_entry(254, 254, 3, 3)]
    entries += [row_end_entry(), frame_entry(1), frame_entry(2)]
    return entries


def case_latency():
    """Isolated runs on roots, each into an idle labeler, then merges and finds."""
    entries = [frame_entry(0)]
    for row in range(6):
        entries += [gap(40), run_entry(20, 22, 3, 30), gap(40), run_entry(60, 60, 4, 40)]
        entries += [gap(40), row_end_entry()]
    # a row that merges two columns, then runs whose labels lost the merge
    entries += [run_entry(20, 60, 5, 50), gap(40), row_end_entry()]
    for row in range(3):
        entries += [gap(40), run_entry(30, 30, 6, 60), gap(40), row_end_entry()]
    # A label that loses a merge later in its own row is found through the
    # parent table in the next row (one find step).
    entries += [frame_entry(1), row_end_entry(), run_entry(106, 106, 1, 1), row_end_entry()]
    entries += [run_entry(100, 104, 1, 1), run_entry(106, 106, 1, 1), row_end_entry()]
    entries += row_of([100, 104, 106]) + [row_end_entry()]
    entries += [run_entry(100, 100, 1, 1), run_entry(103, 106, 1, 1), row_end_entry()]
    entries += [gap(40), run_entry(100, 100, 2, 2), gap(40), row_end_entry()]
    entries += [gap(40), run_entry(100, 100, 2, 2), gap(40), row_end_entry(3), frame_entry(2)]
    return entries


def case_stripes(rows=12):
    entries = [frame_entry(0)]
    for _ in range(rows):
        entries += row_of(range(0, 256, 2))
        entries += [row_end_entry()]
    entries += [frame_entry(1)]
    return entries


def case_vee():
    entries = [frame_entry(3)]
    for step in range(10):
        entries += [run_entry(20 + 2 * step, 21 + 2 * step, 4, 40),
                    run_entry(80 - 2 * step, 81 - 2 * step, 6, 60)]
        entries += [row_end_entry()]
    entries += [run_entry(30, 70, 9, 500), row_end_entry()]
    entries += [run_entry(50, 50, 1, 5), row_end_entry()]
    entries += [row_end_entry(2), frame_entry(0)]
    return entries


def case_comb(teeth):
    pitch = 256 // teeth
    entries = [frame_entry(1)]
    for _ in range(3):
        entries += row_of(range(0, 256, pitch))
        entries += [row_end_entry()]
    entries += [run_entry(0, 255, 20, 1000), row_end_entry()]
    entries += row_of(range(0, 256, pitch))
    entries += [row_end_entry()]
    entries += [run_entry(0, 255, 21, 1001), row_end_entry(3)]
    entries += [frame_entry(2)]
    return entries


def case_pool():
    """128 one-pixel runs on rows 0, 2 and 4 and later rows."""
    entries = [frame_entry(0)]
    for row in range(12):
        if row % 2 == 0:
            entries += row_of(range(0, 256, 2))
        entries += [row_end_entry()]
    entries += [frame_entry(1)]
    return entries


def case_exhaust():
    """A row of 256 single-column runs fills the pool (no gaps, unit stimulus only)."""
    entries = [frame_entry(0)]
    entries += row_of(range(256))
    entries += [row_end_entry(), row_end_entry()]
    entries += row_of(range(0, 256, 2))
    entries += [row_end_entry(), row_end_entry()]
    entries += row_of(range(0, 256, 4))
    entries += [row_end_entry()]
    entries += row_of(range(256))
    entries += [frame_entry(1)]
    entries += row_of(range(0, 256, 2))
    entries += [row_end_entry(), frame_entry(2)]
    return entries


def case_config():
    entries = [frame_entry(0)]
    entries += [config_entry(2, 3), config_entry(7, 5), config_entry(0, 77)]
    entries += row_of([10, 20, 30])
    entries += [row_end_entry()]
    entries += [run_entry(10, 12, 1, 1), row_end_entry()]
    entries += [config_entry(2, 2), config_entry(2, 4), row_end_entry()]
    entries += row_of([5, 50], width=3)
    entries += [row_end_entry(), config_entry(3, 1), config_entry(1, 9)]
    entries += row_of([6], width=2) + [row_end_entry(), row_end_entry()]
    entries += [config_entry(2, 1), frame_entry(1), frame_entry(2)]
    return entries


def case_closure():
    """A frame marker right behind the last run of the cluster that it closes first."""
    entries = [frame_entry(0)]
    entries += [run_entry(104, 126, 1, 493), row_end_entry()]
    entries += [run_entry(104, 108, 9, 993), run_entry(122, 126, 15, 789), row_end_entry()]
    entries += [run_entry(104, 108, 12, 282), run_entry(110, 111, 1, 1), run_entry(122, 126, 63, 633)]
    entries += [frame_entry(1)]
    return entries


def case_discard():
    """Runs that find no free label, each between two runs of other clusters (unit stimulus only).

    Row 0 takes 240 labels with adjacent runs, and the first 16 runs of row 2
    that touch nothing take the other 16. The later ones are discarded.
    """
    entries = [frame_entry(0)]
    entries += row_of([column for column in range(256) if column % 16 != 15])
    entries += [row_end_entry()]
    entries += [run_entry(column + 12, column + 14, 2, 20) for column in range(0, 256, 16)]
    entries += [row_end_entry()]
    for column in range(0, 256, 16):
        if column < 48:
            entries += row_of(range(column, column + 10, 2))
        else:
            entries += [run_entry(column + 5, column + 5, 1, 1)]
        entries += [run_entry(column + 13, column + 13, column // 16, 30 + column)]
    entries += [row_end_entry(), row_end_entry(), frame_entry(1)]
    return entries


def random_row(rng, density, limit=256):
    runs = []
    column = rng.randrange(3)
    while column < limit:
        if rng.random() < density:
            width = 1 + int(rng.expovariate(0.3))
            end = min(255, column + width - 1)
            runs.append((column, end))
            column = end + 2 + int(rng.expovariate(0.5))
        else:
            column += 1 + rng.randrange(6)
    return runs


def case_random(seed):
    rng = random.Random(seed)
    entries = []
    frame = rng.randrange(4)
    entries.append(frame_entry(frame))
    for _ in range(rng.randrange(2, 6)):
        density = rng.choice([0.05, 0.2, 0.5, 0.9])
        # narrow frames put closures right behind the writes of short rows
        limit = rng.choice([256, 256, 24, 8])
        for _ in range(rng.randrange(1, 24)):
            if rng.random() < 0.15:
                entries.append(config_entry(rng.choice([0, 1, 2, 2, 3, 9]), rng.randrange(1, 6)))
            for start, end in random_row(rng, density, limit):
                entries.append(run_entry(start, end, rng.randrange(64), rng.randrange(1024)))
                if rng.random() < 0.05:
                    entries.append(gap(rng.randrange(1, 40)))
            entries.append(row_end_entry(rng.choice([1, 1, 1, 1, 2, 3, 5])))
        if rng.random() < 0.3:
            for start, end in random_row(rng, density):
                entries.append(run_entry(start, end, rng.randrange(64), rng.randrange(1024)))
        frame = (frame + rng.choice([1, 1, 2])) & 3
        entries.append(frame_entry(frame))
    return entries


def case_frames(seed):
    """Short frames in a narrow window, each marker right behind a run."""
    rng = random.Random(1000 + seed)
    frame = rng.randrange(4)
    entries = [frame_entry(frame)]
    for _ in range(24):
        limit = rng.choice([8, 16, 24, 40])
        density = rng.choice([0.3, 0.6, 0.9])
        rows = rng.randrange(1, 5)
        for row in range(rows):
            for start, end in random_row(rng, density, limit):
                entries.append(run_entry(start, end, rng.randrange(64), rng.randrange(1024)))
            if row < rows - 1:
                entries.append(row_end_entry())
        frame = (frame + 1) & 3
        entries.append(frame_entry(frame))
    return entries


def write_case(directory, entries, channel_a):
    """Writes the entries and the outputs expected for them as $readmemh files.

    entries.hex has one entry a line, and bit 35 marks an idle gap of N link
    words. closes.hex holds close records (kind 1) and status tokens (kind 2)
    in order, progress.hex each progress value with the number of closes that
    must have been presented before it, and info.hex the line counts, the
    label-pool-empty count and the run count.
    """
    model = Labeler(channel_a)
    for word in entries:
        if not (word >> 35) & 1:
            model.entry(word)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "entries.hex"), "w") as out:
        for word in entries:
            out.write(f"{word:09x}\n")
    with open(os.path.join(directory, "closes.hex"), "w") as out:
        for kind, frame, rec in model.closes:
            rec = rec or [0] * 7
            box = (rec[0] << 40) | (rec[1] << 32) | (rec[2] << 16) | rec[3]
            out.write(f"{kind:x}{frame:x}{box:012x}{rec[4]:04x}{rec[5]:08x}{rec[6]:02x}\n")
    with open(os.path.join(directory, "config.hex"), "w") as out:
        for address, data in model.configs:
            out.write(f"{address:02x}{data:04x}\n")
    with open(os.path.join(directory, "progress.hex"), "w") as out:
        for count, started, frame, rows in model.progress:
            out.write(f"{count:04x}{int(started):x}{frame:x}{rows:04x}\n")
    with open(os.path.join(directory, "info.hex"), "w") as out:
        for value in (len(entries), len(model.closes), len(model.configs),
                      len(model.progress), model.pool_empty, model.runs):
            out.write(f"{value:x}\n")


CASES = {
    "single": case_single,
    "latency": case_latency,
    "stripes": case_stripes,
    "vee": case_vee,
    "comb64": lambda: case_comb(64),
    "comb128": lambda: case_comb(128),
    "pool": case_pool,
    "exhaust": case_exhaust,
    "config": case_config,
    "closure": case_closure,
    "discard": case_discard,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("outdir")
    parser.add_argument("--random", type=int, default=20, help="number of random cases")
    parser.add_argument("--frames", type=int, default=20, help="number of short-frame cases")
    parser.add_argument("--channel-b", action="store_true", help="model channel B")
    args = parser.parse_args()
    names = []
    for name, build in CASES.items():
        write_case(os.path.join(args.outdir, name), build(), not args.channel_b)
        names.append(name)
    for seed in range(args.random):
        name = f"random{seed}"
        write_case(os.path.join(args.outdir, name), case_random(seed), not args.channel_b)
        names.append(name)
    for seed in range(args.frames):
        name = f"frames{seed}"
        write_case(os.path.join(args.outdir, name), case_frames(seed), not args.channel_b)
        names.append(name)
    with open(os.path.join(args.outdir, "cases.txt"), "w") as out:
        out.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
