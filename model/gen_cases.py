#!/usr/bin/env python3
"""Generate the link streams and expected records of every test case."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccf_model as model

ROW_END = 0xFF00
VALID = 0x10000
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


class Streams:
    """Both links, one list entry per link cycle."""

    def __init__(self, seed, depth=model.WINDOW_DEPTH):
        self.a = []
        self.b = []
        self.random = random.Random(seed)
        self.depth = depth
        self.dropped_b = []    # B link cycles whose word the link FIFO drops

    def align(self):
        length = max(len(self.a), len(self.b))
        self.a += [0] * (length - len(self.a))
        self.b += [0] * (length - len(self.b))

    def idle(self, cycles):
        self.align()
        self.a += [0] * cycles
        self.b += [0] * cycles

    def words(self, lines, words):
        lines += [VALID | word for word in words]

    def both(self, words):
        self.align()
        self.words(self.a, words)
        self.words(self.b, words)
        self.align()

    def sync(self, number=0):
        self.both([ROW_END, 0xFF10 | number])

    def marker(self, number, gap=0):
        self.both([0xFF10 | number])
        self.idle(gap)

    def data_words(self, runs):
        """Runs given as (start, end, peak, sum)."""
        words = []
        for start, end, peak, total in runs:
            words += [start << 8 | end, peak << 10 | total]
        return words

    def run_words(self, runs):
        words = []
        for start, end in runs:
            peak = self.random.randint(1, 63)
            total = min(1023, (end - start + 1) * self.random.randint(1, 24))
            words += [start << 8 | end, peak << 10 | total]
        return words

    def row(self, a_runs, b_runs, gap=0, end=True):
        """One row on both links; rows start together."""
        self.align()
        tail = [ROW_END] if end else []
        self.words(self.a, self.run_words(a_runs) + tail)
        self.words(self.b, self.run_words(b_runs) + tail)
        self.idle(gap)

    def config(self, address, data, gap=40):
        """Write between frames, then end the empty row 0 on both links."""
        self.align()
        self.words(self.a, [0xFE00 | address, data])
        self.both([ROW_END])
        self.idle(gap)

    def image(self, a_image, b_image, rows, gap=0, marker_ends=False):
        """Rows 0 to rows - 1 from two pixel maps {row: set of columns}."""
        for row in range(rows):
            last = marker_ends and row == rows - 1
            self.row(runs_of(a_image.get(row, ())), runs_of(b_image.get(row, ())),
                     gap=gap, end=not last)


def runs_of(columns):
    runs = []
    for column in sorted(columns):
        if runs and column == runs[-1][1] + 1:
            runs[-1][1] = column
        else:
            runs.append([column, column])
    return [tuple(run) for run in runs]


# shapes
def paint(image, rows, columns):
    for row in rows:
        for column in columns:
            if 0 <= column <= 255:
                image.setdefault(row, set()).add(column)


def rectangle(image, row, column, height, width):
    paint(image, range(row, row + height), range(column, column + width))


def blob(image, generator, row, column, radius):
    for dy in range(-radius, radius + 1):
        span = int((radius * radius - dy * dy) ** 0.5 + generator.random() * 0.8)
        paint(image, [row + dy], range(column - span, column + span + 1))


def shifted(image, rows, columns):
    moved = {}
    for row, cells in image.items():
        paint(moved, [row + rows], [c + columns for c in cells])
    return moved


# cases
def flush_window(streams):
    # One row of WINDOW_DEPTH B-only clusters away from the A clusters
    # pushes every older entry out of the window. More than that would evict
    # entries of the same row, and whether those count depends on the timing.
    for _ in range(9):
        streams.row([], [], gap=4)
    streams.row([], [(16 * k, 16 * k) for k in range(streams.depth)], gap=20)
    streams.row([], [], gap=20)


def case_directed(streams):
    streams.sync(0)
    streams.idle(20)

    # long B-only stretch, WINDOW_DEPTH clusters every third row, then a
    # particle. A row of more clusters would evict entries of its own row,
    # and whether those count depends on the timing.
    for row in range(42):
        b_runs = [(15 * k + row % 5, 15 * k + row % 5 + 2) for k in range(streams.depth)]
        streams.row([], b_runs if row % 3 == 0 else [], gap=4)
    streams.row([(100, 104)], [(101, 104)], gap=10)
    streams.row([(100, 104)], [(100, 105)], gap=10)
    streams.row([], [], gap=120)
    streams.marker(1, gap=300)

    # ties: two B entries overlap A by 3 pixels, the oldest wins
    streams.row([], [], gap=4)
    streams.row([(50, 59)], [(44, 52)], gap=10)
    streams.row([(50, 59)], [(57, 65)], gap=10)
    for _ in range(5):
        streams.row([], [], gap=30)

    # window too shallow: twenty B clusters in one row evict four
    streams.row([(0, 2)], [(12 * k, 12 * k + 2) for k in range(20)], gap=10)
    streams.row([], [], gap=120)
    streams.marker(2, gap=400)

    # single run, then stripes
    streams.row([(10, 12)], [(10, 12)])
    streams.row([], [], gap=40)
    for _ in range(6):
        streams.row([(40, 41), (60, 61)], [(40, 41), (60, 61)], gap=6)
    streams.row([], [], gap=60)

    # horizontal stripe
    streams.row([(80, 200)], [(80, 200)], gap=6)
    streams.row([], [], gap=60)

    # V merge: two arms meet and keep the lowest label
    for step in range(5):
        streams.row([(100 + 2 * step, 101 + 2 * step), (120 - 2 * step, 121 - 2 * step)],
                    [(100 + 2 * step, 101 + 2 * step), (120 - 2 * step, 121 - 2 * step)],
                    gap=6)
    streams.row([(109, 112)], [(109, 112)], gap=6)
    streams.row([(110, 111)], [(110, 111)], gap=6)
    streams.row([], [], gap=60)

    # box growth
    for step in range(5):
        streams.row([(30 - step, 30 + step)], [(30 - step, 31 + step)], gap=6)
    streams.row([], [], gap=60)

    # 0xFFFF, 0xFEFF and 0xFEFE are runs
    streams.row([(0, 0), (255, 255)], [(255, 255)], gap=6)
    streams.row([(254, 255)], [(254, 254)], gap=6)
    streams.row([], [], gap=80)
    streams.marker(3, gap=300)

    # frame of three rows, clusters open at the marker on both channels
    streams.row([(20, 25)], [(20, 25)], gap=6)
    streams.row([(20, 25), (60, 62)], [(21, 24), (60, 62)], gap=6)
    streams.row([(60, 62), (90, 91)], [(60, 62)], gap=6, end=False)
    streams.marker(0, gap=300)

    # same box in consecutive frames, one channel only the second time
    streams.row([(140, 150)], [(140, 150)], gap=6)
    streams.row([(140, 150)], [(140, 150)], gap=6)
    streams.row([], [], gap=60)
    streams.marker(1, gap=300)

    # B-only clusters above the next A box push the older entries out
    flush_window(streams)
    streams.row([(140, 150)], [], gap=6)
    streams.row([(140, 150)], [], gap=6)
    streams.row([], [(170, 180)], gap=6)
    streams.row([], [(170, 180)], gap=6)
    streams.row([], [], gap=60)
    streams.marker(2, gap=300)

    # B taller by 0, 1, D and D + 1 rows (D = 2)
    for row in range(10):
        streams.row([], [], gap=2)
    for row in range(10, 16):
        a_runs = [(20 * k + 10, 20 * k + 15) for k in range(4)] if row <= 12 else []
        b_runs = [(20 * k + 10, 20 * k + 15) for k in range(4) if row <= 12 + k]
        streams.row(a_runs, b_runs, gap=30)
    streams.row([], [], gap=150)
    streams.marker(3, gap=300)

    # A marker right after row 5 closes B label 0 (max row 5) before label 1
    # (max row 4). The A box of rows 1 to 2 may load max row 4, but label 0
    # holds the queue head, so the A box stays unmatched.
    for row in range(6):
        a_runs = [(100, 105)] if 1 <= row <= 2 else []
        b_runs = [(10, 12)] + ([(100, 105)] if 1 <= row <= 4 else [])
        streams.row(a_runs, b_runs, gap=30, end=row < 5)
    streams.marker(0, gap=300)


def case_latency(streams):
    streams.sync(0)
    streams.idle(40)
    streams.row([(100, 103)], [(100, 103)], gap=60)
    streams.row([(101, 102)], [(101, 102)], gap=60)
    streams.row([(102, 104)], [(102, 104)], gap=60)
    streams.row([], [], gap=100)
    streams.marker(1, gap=300)


def case_comb(streams):
    streams.sync(0)
    streams.idle(20)
    for teeth, pitch in ((64, 4), (128, 2)):
        for _ in range(4):
            streams.row([(pitch * k, pitch * k) for k in range(teeth)],
                        [(pitch * k, pitch * k) for k in range(teeth)])
        streams.row([(0, 255)], [(0, 255)])
        if teeth == 128:
            # a row of 128 runs under the bar
            streams.row([(2 * k, 2 * k) for k in range(128)],
                        [(2 * k, 2 * k) for k in range(128)])
        streams.row([], [], gap=200)
    streams.marker(1, gap=300)


def case_pool(streams):
    streams.sync(0)
    streams.idle(20)

    # one-pixel clusters are filtered so that the result port keeps up
    streams.config(model.MIN_PIXELS, 2)
    streams.config(model.ROW_TOLERANCE, 2)
    streams.marker(1, gap=100)
    dots = [(2 * k, 2 * k) for k in range(128)]
    for row in range(5):
        if row % 2 == 0:
            streams.row(dots, dots)
        else:
            streams.row([], [], gap=150)

    # ordinary rows after it
    generator = random.Random(11)
    a_image = {}
    for k in range(6):
        blob(a_image, generator, 10 + 8 * k, 30 + 35 * k, 2)
    b_image = shifted(a_image, 1, 1)
    for row in range(5, 64):
        streams.row(runs_of(a_image.get(row, ())), runs_of(b_image.get(row, ())), gap=12)
    streams.row([], [], gap=150)
    streams.marker(2, gap=300)


def case_error(streams):
    streams.sync(0)
    streams.idle(20)
    a_image = {}
    rectangle(a_image, 2, 16, 6, 4)
    rectangle(a_image, 3, 80, 5, 10)
    rectangle(a_image, 12, 150, 4, 6)
    b_image = dict(a_image)

    for row in range(20):
        a_runs = runs_of(a_image.get(row, ()))
        b_runs = runs_of(b_image.get(row, ()))
        a_words = streams.run_words(a_runs)
        b_words = streams.run_words(b_runs)
        if row == 4:
            # damaged head: 0x1013 becomes 0x1813
            a_words[0] = 0x1813
        if row == 5:
            # unknown control words, each with a discarded word
            a_words = [0xFF05, 0x1234, 0xFD00, 0xFF00] + a_words
            b_words = [0xFF20, 0xFF00] + b_words
        if row == 6:
            # runs out of column order and without a gap
            a_words += [0x1012, 0x0401, 0x5062, 0x0402]
            b_words += [0x5a60, 0x0401]
        if row == 13:
            # configuration words are a protocol error on link B
            b_words = [0xFE00, 0x0010] + b_words
        streams.align()
        streams.words(streams.a, a_words + [ROW_END])
        streams.words(streams.b, b_words + [ROW_END])
        streams.idle(20)
    streams.row([], [], gap=150)
    streams.marker(1, gap=300)

    # later frame is clean
    for row in range(8):
        streams.row(runs_of(a_image.get(row, ())), runs_of(b_image.get(row, ())), gap=20)
    streams.row([], [], gap=150)
    streams.marker(2, gap=300)


def case_config(streams):
    streams.sync(0)
    streams.idle(20)

    # A box 10x4, B box shifted by 3 columns: overlap 7/10
    # and a 2x2 box that minimum pixels can drop
    def traffic():
        for row in range(1, 5):
            small = [(200, 201)] if row <= 2 else []
            streams.row([(40, 49)] + small, [(43, 52)] + small, gap=10)
        streams.row([], [], gap=100)

    def taller_b(extra):
        for row in range(1, 4 + extra):
            streams.row([(100, 105)] if row <= 3 else [], [(100, 105)], gap=10)
        streams.row([], [], gap=100)

    frame = 0

    def next_frame():
        nonlocal frame
        flush_window(streams)
        frame = (frame + 1) % 4
        streams.marker(frame, gap=400)

    # bits above a register's width are ignored (0x5AC8 is 200, 0xFFC1 is 1)
    writes = [
        (model.THRESHOLD, 0),
        (model.THRESHOLD, 0x5AC8),
        (model.THRESHOLD, 0xFF),
        (model.THRESHOLD, 128),
        (model.WINDOW_SIZE, 0),
        (model.WINDOW_SIZE, 0xFFC1),
        (model.WINDOW_SIZE, 40),
        (model.MIN_PIXELS, 30),
        (model.MIN_PIXELS, 1),
        (model.ROW_TOLERANCE, 0),
        (model.ROW_TOLERANCE, 7),
        (model.ROW_TOLERANCE, 2),
        (0x07, 0x55),
    ]
    traffic()
    next_frame()
    for address, data in writes:
        streams.config(address, data)
        traffic()
        if address == model.WINDOW_SIZE:
            # an older B cluster that overlaps more than the newest
            streams.row([(10, 30)], [(10, 20)], gap=10)
            streams.row([(10, 30)], [(24, 30)], gap=10)
            streams.row([], [], gap=100)
        if address == model.ROW_TOLERANCE:
            for extra in (0, 1, 2, 7, 8):
                taller_b(extra)
        next_frame()


def wafer_image(generator, rows, density, lines):
    image = {}
    for _ in range(density):
        blob(image, generator, generator.randrange(rows - 4),
             generator.randrange(256), generator.randint(0, 3))
    for _ in range(lines):
        column = generator.randrange(250)
        start = generator.randrange(rows // 2)
        paint(image, range(start, start + generator.randint(4, rows // 2)),
              range(column, column + generator.randint(1, 3)))
    return image


def noise(image, generator, count, rows):
    noisy = {row: set(cells) for row, cells in image.items()}
    for _ in range(count):
        paint(noisy, [generator.randrange(rows)], [generator.randrange(256)])
    return noisy


def case_random(seed, b_lead=0):
    def build(streams, slack=0):
        generator = random.Random(seed)
        streams.sync(0)
        streams.idle(20)
        for frame in range(1, 4):
            rows = generator.randint(24, 40)
            a_image = wafer_image(generator, rows, generator.randint(8, 14),
                                  generator.randint(1, 3))
            shift_rows = generator.randint(0, 2)
            shift_columns = generator.randint(-2, 2)
            b_image = shifted(a_image, shift_rows, shift_columns)
            a_image = noise(a_image, generator, 4, rows)
            b_image = noise(b_image, generator, 4, rows)
            streams.image(a_image, b_image, rows + 3, gap=generator.randint(30, 50) + slack,
                          marker_ends=frame == 2)
            streams.idle(100)
            streams.marker(frame % 4, gap=300)

        # link A starts late, so the B queue holds B's lead
        streams.a[2:2] = [0] * b_lead
    return build


def case_frames(streams):
    streams.sync(2)
    streams.idle(20)
    number = 2
    for frame in range(10):
        a_runs = [(30 + 10 * frame, 36 + 10 * frame)]
        b_runs = a_runs if frame % 3 != 1 else []
        for _ in range(3):
            streams.row(a_runs, b_runs, gap=8)
        streams.row([], [], gap=60)
        number = (number + 1) % 4
        streams.marker(number, gap=250)

    # the same place four frames later, with no B clusters in between
    streams.row([(200, 210)], [(200, 210)], gap=8)
    streams.row([], [], gap=60)
    for _ in range(4):
        number = (number + 1) % 4
        streams.marker(number, gap=250)
    streams.row([(200, 210)], [], gap=8)
    streams.row([], [], gap=60)
    number = (number + 1) % 4
    streams.marker(number, gap=250)


def case_aged(streams):
    # B a frame ahead, and its only cluster is of frame 0
    streams.sync(0)
    streams.idle(20)
    b_run = streams.data_words([(10, 20, 30, 321)])
    streams.words(streams.b, [ROW_END] + b_run + [ROW_END] + b_run + [ROW_END, ROW_END, 0xFF11])
    streams.words(streams.a, [ROW_END] + streams.data_words([(200, 210, 12, 400)])
                  + [ROW_END, ROW_END])
    streams.idle(100)

    # one-pixel A clusters in frames 1 to 3, then the B box's place four frames on
    for frame in range(1, 5):
        streams.words(streams.a, [0xFF10 | frame % 4])
        streams.idle(50)
        streams.words(streams.b, [0xFF10 | (frame + 1) % 4])
        streams.idle(100)
        if frame < 4:
            streams.words(streams.a, streams.data_words([(100 + frame, 100 + frame, 5, 50)])
                          + [ROW_END, ROW_END])
        else:
            a_run = streams.data_words([(10, 20, 20, 300)])
            streams.words(streams.a, [ROW_END] + a_run + [ROW_END] + a_run + [ROW_END, ROW_END])
        streams.idle(200)
    streams.words(streams.a, [0xFF11])


def case_behind(streams):
    # A in frame 1 and B in frame 2
    streams.sync(0)
    streams.idle(20)
    streams.words(streams.a, [0xFF11])
    streams.words(streams.b, [0xFF11, 0xFF12])
    streams.idle(100)

    # 46 closures at A's marker 2, with B's marker 3 one cycle before it
    streams.words(streams.a, streams.run_words([(4 * k, 4 * k) for k in range(46)]))
    streams.b += [0] * (len(streams.a) - 1 - len(streams.b))
    streams.words(streams.b, [0xFF13])
    streams.words(streams.a, [0xFF12])
    streams.idle(174)

    # B's marker 0 comes while A's frame 1 clusters still wait
    streams.words(streams.a, streams.run_words([(10, 12)]) + [ROW_END]
                  + streams.run_words([(10, 12), (50, 51)]) + [ROW_END, ROW_END])
    streams.words(streams.b, [0xFF10])
    streams.idle(10)
    streams.words(streams.a, [0xFF13])


def case_skip(streams):
    streams.sync(1)
    streams.idle(20)

    # B's longest stall fills its link FIFO, which holds marker 2 and drops marker 3
    streams.words(streams.b, streams.run_words([(2 * k, 2 * k) for k in range(128)]) + [ROW_END]
                  + streams.run_words([(0, 255)]) + [ROW_END])
    for _ in range(35):
        streams.words(streams.b, streams.run_words([(100, 100)]) + [ROW_END])
    streams.a += [0] * (len(streams.b) - len(streams.a))
    streams.both([0xFF12, 0xFF13])
    streams.dropped_b.append(len(streams.b) - 1)
    streams.idle(400)

    # frames 3, 0 and 1 alike, B 174 link cycles (200 core cycles) ahead
    content = []
    for markers in ([0xFF10], [0xFF11], [0xFF12, 0xFF13]):
        content += streams.run_words([(130, 130), (132, 135), (143, 143)]) + [ROW_END]
        content += streams.run_words([(125, 135), (151, 154)]) + [ROW_END, ROW_END]
        content += [0] * 300 + markers
    streams.b += [VALID | word if word else 0 for word in content]
    streams.a += [0] * 174
    streams.a += [VALID | word if word else 0 for word in
                  [word & 0xFFFF for word in streams.b[-len(content):]]]


# 1,500 core cycles
BURST_IDLE_CYCLES = 1305

# A marker right after a run that updates label 0 closes label 0 first
CLOSURE_ROWS = [
    [(104, 126, 1, 493)],
    [(104, 108, 9, 993), (122, 126, 15, 789)],
    [(104, 108, 12, 282), (110, 111, 1, 1), (122, 126, 63, 633)],
]


def closure_words(streams, marker):
    words = []
    for row in CLOSURE_ROWS[:-1]:
        words += streams.data_words(row) + [ROW_END]
    return words + streams.data_words(CLOSURE_ROWS[-1]) + [0xFF10 | marker]


def case_closure(streams):
    # on link A, with B a frame ahead, so the A clusters come unmatched
    streams.sync(0)
    streams.idle(20)
    streams.words(streams.b, [0xFF11])
    streams.idle(40)
    streams.words(streams.a, closure_words(streams, 1))
    streams.idle(300)

    # on link B, seen in the B sum of an A box over the same rows
    streams.words(streams.b, closure_words(streams, 2))
    box = [(104, 126, 40, 500)]
    streams.words(streams.a, sum((streams.data_words(box) + [ROW_END]
                                  for _ in CLOSURE_ROWS), []) + [ROW_END])
    streams.idle(300)
    streams.align()
    streams.words(streams.a, [0xFF12])


def case_burst(streams):
    # B a frame ahead, so every closure is compared at once
    streams.sync(0)
    streams.idle(20)
    streams.words(streams.b, [0xFF11])
    streams.idle(40)
    for frame, count in enumerate(range(5, 25)):
        streams.words(streams.a, streams.run_words([(10 * k, 10 * k + 1)
                                                     for k in range(count)]))
        streams.words(streams.a, [0xFF10 | (frame + 1) % 4])
        streams.idle(100)
        streams.words(streams.b, [0xFF10 | (frame + 2) % 4])
        streams.idle(BURST_IDLE_CYCLES - 100)


def case_sustained(streams):
    generator = random.Random(50)
    streams.sync(0)
    streams.idle(20)
    rows = 24
    a_image = {}
    b_image = {}

    # Pattern of ten line groups, each of eight lines at a pitch of 3
    # columns. A group's lines form a comb of nine rows, joined by a bar at
    # the top, or at the bottom with seven merges, and an empty row follows.
    # The groups are out of phase, so one comb closes a row, and each group
    # ends with its last whole comb, so the closures stay spread at the end.
    phases = list(range(10))
    generator.shuffle(phases)
    for group, phase in enumerate(phases):
        left = 24 * group
        shift = generator.randint(0, 2)
        top = 0
        bottom = phase
        while bottom < rows:
            bar = bottom if generator.random() < 0.5 else top
            comb = {}
            for line in range(8):
                for row in range(top, bottom + 1):
                    width = generator.randint(1, 2)
                    paint(comb, [row], range(left + 3 * line, left + 3 * line + width))
            paint(comb, [bar], range(left, left + 23))
            for row, cells in comb.items():
                paint(a_image, [row], cells)
                paint(b_image, [row + shift], cells)
            top = bottom + 2
            bottom = top + 8

    # particles and a scratch in the band at the right edge
    paint(a_image, range(2, rows - 6), [246])
    paint(b_image, range(2, rows - 6), [246])
    for row in range(1, rows - 6, 3):
        column = 242 if row % 2 else 251
        shift = generator.randint(0, 2)
        particle = {}
        blob(particle, generator, row, column, 1)
        for particle_row, cells in particle.items():
            paint(a_image, [particle_row], cells)
            paint(b_image, [particle_row + shift], cells)

    # noise on one channel only
    for _ in range(6):
        image = a_image if generator.random() < 0.5 else b_image
        paint(image, [generator.randrange(rows)], [255])

    # Each link carries its rows back to back, without waiting for the
    # other, because a row of A and B differ in length. Idle rows at the end
    # spread out the compares of the last clusters.
    for lines, image in ((streams.a, a_image), (streams.b, b_image)):
        for row in range(rows + 2):
            streams.words(lines, streams.run_words(runs_of(image.get(row, ()))) + [ROW_END])
    for _ in range(3):
        streams.row([], [], gap=120)
    streams.marker(1, gap=400)


# Frame markers of one link at least 12.5 us apart, above the interface's 12 us
MARKER_SPACING_CYCLES = 1250


def spaced_marker(lines, number, last, earliest=0):
    """A frame marker on one link, the spacing after its marker at cycle last."""
    lines += [0] * (max(last + MARKER_SPACING_CYCLES, earliest) - len(lines))
    lines.append(VALID | 0xFF10 | number)
    return len(lines) - 1


def sync_link(lines, number):
    lines += [VALID | ROW_END, VALID | 0xFF10 | number]
    return len(lines) - 1


def box_rows(streams, lines, runs, rows, last_row=6):
    """Rows 0 to last_row - 1 of one link, the runs in rows 0 to rows - 1."""
    for row in range(last_row):
        streams.words(lines, (streams.run_words(runs) if row < rows else []) + [ROW_END])


def case_sync_b_ahead(streams):
    # A's detector in frame 2 and B's in frame 3 at reset, so A synchronizes on marker 3
    # and B on marker 0 after it, a frame ahead. B's count starts at A's 3 plus 1.
    a_marker = sync_link(streams.a, 3)
    streams.b += [0] * 30
    b_marker = sync_link(streams.b, 0)
    streams.idle(20)

    # A's frame 3 box has no partner, and B's frame 0 box waits for A's frame 0
    box_rows(streams, streams.a, [(100, 105)], 2)
    box_rows(streams, streams.b, [(10, 20)], 2)
    a_marker = spaced_marker(streams.a, 0, a_marker)
    box_rows(streams, streams.a, [(10, 20)], 2)

    # frame 1, B's marker first
    b_marker = spaced_marker(streams.b, 1, b_marker)
    box_rows(streams, streams.b, [(50, 60)], 3)
    a_marker = spaced_marker(streams.a, 1, a_marker)
    box_rows(streams, streams.a, [(50, 60)], 2)
    spaced_marker(streams.b, 2, b_marker)
    spaced_marker(streams.a, 2, a_marker)


def case_sync_a_ahead(streams):
    # The mirror, both sync markers in one link cycle: B synchronizes on marker 3, A on
    # marker 0 a frame ahead. Whichever channel the chip takes first, A's count is one above B's.
    a_marker = sync_link(streams.a, 0)
    b_marker = sync_link(streams.b, 3)
    streams.idle(20)

    # A's frame 0 box waits for B's frame 0, and B's frame 3 box for nothing
    box_rows(streams, streams.a, [(10, 20)], 2)
    box_rows(streams, streams.b, [(100, 105)], 2)
    b_marker = spaced_marker(streams.b, 0, b_marker)
    box_rows(streams, streams.b, [(10, 20)], 3)

    # frame 1, A's marker first
    a_marker = spaced_marker(streams.a, 1, a_marker, b_marker + 30)
    box_rows(streams, streams.a, [(50, 60)], 2)
    b_marker = spaced_marker(streams.b, 1, b_marker)
    box_rows(streams, streams.b, [(50, 60)], 3)
    spaced_marker(streams.a, 2, a_marker)
    spaced_marker(streams.b, 2, b_marker)


def case_sync_lag(streams):
    # A synchronizes on marker 3, and its frame 3 ends in a row of 128 dots under a bar,
    # which keeps A's labeler busy for about 130 core cycles. B synchronizes on marker 1
    # right after A's marker 0, before A's labeler takes it, so B starts at A's 3 plus 2.
    a_marker = sync_link(streams.a, 3)
    streams.idle(20)
    box_rows(streams, streams.a, [(100, 105)], 2)
    streams.a += [0] * (a_marker + MARKER_SPACING_CYCLES - 2 * 128 - 4 - len(streams.a))
    streams.words(streams.a, streams.run_words([(2 * k, 2 * k) for k in range(128)]) + [ROW_END]
                  + streams.run_words([(0, 255)]))
    a_marker = spaced_marker(streams.a, 0, a_marker)
    streams.b += [0] * (a_marker + 2 - len(streams.b))
    b_marker = sync_link(streams.b, 1)

    # A's frame 0 box has no partner, B's frame 1 box waits for A's frame 1
    streams.idle(20)
    box_rows(streams, streams.a, [(10, 20)], 2)
    box_rows(streams, streams.b, [(50, 60)], 3)
    a_marker = spaced_marker(streams.a, 1, a_marker)
    box_rows(streams, streams.a, [(50, 60)], 2)
    spaced_marker(streams.b, 2, b_marker)
    spaced_marker(streams.a, 2, a_marker)


def case_order(streams):
    # A row end or frame marker counts as ended only with its closures queued, on either
    # channel. Four frames of one box each, at D = 2.
    a_marker = sync_link(streams.a, 0)
    b_marker = sync_link(streams.b, 0)
    streams.idle(20)

    # B's box has moved in on A's progress when A's marker closes A's box of the same rows
    box_rows(streams, streams.b, [(10, 20)], 2)
    streams.a += [0] * (a_marker + MARKER_SPACING_CYCLES - 6 - len(streams.a))
    streams.words(streams.a, streams.run_words([(10, 20)]) + [ROW_END]
                  + streams.run_words([(10, 20)]))
    a_marker = spaced_marker(streams.a, 1, a_marker)
    b_marker = spaced_marker(streams.b, 1, b_marker, a_marker + 100)

    # A's row 2 end lets B's box of rows 0 to 4 load on A's progress, but not for A's
    # box that it closes
    box_rows(streams, streams.b, [(30, 40)], 5, last_row=7)
    streams.idle(60)
    box_rows(streams, streams.a, [(30, 40)], 2, last_row=4)
    a_marker = spaced_marker(streams.a, 2, a_marker)
    b_marker = spaced_marker(streams.b, 2, b_marker)

    # B's row 4 end closes B's box of rows 0 to 3 and is the row that A's box of rows 0
    # and 1 waits for
    box_rows(streams, streams.a, [(50, 60)], 2, last_row=3)
    streams.idle(60)
    box_rows(streams, streams.b, [(50, 60)], 4, last_row=5)
    a_marker = spaced_marker(streams.a, 3, a_marker)
    b_marker = spaced_marker(streams.b, 3, b_marker)

    # B's marker closes B's box and puts B in a newer frame than A's waiting box
    box_rows(streams, streams.a, [(70, 80)], 2, last_row=3)
    streams.b += [0] * (b_marker + MARKER_SPACING_CYCLES - 6 - len(streams.b))
    streams.words(streams.b, streams.run_words([(70, 80)]) + [ROW_END]
                  + streams.run_words([(70, 80)]))
    b_marker = spaced_marker(streams.b, 0, b_marker)
    a_marker = spaced_marker(streams.a, 0, a_marker, b_marker + 100)
    spaced_marker(streams.a, 1, a_marker)
    spaced_marker(streams.b, 1, b_marker)


def case_pixels(streams):
    # Pixel counts in the top bit of their 16 and at saturation, from rows of one run
    # over all 256 columns, one row every six link cycles. Both links keep their frame
    # markers 12.5 us apart.
    full = [(0, 255)]
    marker = sync_link(streams.a, 0)
    sync_link(streams.b, 0)
    streams.idle(20)

    def next_marker(number):
        streams.align()
        streams.idle(max(0, marker + MARKER_SPACING_CYCLES - len(streams.a)))
        streams.marker(number)
        return len(streams.a) - 1

    # frame 0: A and B boxes of rows 0 to 159, 40,960 pixels each (bit 15 set)
    for _ in range(160):
        streams.row(full, full, gap=3)
    streams.row([], [], gap=100)
    marker = next_marker(1)

    # frame 1: an A box of rows 0 to 259, 66,560 pixels, sent as 65,535; B idle
    for _ in range(260):
        streams.row(full, [], gap=3)
    streams.row([], [], gap=100)
    marker = next_marker(2)
    streams.idle(400)

    # frame 2: minimum pixels 10,000, then an A box of rows 1 to 160 over columns 64 to
    # 191 (20,480 pixels) inside a B box of rows 1 to 160 over all columns (40,960
    # pixels), which stays above the minimum only with its bit 15
    streams.config(model.MIN_PIXELS, 10000)
    for _ in range(160):
        streams.row([(64, 191)], full, gap=3)
    streams.row([], [], gap=100)
    next_marker(3)


CASES = {
    'directed': case_directed,
    'latency': case_latency,
    'comb': case_comb,
    'pool': case_pool,
    'error': case_error,
    'config': case_config,
    'random1': case_random(101),
    'random2': case_random(202, b_lead=2000),
    'random3': case_random(303),
    'frames': case_frames,
    'closure': case_closure,
    'burst': case_burst,
    'aged': case_aged,
    'behind': case_behind,
    'skip': case_skip,
    'sustained': case_sustained,
    'sync_b_ahead': case_sync_b_ahead,
    'sync_a_ahead': case_sync_a_ahead,
    'sync_lag': case_sync_lag,
    'order': case_order,
    'pixels': case_pixels,
}

# Cases whose links keep the interface's 12 us between frame markers
SPACED = ('sync_b_ahead', 'sync_a_ahead', 'sync_lag', 'order', 'pixels')

# Cases that drop records on purpose, with the model's findings that they may give
DROPS = {
    'burst': ('result FIFO full',),
    'behind': ('result FIFO full', 'A pending full'),
    'skip': ('link FIFO B reaches',),
}


def main():
    parser = argparse.ArgumentParser(description='Write tests/cases from the model.')
    parser.add_argument('names', nargs='*', help='cases to write, all by default')
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('--depth', type=int, default=model.WINDOW_DEPTH)
    arguments = parser.parse_args()

    failed = False
    for name in arguments.names or CASES:
        # random cases widen their row gap until no ceiling is reached
        for slack in range(0, 200, 10):
            streams = Streams(sum(map(ord, name)), arguments.depth)
            if name.startswith('random'):
                CASES[name](streams, slack)
            else:
                CASES[name](streams)
            streams.idle(400)
            kept_b = [0 if cycle in streams.dropped_b else value
                      for cycle, value in enumerate(streams.b)]
            result = model.run_case(streams.a, kept_b, arguments.depth)
            if not result.errors or not name.startswith('random'):
                break
        stats = result.stats
        if not stats:
            print(f'{name:10} error: {result.errors[0]}')
            failed = True
            continue
        print(f'{name:10} cycles {len(streams.a):5}  records {stats["records"]:4}  '
              f'runs {stats["runs_a"]}/{stats["runs_b"]}  '
              f'merges {stats["merges_a"]}/{stats["merges_b"]}  '
              f'peaks: B queue {stats["b_queue"]}, A pending {stats["a_pending"]}, '
              f'result FIFO {stats["result_fifo"]}, '
              f'link FIFO {stats["link_fifo_a"]}/{stats["link_fifo_b"]}')
        if stats['window_differs']:
            print(f'{"":10} {stats["window_differs"]} A clusters compared with the loaded '
                  f'prefix, which is not the whole stated window')
        if name == 'sustained':
            for channel, lines in (('A', streams.a), ('B', streams.b)):
                runs = [item.cycle for item in model.decode_link(lines, channel).items
                        if item.kind == 'run']
                span_us = (runs[-1] - runs[0]) * model.LINK_PERIOD_NS / 1000
                print(f'{"":10} link {channel}: {len(runs) / span_us:.1f} M runs/s over '
                      f'{span_us:.1f} us')
        if name in SPACED:
            for channel, lines in (('A', streams.a), ('B', kept_b)):
                markers = [item.cycle for item in model.decode_link(lines, channel).items
                           if item.kind == 'frame']
                gaps = [later - earlier for earlier, later in zip(markers, markers[1:])]
                if min(gaps) * model.LINK_PERIOD_NS < model.MARKER_SPACING_NS:
                    print(f'  error: link {channel} sends frame markers '
                          f'{min(gaps) * model.LINK_PERIOD_NS:.0f} ns apart')
                    failed = True
        allowed = [text for text in result.errors
                   if any(kind in text for kind in DROPS.get(name, ()))]
        if allowed:
            print(f'{"":10} not exact at {len(allowed)} points where the case drops records '
                  f'on purpose ({", ".join(DROPS[name])}), the bench checks it by rule')
        for text in result.errors:
            if text not in allowed:
                print(f'  error: {text}')
                failed = True
        model.write_case(os.path.join(arguments.out, name), streams.a, streams.b,
                         result.records)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
