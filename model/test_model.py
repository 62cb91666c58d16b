#!/usr/bin/env python3
"""Self-test of the reference model on small hand-worked streams."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccf_model as model


def lines(*words):
    return [0x10000 | word for word in words]


def run_word(start, end):
    return start << 8 | end


def data_word(peak, total):
    return peak << 10 | total


def label_and_close(words, labels=model.LABELS):
    link = model.decode_link(lines(*words), 'B')
    labeler = model.Labeler('B', labels)
    labeler.process(link.items, lambda labeler, time: 1)
    return labeler


class LinkWords(unittest.TestCase):

    def test_sync_needs_row_end_then_marker(self):
        link = model.decode_link(lines(0x0102, 0xFF11, 0xFF00, 0x0000, 0xFF00,
                                       0xFF00, 0xFF12, 0xFF00), 'A')
        self.assertEqual([(i.kind, i.number) for i in link.items],
                         [('frame', 2), ('row_end', 0)])
        self.assertEqual(link.errors, [])

    def test_heads(self):
        link = model.decode_link(lines(0xFF00, 0xFF10,
                                       0xFFFF, 0x0001,    # run of column 255
                                       0xFF00,
                                       0xFEFE, 0x0002,    # run of column 254
                                       0xFF00,
                                       0xFE01, 0x0008,    # configuration write
                                       0xFF05, 0xFF00,    # unknown, eats the row end
                                       0x1812, 0x0003,    # damaged head
                                       0xFF00), 'A')
        kinds = [(i.kind, i.start, i.end, i.address, i.data) for i in link.items]
        self.assertEqual(kinds, [('frame', 0, 0, 0, 0),
                                 ('run', 255, 255, 0, 0),
                                 ('row_end', 0, 0, 0, 0),
                                 ('run', 254, 254, 0, 0),
                                 ('row_end', 0, 0, 0, 0),
                                 ('config', 0, 0, 1, 8),
                                 ('row_end', 0, 0, 0, 0)])
        self.assertEqual(len(link.errors), 2)

    def test_configuration_on_link_b_is_an_error(self):
        link = model.decode_link(lines(0xFF00, 0xFF10, 0xFE01, 0x0008, 0xFF00), 'B')
        self.assertEqual([i.kind for i in link.items], ['frame', 'row_end'])
        self.assertEqual(len(link.errors), 1)

    def test_column_order(self):
        # 10-12 kept, 13-14 has no gap, 5-6 is out of order, 14-15 follows 10-12
        link = model.decode_link(lines(0xFF00, 0xFF10,
                                       run_word(10, 12), 0, run_word(13, 14), 0,
                                       run_word(5, 6), 0, run_word(14, 15), 0,
                                       0xFF00, run_word(0, 1), 0), 'A')
        runs = [(i.start, i.end) for i in link.items if i.kind == 'run']
        self.assertEqual(runs, [(10, 12), (14, 15), (0, 1)])
        self.assertEqual(len(link.errors), 2)


class Labels(unittest.TestCase):

    def test_closed_label_is_reused_after_next_row_end(self):
        labeler = label_and_close([0xFF00, 0xFF10,
                                   run_word(0, 0), 0, 0xFF00,     # row 0: label 0
                                   0xFF00,                        # row 1 closes 0
                                   run_word(50, 50), 0, 0xFF00,   # row 2: label 1
                                   run_word(100, 100), 0, 0xFF00,  # row 3: label 0 again
                                   0xFF11])
        self.assertEqual([(c.label, c.minc) for c in labeler.closed],
                         [(0, 0), (1, 50), (0, 100)])

    def test_merge_keeps_lowest_label(self):
        labeler = label_and_close([0xFF00, 0xFF10,
                                   run_word(0, 1), 0, run_word(5, 6), 0, 0xFF00,
                                   run_word(1, 5), 0, run_word(20, 20), 0, 0xFF00,
                                   0xFF00, 0xFF11])
        self.assertEqual([(c.label, c.minc, c.maxc, c.minr, c.maxr, c.pixels)
                          for c in labeler.closed],
                         [(0, 0, 6, 0, 1, 9), (2, 20, 20, 1, 1, 1)])
        self.assertEqual(labeler.merges, 1)

    def test_frame_marker_closes_in_label_order(self):
        labeler = label_and_close([0xFF00, 0xFF10,
                                   run_word(100, 100), 0, 0xFF00,
                                   run_word(10, 10), 0, run_word(101, 101), 0,
                                   0xFF11])
        self.assertEqual([(c.label, c.minc, c.maxr) for c in labeler.closed],
                         [(0, 100, 1), (1, 10, 1)])

    def test_pool_empty(self):
        # Two labels only. The third run of row 0 is discarded, and because it
        # is absent, the run below it needs a new label too and is discarded.
        # Labels 0 and 1 close at the end of row 1 and stay in use until the
        # end of row 2, so the pool recovers on row 3.
        labeler = label_and_close([0xFF00, 0xFF10,
                                   run_word(0, 0), 0, run_word(10, 10), 0,
                                   run_word(20, 20), 0, 0xFF00,
                                   run_word(21, 21), 0, 0xFF00,
                                   run_word(40, 40), 0, 0xFF00,
                                   run_word(60, 60), 0, 0xFF00,
                                   0xFF11], labels=2)
        self.assertEqual(len(labeler.pool_empty), 3)
        self.assertEqual([(c.label, c.minc, c.minr) for c in labeler.closed],
                         [(0, 0, 0), (1, 10, 0), (0, 60, 3)])

    def test_labels_in_use_stay_within_half_the_pool(self):
        # dense random rows of short runs, with and without gaps
        generator = random.Random(7)
        words = [0xFF00, 0xFF10]
        for row in range(400):
            column = generator.randint(0, 2)
            while column <= 255:
                end = min(255, column + generator.choice((0, 0, 0, 1, 2)))
                words += [run_word(column, end), 0]
                column = end + generator.choice((2, 2, 3, 4))
            words.append(0xFF00 if row % 50 else 0xFF11)
        labeler = label_and_close(words + [0xFF12])
        self.assertEqual(labeler.pool_empty, [])
        self.assertLessEqual(labeler.in_use_peak, 128)

    def test_dots_after_an_empty_row_fill_the_pool_exactly(self):
        # 128 labels close at the empty row and stay in use while the next
        # row of 128 dots takes the other 128
        dots = []
        for k in range(128):
            dots += [run_word(2 * k, 2 * k), 0]
        words = [0xFF00, 0xFF10] + dots + [0xFF00, 0xFF00] + dots + [0xFF00, 0xFF00, 0xFF11]
        labeler = label_and_close(words)
        self.assertEqual(labeler.pool_empty, [])
        self.assertEqual(labeler.in_use_peak, 128)
        self.assertEqual(sorted(c.label for c in labeler.closed), list(range(256)))

    def test_saturation(self):
        words = [0xFF00, 0xFF10]
        for _ in range(300):
            words += [run_word(0, 255), data_word(63, 1023), 0xFF00]
        labeler = label_and_close(words + [0xFF11])
        cluster = labeler.closed[0]
        self.assertEqual(cluster.pixels, 65535)
        self.assertEqual(cluster.sum, 300 * 1023)
        self.assertEqual(cluster.peak, 63)


def box(minc, maxc, minr, maxr, total=0, frame=0):
    return model.Cluster(minc, maxc, minr, maxr, 0, total, 0, frame=frame)


def entry(minc, maxc, minr, maxr, total=0, part=True):
    return model.WindowEntry(box(minc, maxc, minr, maxr, total), part)


class Compare(unittest.TestCase):

    def test_largest_overlap(self):
        cluster = box(10, 19, 0, 3)
        window = [entry(5, 14, 0, 3, total=2), entry(12, 21, 0, 3, total=1)]
        self.assertEqual(model.compare(cluster, window, 16, 16), (32, 1))

    def test_tie_goes_to_oldest(self):
        cluster = box(50, 59, 1, 2)
        newest_first = [entry(57, 65, 2, 2, total=7), entry(44, 52, 1, 1, total=9)]
        self.assertEqual(model.compare(cluster, newest_first, 16, 16), (3, 9))

    def test_window_size_and_part(self):
        cluster = box(0, 9, 0, 0)
        window = [entry(0, 1, 0, 0, total=1), entry(0, 9, 0, 0, total=2),
                  entry(0, 9, 0, 0, total=3, part=False)]
        self.assertEqual(model.compare(cluster, window, 1, 16), (2, 1))
        self.assertEqual(model.compare(cluster, window, 0, 16), (0, 0))
        self.assertEqual(model.compare(cluster, window, 63, 2), (10, 2))

    def test_frame_count_follows_skips(self):
        # markers 1, 2, then 0 after a dropped 3, a repeated 0, and 1
        link = model.decode_link(lines(0xFF00, 0xFF11, 0xFF12, 0xFF10, 0xFF10, 0xFF11), 'B')
        labeler = model.Labeler('B')
        labeler.process(link.items, lambda labeler, time: 1)
        self.assertEqual([e.count for e in labeler.events if e.kind == 'progress'],
                         [1, 2, 4, 4, 5])

    def test_second_channel_counts_on_from_the_first(self):
        def starts(a_words, b_words):
            channel_a, channel_b, _ = model.run_channels(a_words, b_words, model.LABELS, 8)
            return channel_a.labeler.taken[0][1], channel_b.labeler.taken[0][1]

        # B on 0 after A on 3: one frame ahead
        self.assertEqual(starts(lines(0xFF00, 0xFF13), [0] * 20 + lines(0xFF00, 0xFF10)), (3, 4))
        # one core cycle, A first: B on 3 is one frame behind A on 0
        self.assertEqual(starts(lines(0xFF00, 0xFF10), lines(0xFF00, 0xFF13)), (0, -1))
        # A first on 0, B on 2 while A's labeler has not taken its marker 1
        a_words = lines(0xFF00, 0xFF10) + [0] * 50 + lines(0xFF11)
        self.assertEqual(starts(a_words, [0] * 51 + lines(0xFF00, 0xFF12)), (0, 2))
        # B first on 1, A on 0 later: one frame behind
        self.assertEqual(starts([0] * 20 + lines(0xFF00, 0xFF10), lines(0xFF00, 0xFF11)), (0, 1))

    def test_queued_cluster_is_of_latest_frame_of_its_number(self):
        self.assertEqual(model.head_count(box(0, 0, 0, 0, frame=1), 5), 5)
        self.assertEqual(model.head_count(box(0, 0, 0, 0, frame=1), 4), 1)
        self.assertEqual(model.head_count(box(0, 0, 0, 0, frame=3), 4), 3)

    def test_cluster_record_bytes(self):
        cluster = model.Cluster(10, 19, 0x0102, 0x0105, 40, 0x123456, 5, frame=3)
        record = model.cluster_record(cluster, 32, 0x3FFF, 128)
        # 0x6c: cluster, particle, frame 3. Ratio floor(32 * 256 / 40) = 204
        self.assertEqual(f'{record:032x}', '6ccc0a13010201050028141234563fff')
        pattern = model.cluster_record(cluster, 32, 0x3FFF, 205)
        self.assertEqual(f'{pattern:032x}'[:4], '5ccc')

    def test_status_record_bytes(self):
        counts = [1, 2, 3, 4, 5, 6, 7, 8, 300, 10]
        self.assertEqual(f'{model.status_record(2, counts):032x}',
                         '820102030405060708ff0a0000000000')


class Streams(unittest.TestCase):

    def test_one_particle(self):
        a = lines(0xFF00, 0xFF10, run_word(10, 12), data_word(5, 20), 0xFF00,
                  0xFF00, 0xFF11)
        b = lines(0xFF00, 0xFF10, run_word(10, 12), data_word(5, 30), 0xFF00,
                  0xFF00, 0xFF11)
        result = model.run_case(a + [0] * 200, b + [0] * 200)
        self.assertEqual(result.errors, [])
        self.assertEqual([f'{r:032x}' for r in result.records],
                         ['60ff0a0c00000000000314000014001e',
                          '80000000000000000000000000000000'])

    def test_status_token_finds_the_queue_full(self):
        # 40 A clusters and three status tokens while B is silent: 32 clusters and two
        # tokens are kept
        a_words = [0xFF00, 0xFF10]
        for k in range(40):
            a_words += [run_word(4 * k, 4 * k), 0]
        a = lines(*a_words, 0xFF00, 0xFF00) + [0] * 100
        for number in (1, 2, 3):
            a += lines(0xFF10 | number) + [0] * 100
        b = lines(0xFF00, 0xFF10) + [0] * 1000 + lines(0xFF11) + [0] * 100
        channel_a, channel_b, writes = model.run_channels(a, b, model.LABELS, 8)
        result = model.simulate(channel_a, channel_b, writes, 8)
        found = [text.split(' at ')[0] for text in result.errors
                 if 'result FIFO' not in text]
        self.assertEqual(found, ['A pending full'] * 8
                         + ['status token finds the A pending queue full'])

    def test_b_one_row_taller_than_tolerance(self):
        # D = 2: B rows 0 to 3 still match an A cluster of rows 0 and 1,
        # B rows 0 to 4 close too late and leave it unmatched
        a_words = [0xFF00, 0xFF10]
        b_words = [0xFF00, 0xFF10]
        for row in range(6):
            a_words += ([run_word(0, 3), 0, run_word(20, 23), 0] if row < 2 else []) + [0xFF00]
            b_words += ([run_word(0, 3), 0] if row < 4 else []) + \
                       ([run_word(20, 23), 0] if row < 5 else []) + [0xFF00]
        a_words.append(0xFF11)
        b_words.append(0xFF11)
        result = model.run_case(lines(*a_words) + [0] * 300, lines(*b_words) + [0] * 300)
        self.assertEqual(result.errors, [])
        tags = [record >> 124 for record in result.records]
        self.assertEqual(tags[:2], [0x6, 0x4])


def components(items):
    """Clusters of every frame by a plain pairwise union, label-free."""
    clusters = []
    rows = []
    current = []
    started = False

    def flush_frame():
        runs = [run for row in rows for run in row]
        parent = list(range(len(runs)))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for i, (row, start, end, *_) in enumerate(runs):
            for j, (other_row, other_start, other_end, *_) in enumerate(runs[:i]):
                if other_row == row - 1 and other_start <= end + 1 and other_end >= start - 1:
                    parent[root(i)] = root(j)
        groups = {}
        for i, run in enumerate(runs):
            groups.setdefault(root(i), []).append(run)
        for group in groups.values():
            clusters.append((min(r[1] for r in group), max(r[2] for r in group),
                             min(r[0] for r in group), max(r[0] for r in group),
                             min(65535, sum(r[2] - r[1] + 1 for r in group)),
                             sum(r[4] for r in group), max(r[3] for r in group)))

    for item in items:
        if item.kind == 'run':
            current.append((len(rows), item.start, item.end, item.peak, item.sum))
        elif item.kind == 'row_end':
            rows.append(current)
            current = []
        elif item.kind == 'frame':
            if started:
                rows.append(current)
                flush_frame()
            started = True
            rows = []
            current = []
    return sorted(clusters)


class Cases(unittest.TestCase):
    """Every generated case against the label-free clusters."""

    def test_cluster_sets(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
        names = sorted(name for name in os.listdir(folder)
                       if os.path.exists(os.path.join(folder, name, 'info.hex')))
        self.assertTrue(names)
        for name in names:
            for channel in 'AB':
                with self.subTest(case=name, channel=channel):
                    path = os.path.join(folder, name, channel.lower() + '.hex')
                    link = model.decode_link(model.read_hex(path), channel)
                    labeler = model.Labeler(channel)
                    labeler.process(link.items, lambda labeler, time: 1)
                    self.assertEqual(labeler.pool_empty, [])
                    self.assertLessEqual(labeler.in_use_peak, 128)
                    found = sorted((c.minc, c.maxc, c.minr, c.maxr, c.pixels, c.sum, c.peak)
                                   for c in labeler.closed)
                    self.assertEqual(found, components(link.items))


if __name__ == '__main__':
    unittest.main()
