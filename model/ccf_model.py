#!/usr/bin/env python3
"""Record-level reference model of huacho-ccf."""

import argparse
import os
import sys
from dataclasses import dataclass, field

WINDOW_DEPTH = 8
LABELS = 256
B_QUEUE_DEPTH = 256
A_PENDING_DEPTH = 32       # entries for clusters
STATUS_ENTRIES = 2         # further entries for status tokens
RESULT_FIFO_DEPTH = 4
LINK_FIFO_DEPTH = 64
MARKER_SPACING_NS = 12000.0

PIXELS_MAX = 0xFFFF
SUM_MAX = (1 << 26) - 1
B_SUM_MAX = (1 << 14) - 1
COUNT_MAX = 255

# register addresses and reset values
THRESHOLD = 0x00
WINDOW_SIZE = 0x01
MIN_PIXELS = 0x02
ROW_TOLERANCE = 0x03
REGISTER_MASKS = {THRESHOLD: 0xFF, WINDOW_SIZE: 0x3F, MIN_PIXELS: 0xFFFF,
                  ROW_TOLERANCE: 0x7}

UNMATCHED = 0
PATTERN = 1
PARTICLE = 2

# Estimated timing, used only to find where the cases come near a ceiling
# and to order events between the channels. None of it changes a record.
LINK_PERIOD_NS = 10.0
CORE_PERIOD_NS = 8.696
RX_LATENCY_NS = 6 * CORE_PERIOD_NS
RECORD_CYCLES = 32
COMPARE_CYCLES = 4


def cycle_of(time):
    """Core cycle of an estimated time."""
    return int(time // CORE_PERIOD_NS) + 1


def reset_registers(depth):
    return {THRESHOLD: 128, WINDOW_SIZE: depth, MIN_PIXELS: 1,
            ROW_TOLERANCE: 2}


class ModelError(Exception):
    pass


@dataclass
class Item:
    kind: str              # run, row_end, frame, config
    cycle: int             # link cycle of the unit's last word
    start: int = 0
    end: int = 0
    peak: int = 0
    sum: int = 0
    number: int = 0        # frame number that begins
    address: int = 0
    data: int = 0


@dataclass
class LinkResult:
    items: list
    errors: list           # link cycle of each protocol error


def decode_link(lines, channel):
    """Turn one link's per-cycle values into units, after sync."""
    items = []
    errors = []
    synced = False
    previous_word = None
    pending_head = None
    last_end = None

    for cycle, value in enumerate(lines):
        if not value & 0x10000:
            continue
        word = value & 0xFFFF

        # sync on row end followed directly by a frame marker
        if not synced:
            if previous_word == 0xFF00 and 0xFF10 <= word <= 0xFF13:
                synced = True
                items.append(Item('frame', cycle, number=word & 3))
            previous_word = word
            continue

        # second word of a unit
        if pending_head is not None:
            kind, head = pending_head
            pending_head = None
            if kind == 'run':
                start = head >> 8
                end = head & 0xFF
                if last_end is not None and start <= last_end + 1:
                    errors.append(cycle)
                else:
                    items.append(Item('run', cycle, start=start, end=end,
                                      peak=word >> 10, sum=word & 0x3FF))
                    last_end = end
            elif kind == 'config':
                items.append(Item('config', cycle, address=head & 0xFF,
                                  data=word))
            else:
                errors.append(cycle)
            continue

        # head
        high = word >> 8
        low = word & 0xFF
        if high <= low:
            pending_head = ('run', word)
        elif word == 0xFF00:
            items.append(Item('row_end', cycle))
            last_end = None
        elif 0xFF10 <= word <= 0xFF13:
            items.append(Item('frame', cycle, number=word & 3))
            last_end = None
        elif high == 0xFE and channel == 'A':
            pending_head = ('config', word)
        else:
            pending_head = ('discard', word)

    return LinkResult(items, errors)


@dataclass
class Cluster:
    minc: int
    maxc: int
    minr: int
    maxr: int
    pixels: int
    sum: int
    peak: int
    frame: int = 0
    epoch: int = 0         # frames since sync, never wraps
    count: int = 0         # frame count of the interface
    label: int = 0
    row_end: int = 0       # row ended by the closing event (frame marker: row in progress)
    time: float = 0.0      # estimated closing time, ns

    def add_run(self, row, start, end, peak, run_sum):
        self.minc = min(self.minc, start)
        self.maxc = max(self.maxc, end)
        self.minr = min(self.minr, row)
        self.maxr = max(self.maxr, row)
        self.pixels = min(PIXELS_MAX, self.pixels + end - start + 1)
        self.sum = min(SUM_MAX, self.sum + run_sum)
        self.peak = max(self.peak, peak)

    def absorb(self, other):
        self.minc = min(self.minc, other.minc)
        self.maxc = max(self.maxc, other.maxc)
        self.minr = min(self.minr, other.minr)
        self.maxr = max(self.maxr, other.maxr)
        self.pixels = min(PIXELS_MAX, self.pixels + other.pixels)
        self.sum = min(SUM_MAX, self.sum + other.sum)
        self.peak = max(self.peak, other.peak)


@dataclass
class Event:
    """Labeler output, in stream order."""
    kind: str              # close, status, progress, config
    time: float
    cluster: Cluster = None
    frame: int = 0
    epoch: int = 0
    count: int = 0
    rows: int = 0
    address: int = 0
    data: int = 0
    registers: dict = None


@dataclass
class Entry:
    start: int
    end: int
    label: int


class Labeler:
    """One channel's union-find labeler, with an estimated service time."""

    def __init__(self, channel, labels=LABELS, time_offset=0.0,
                 cost_scale=1.0, link_period=LINK_PERIOD_NS, depth=WINDOW_DEPTH):
        self.channel = channel
        self.labels = labels
        self.time_offset = time_offset
        self.cost_scale = cost_scale
        self.link_period = link_period

        self.parent = {}
        self.records = {}
        self.in_use = set()
        self.allocated = set()
        self.losers = set()
        self.previous_row = []
        self.current_row = []

        self.started = False
        self.taken = []        # (core cycle, count, frame) after each frame marker taken
        self.frame = 0
        self.epoch = -1
        self.count = 0
        self.rows = 0

        self.registers = reset_registers(depth)
        self.events = []
        self.closed = []       # every closed cluster, before the filter
        self.pool_empty = []   # (time, epoch) of each discarded run
        self.config_writes = []
        self.runs = 0
        self.merges = 0
        self.in_use_peak = 0
        self.busy_until = 0.0
        self.fifo_starts = []
        self.fifo_arrivals = []

    def find(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def lowest_free(self):
        for label in range(self.labels):
            if label not in self.in_use and label not in self.allocated:
                return label
        return None

    # service time in core cycles
    def cost(self, item, overlaps=0, closed=0):
        if item.kind == 'run':
            cycles = 2 + max(0, overlaps - 1)
        elif item.kind == 'config':
            cycles = 1
        else:
            cycles = 3 + closed
        return cycles * self.cost_scale * CORE_PERIOD_NS

    def process(self, items, min_pixels_for):
        for item in items:
            arrival = item.cycle * self.link_period + self.time_offset + RX_LATENCY_NS
            start = max(arrival, self.busy_until)
            self.fifo_arrivals.append(arrival)
            self.fifo_starts.append(start)
            if item.kind == 'run':
                overlaps = self.run(item, start)
                self.busy_until = start + self.cost(item, overlaps=overlaps)
            elif item.kind == 'config':
                self.config_writes.append(item)
                self.busy_until = start + self.cost(item)
            else:
                closed = self.boundary(item, start, min_pixels_for)
                self.busy_until = start + self.cost(item, closed=closed)

    def run(self, item, time):
        if not self.started:
            return 0
        self.runs += 1
        row = self.rows
        touched = [entry for entry in self.previous_row
                   if entry.start <= item.end + 1 and entry.end >= item.start - 1]

        if not touched:
            label = self.lowest_free()
            if label is None:
                self.pool_empty.append((time, self.epoch))
                return 0
            self.allocated.add(label)
            self.parent[label] = label
            self.records[label] = Cluster(item.start, item.end, row, row, 0, 0, 0,
                                          frame=self.frame, epoch=self.epoch,
                                          count=self.count, label=label)
        else:
            roots = sorted({self.find(entry.label) for entry in touched})
            label = roots[0]
            for loser in roots[1:]:
                self.parent[loser] = label
                self.records[label].absorb(self.records.pop(loser))
                self.losers.add(loser)
                self.merges += 1

        self.records[label].add_run(row, item.start, item.end, item.peak, item.sum)
        self.current_row.append(Entry(item.start, item.end, label))
        return len(touched)

    def boundary(self, item, time, min_pixels_for):
        """Row end or frame marker: closures, label release, progress."""
        cycle_time = self.cost_scale * CORE_PERIOD_NS
        if item.kind == 'frame' and not self.started:
            self.started = True
            self.frame = item.number
            self.epoch = 0
            self.count = item.number
            self.rows = 0
            self.taken.append((cycle_of(time), self.count, self.frame))
            self.apply_config(item, time)
            self.events.append(Event('progress', time + 4 * cycle_time,
                                     frame=self.frame, epoch=self.epoch,
                                     count=self.count, rows=0))
            return 0
        if not self.started:
            return 0

        current_roots = {self.find(entry.label) for entry in self.current_row}
        previous_roots = {self.find(entry.label) for entry in self.previous_row}
        if item.kind == 'row_end':
            closing = sorted(previous_roots - current_roots)
        else:
            closing = sorted(previous_roots | current_roots)

        # closures in label order
        min_pixels = min_pixels_for(self, time)
        changed = self.pending_min_pixels(min_pixels)
        for index, label in enumerate(closing):
            cluster = self.records.pop(label)
            cluster.row_end = self.rows
            cluster.time = time + (3 + index) * cycle_time
            self.closed.append(cluster)
            if changed is not None and (cluster.pixels < min_pixels) != (cluster.pixels < changed):
                raise ModelError(f'{self.channel}: minimum pixels changes at the '
                                 f'row end that closes label {label}')
            if cluster.pixels >= min_pixels:
                self.events.append(Event('close', cluster.time, cluster=cluster,
                                         registers=dict(self.registers)))
        done = time + (3 + len(closing)) * cycle_time

        # release
        if item.kind == 'row_end':
            stored = {entry.label for entry in self.current_row}
            self.in_use = current_roots | stored | self.losers | set(closing)
            self.previous_row = self.current_row
            self.rows += 1
        else:
            if self.channel == 'A':
                self.events.append(Event('status', done, frame=self.frame,
                                         epoch=self.epoch, count=self.count))
            self.in_use = set(closing)
            self.previous_row = []
            self.count += (item.number - self.frame) % 4
            self.frame = item.number
            self.taken.append((cycle_of(time), self.count, self.frame))
            self.epoch += 1
            self.rows = 0
        self.in_use_peak = max(self.in_use_peak, len(self.in_use))
        self.current_row = []
        self.allocated = set()
        self.losers = set()
        for label in list(self.parent):
            if label not in self.in_use:
                del self.parent[label]

        if closing and self.changes_register():
            raise ModelError(f'{self.channel}: configuration reaches its register '
                             f'at the event that closes labels {closing}')
        self.apply_config(item, done)
        self.events.append(Event('progress', done, frame=self.frame,
                                 epoch=self.epoch, count=self.count, rows=self.rows))
        return len(closing)

    def shift_counts(self, offset):
        self.count += offset
        self.taken = [(cycle, count + offset, frame) for cycle, count, frame in self.taken]
        for cluster in self.closed:
            cluster.count += offset
        for event in self.events:
            event.count += offset

    def pending_min_pixels(self, current):
        for write in self.config_writes:
            if write.address == MIN_PIXELS and write.data & 0xFFFF != current:
                return write.data & 0xFFFF
        return None

    # A clusters closed together with a register change could be compared
    # before or after the change, so such a case is not exact.
    def changes_register(self):
        return any(write.address in REGISTER_MASKS
                   and write.data & REGISTER_MASKS[write.address]
                   != self.registers[write.address]
                   for write in self.config_writes)

    def apply_config(self, item, time):
        for write in self.config_writes:
            if write.address in REGISTER_MASKS:
                self.registers[write.address] = write.data & REGISTER_MASKS[write.address]
            self.events.append(Event('config', time, address=write.address,
                                     data=write.data, frame=self.frame,
                                     epoch=self.epoch, rows=self.rows))
        self.config_writes = []

    def fifo_peak(self):
        peak = 0
        waiting = []
        for arrival, start in zip(self.fifo_arrivals, self.fifo_starts):
            waiting = [s for s in waiting if s > arrival]
            waiting.append(start)
            peak = max(peak, len(waiting))
        return peak


@dataclass
class WindowEntry:
    cluster: Cluster
    part: bool             # takes part in compares


def head_count(cluster, b_count):
    """Frame count of a queued B cluster, taken as B's latest frame of its number."""
    return b_count - (b_count - cluster.frame) % 4


def overlap_area(a, b):
    columns = min(a.maxc, b.maxc) - max(a.minc, b.minc) + 1
    rows = min(a.maxr, b.maxr) - max(a.minr, b.minr) + 1
    return max(0, columns) * max(0, rows)


def compare(cluster, window, window_size, depth):
    """Return (overlap, B sum) of the best entry; window is newest first."""
    count = min(window_size, depth)
    best_overlap = 0
    best_sum = 0
    for entry in reversed(window[:count]):
        if not entry.part:
            continue
        overlap = overlap_area(cluster, entry.cluster)
        if overlap > best_overlap:
            best_overlap = overlap
            best_sum = min(B_SUM_MAX, entry.cluster.sum)
    return best_overlap, best_sum


def cluster_record(cluster, overlap, b_sum, threshold):
    area = (cluster.maxc - cluster.minc + 1) * (cluster.maxr - cluster.minr + 1)
    if overlap == 0:
        tag = UNMATCHED
        b_sum = 0
    elif overlap * 256 < threshold * area:
        tag = PATTERN
    else:
        tag = PARTICLE
    ratio = min(255, overlap * 256 // area)
    fields = [
        (0x40 | tag << 4 | cluster.frame << 2, 1),
        (ratio, 1),
        (cluster.minc, 1),
        (cluster.maxc, 1),
        (cluster.minr, 2),
        (cluster.maxr, 2),
        (cluster.pixels, 2),
        (cluster.peak << 26 | cluster.sum, 4),
        (b_sum, 2),
    ]
    return pack(fields)


def status_record(frame, counts):
    fields = [(0x80 | frame, 1)]
    fields += [(min(COUNT_MAX, value), 1) for value in counts]
    fields += [(0, 5)]
    return pack(fields)


def pack(fields):
    value = 0
    width = 0
    for field_value, size in fields:
        value = value << 8 * size | field_value
        width += size
    assert width == 16
    return value


def status_counts(link_overflow, protocol, pool, queue_full, pending_full,
                  result_dropped, evicted):
    return [link_overflow[0], link_overflow[1], protocol[0], protocol[1],
            pool[0], pool[1], queue_full, pending_full, result_dropped, evicted]


@dataclass
class Channel:
    link: LinkResult
    labeler: Labeler
    offset: float


def run_channels(a_lines, b_lines, labels, depth, time_offset_b=0.0,
                 cost_scale=1.0, link_period=LINK_PERIOD_NS):
    """Decode and label both links. B's filter follows A's writes by time."""
    link_a = decode_link(a_lines, 'A')
    link_b = decode_link(b_lines, 'B')
    labeler_a = Labeler('A', labels, 0.0, cost_scale, link_period, depth)
    labeler_b = Labeler('B', labels, time_offset_b, cost_scale, link_period, depth)

    labeler_a.process(link_a.items,
                      lambda labeler, time: labeler.registers[MIN_PIXELS])
    writes = [event for event in labeler_a.events
              if event.kind == 'config' and event.address == MIN_PIXELS]

    # B clusters are filtered later by each formulation
    labeler_b.process(link_b.items, lambda labeler, time: 0)
    shared_origin(labeler_a, labeler_b)
    return (Channel(link_a, labeler_a, 0.0),
            Channel(link_b, labeler_b, time_offset_b), writes)


def shared_origin(labeler_a, labeler_b):
    """The channel that synchronizes second starts from the other's count.

    A channel synchronizes when its labeler takes its first frame marker, and
    channel A counts as the first when both do so in one core cycle. The other
    channel's count is the one after the markers that its labeler has taken by
    then, and the step to the second channel's number is read from -1 to 2.
    """
    if not labeler_a.taken or not labeler_b.taken:
        return
    first, second = ((labeler_a, labeler_b) if labeler_a.taken[0][0] <= labeler_b.taken[0][0]
                     else (labeler_b, labeler_a))
    sync_cycle, start, number = second.taken[0]
    count = [taken for taken in first.taken if taken[0] <= sync_cycle][-1][1]
    step = (number - count) % 4
    if step == 3:
        step = -1
    second.shift_counts(count + step - start)


def epoch_of(link, cycle):
    """Frames since sync at a link cycle (errors count from sync)."""
    epoch = -1
    for item in link.items:
        if item.kind == 'frame':
            if item.cycle > cycle:
                break
            epoch += 1
    return epoch


def accepted_by_position(cluster, writes):
    """B filter, with A's writes placed by frame and row."""
    value = 1
    for write in writes:
        if (cluster.epoch, cluster.row_end) > (write.epoch, write.rows - 1):
            value = write.data & 0xFFFF
    return cluster.pixels >= value


# record level
def records_from_streams(channel_a, channel_b, writes, depth):
    """Records per A cluster from the complete B stream."""
    registers = reset_registers(depth)

    b_clusters = [c for c in channel_b.labeler.closed if accepted_by_position(c, writes)]

    loaded = 0
    window = []
    evicted = 0
    window_differs = 0
    records = []
    reference_count = None

    def load_while(loadable, count, row):
        nonlocal loaded, evicted, reference_count
        if count != reference_count:
            for entry in window:
                entry.part = False
            reference_count = count
        while loaded < len(b_clusters) and loadable(b_clusters[loaded]):
            cluster = b_clusters[loaded]
            window.insert(0, WindowEntry(cluster, cluster.count == count))
            loaded += 1
            if len(window) > depth:
                gone = window.pop()
                if gone.part and gone.cluster.maxr >= row:
                    evicted += 1

    b_errors = [epoch_of(channel_b.link, cycle) for cycle in channel_b.link.errors]
    a_errors = [epoch_of(channel_a.link, cycle) for cycle in channel_a.link.errors]

    for event in channel_a.labeler.events:
        if event.kind == 'progress':
            tolerance = registers[ROW_TOLERANCE]
            load_while(lambda b: b.count < event.count
                       or (b.count == event.count and b.maxr + 1 <= event.rows + tolerance),
                       event.count, event.rows - 1)
        elif event.kind == 'config':
            if event.address in REGISTER_MASKS:
                registers[event.address] = event.data & REGISTER_MASKS[event.address]
        elif event.kind == 'close':
            cluster = event.cluster
            tolerance = registers[ROW_TOLERANCE]
            load_while(lambda b: b.count < cluster.count
                       or (b.count == cluster.count
                           and b.maxr <= cluster.maxr + tolerance),
                       cluster.count, cluster.maxr)
            overlap, b_sum = compare(cluster, window, registers[WINDOW_SIZE], depth)
            records.append(cluster_record(cluster, overlap, b_sum,
                                          registers[THRESHOLD]))

            # the window as the matching section states it, for the count
            stated = [b for b in b_clusters if b.count < cluster.count
                      or (b.count == cluster.count and b.maxr <= cluster.maxr + tolerance)]
            if [id(b) for b in reversed(stated[-depth:])] != [id(e.cluster) for e in window]:
                window_differs += 1
        elif event.kind == 'status':
            # the token leaves the A pending queue
            for entry in window:
                entry.part = False
            ended = event.epoch
            counts = status_counts(
                (0, 0),
                (sum(1 for e in a_errors if e <= ended),
                 sum(1 for e in b_errors if e <= ended)),
                (sum(1 for _, e in channel_a.labeler.pool_empty if e <= ended),
                 sum(1 for _, e in channel_b.labeler.pool_empty if e <= ended)),
                0, 0, 0, evicted)
            records.append(status_record(event.frame, counts))
    return records, window_differs


# event-ordered simulation
@dataclass
class SimulationResult:
    records: list
    peaks: dict
    errors: list


def simulate(channel_a, channel_b, writes, depth, a_first=False, guard_ns=400.0):
    """Loader, compare and result port, one core cycle at a time.

    With a_first, every A event is at time 0, so channel B is as late as it
    can be. That run has no ceilings, and it takes each A cluster's registers
    and B's filter by stream position, because time means nothing there.
    """
    errors = []
    registers = reset_registers(depth)

    # inputs by cycle
    inbox = {}

    def post(time, kind, payload):
        inbox.setdefault(cycle_of(time), []).append((kind, payload))

    for event in channel_a.labeler.events:
        post(-CORE_PERIOD_NS if a_first else event.time, 'a_' + event.kind, event)
    for event in channel_b.labeler.events:
        if event.kind == 'progress':
            post(event.time, 'b_progress', event)
    for cluster in channel_b.labeler.closed:
        post(cluster.time, 'b_close', cluster)

    a_error_times = [c * channel_a.labeler.link_period + channel_a.offset + RX_LATENCY_NS
                     for c in channel_a.link.errors]
    b_error_times = [c * channel_b.labeler.link_period + channel_b.offset + RX_LATENCY_NS
                     for c in channel_b.link.errors]

    b_queue = []
    pending = []
    held = 0
    window = []
    reference_count = None
    result_fifo = []
    records = []
    evicted = 0
    b_min_pixels = 1
    a_progress = None
    b_progress = None
    compare_busy = 0
    serializer_busy = 0
    peaks = {'b_queue': 0, 'a_pending': 0, 'result_fifo': 0}
    landing_times = []
    last_cycle = max(inbox) if inbox else 0

    def occupancy():
        return len(result_fifo) + (1 if serializer_busy else 0)

    cycle = 0
    while cycle <= last_cycle or pending or result_fifo or serializer_busy:
        now = cycle * CORE_PERIOD_NS
        for kind, payload in inbox.get(cycle, []):
            # An entry that the chip would drop stays in the list for its record, but
            # takes no room.
            if kind == 'a_close':
                kept = a_first or held < A_PENDING_DEPTH
                if not kept:
                    errors.append(f'A pending full at {now:.0f} ns')
                pending.append(('cluster', payload, kept))
                held += kept
            elif kind == 'a_status':
                kept = a_first or held < A_PENDING_DEPTH + STATUS_ENTRIES
                if not kept:
                    errors.append(f'status token finds the A pending queue full at {now:.0f} ns')
                pending.append(('status', payload, kept))
                held += kept
            elif kind == 'a_progress':
                a_progress = payload
            elif kind == 'a_config':
                if payload.address in REGISTER_MASKS:
                    value = payload.data & REGISTER_MASKS[payload.address]
                    if value != registers[payload.address] and not a_first:
                        landing_times.append(now)
                        if any(entry[0] == 'cluster' for entry in pending):
                            errors.append(f'configuration reaches its register at '
                                          f'{now:.0f} ns with A clusters pending')
                    registers[payload.address] = value
                    if payload.address == MIN_PIXELS:
                        b_min_pixels = value
            elif kind == 'b_progress':
                b_progress = payload
            elif kind == 'b_close':
                if a_first:
                    if accepted_by_position(payload, writes):
                        b_queue.append(payload)
                elif payload.pixels >= b_min_pixels:
                    b_queue.append(payload)
        if not a_first:
            peaks['b_queue'] = max(peaks['b_queue'], len(b_queue))
            peaks['a_pending'] = max(peaks['a_pending'], held)
            if len(b_queue) > B_QUEUE_DEPTH:
                errors.append(f'B queue overflows at {now:.0f} ns')

        # reference of the loader, none before both channels have synchronized
        # and none while a status token is oldest
        reference = None
        synchronized = a_progress is not None and b_progress is not None
        if synchronized and pending and pending[0][0] == 'cluster':
            oldest = pending[0][1]
            cluster = oldest.cluster
            tolerance = (oldest.registers if a_first else registers)[ROW_TOLERANCE]
            reference = (cluster.count, cluster.maxr, cluster.maxr + tolerance)
        elif synchronized and not pending:
            tolerance = registers[ROW_TOLERANCE]
            reference = (a_progress.count, a_progress.rows - 1,
                         a_progress.rows + tolerance - 1)
        if reference is not None and reference[0] != reference_count:
            for entry in window:
                entry.part = False
            reference_count = reference[0]

        def loadable(b):
            if reference is None:
                return False
            count = head_count(b, b_progress.count)
            return count < reference[0] or (count == reference[0] and b.maxr <= reference[2])

        # one load a cycle
        head_moves = bool(b_queue) and loadable(b_queue[0])
        if head_moves:
            cluster = b_queue.pop(0)
            window.insert(0, WindowEntry(cluster, head_count(cluster, b_progress.count)
                                         == reference[0]))
            if len(window) > depth:
                gone = window.pop()
                if gone.part and gone.cluster.maxr >= reference[1]:
                    evicted += 1
            head_moves = bool(b_queue) and loadable(b_queue[0])

        # compare or status
        if compare_busy:
            compare_busy -= 1
        elif pending:
            kind, payload, kept = pending[0]
            if kind == 'status':
                if a_first or occupancy() < RESULT_FIFO_DEPTH:
                    pending.pop(0)
                    held -= kept
                    for entry in window:
                        entry.part = False
                    counts = status_counts(
                        (0, 0),
                        (sum(1 for t in a_error_times if t <= now),
                         sum(1 for t in b_error_times if t <= now)),
                        (sum(1 for t, _ in channel_a.labeler.pool_empty if t <= now),
                         sum(1 for t, _ in channel_b.labeler.pool_empty if t <= now)),
                        0, 0, 0, evicted)
                    result_fifo.append(status_record(payload.frame, counts))
                    compare_busy = 0 if a_first else 1
            elif b_progress is not None and not head_moves:
                cluster = payload.cluster
                settings = payload.registers if a_first else registers
                ready = b_progress.count > cluster.count or (
                    b_progress.count == cluster.count
                    and b_progress.rows >= cluster.maxr + 2 + settings[ROW_TOLERANCE])
                if ready:
                    pending.pop(0)
                    held -= kept
                    overlap, b_sum = compare(cluster, window,
                                             settings[WINDOW_SIZE], depth)
                    record = cluster_record(cluster, overlap, b_sum,
                                            settings[THRESHOLD])
                    if not a_first and occupancy() >= RESULT_FIFO_DEPTH:
                        errors.append(f'result FIFO full at {now:.0f} ns')
                    result_fifo.append(record)
                    compare_busy = COMPARE_CYCLES - 1 if kept and not a_first else 0

        # result port
        if a_first:
            records += result_fifo
            result_fifo = []
        else:
            if serializer_busy:
                serializer_busy -= 1
            if not serializer_busy and result_fifo:
                records.append(result_fifo.pop(0))
                serializer_busy = RECORD_CYCLES
            peaks['result_fifo'] = max(peaks['result_fifo'], occupancy())

        cycle += 1
        if cycle > last_cycle + 200000:
            errors.append('A clusters never compared')
            break

    # no B closure near a register change
    for landing in landing_times:
        for cluster in channel_b.labeler.closed:
            if abs(cluster.time - landing) < guard_ns:
                errors.append(f'B closure at {cluster.time:.0f} ns is within '
                              f'{guard_ns:.0f} ns of a register change')
    return SimulationResult(records, peaks, errors)


def timing_free_part(record):
    """Cluster records whole, status records by frame and eviction count."""
    data = record.to_bytes(16, 'big')
    if data[0] & 0xC0 == 0x80:
        return (data[0], data[10])
    return record


# case runner
# B time offset (ns), labeler time scale, link period (ns), ceilings checked
TIMINGS = [(0.0, 1.0, 10.0, True), (100.0, 1.0, 10.0, True),
           (-100.0, 1.0, 10.0, True), (0.0, 1.0, 9.9, True),
           (0.0, 1.0, 10.1, True), (0.0, 0.8, 10.0, False),
           (0.0, 1.25, 10.0, False)]


@dataclass
class CaseResult:
    records: list
    stats: dict
    errors: list = field(default_factory=list)


def run_case(a_lines, b_lines, depth=WINDOW_DEPTH, labels=LABELS):
    errors = []
    try:
        channel_a, channel_b, writes = run_channels(a_lines, b_lines, labels, depth)
    except ModelError as error:
        return CaseResult([], {}, [str(error)])
    reference, window_differs = records_from_streams(channel_a, channel_b, writes, depth)
    stats = {
        'records': len(reference),
        'runs_a': channel_a.labeler.runs,
        'runs_b': channel_b.labeler.runs,
        'merges_a': channel_a.labeler.merges,
        'merges_b': channel_b.labeler.merges,
        'protocol_a': len(channel_a.link.errors),
        'protocol_b': len(channel_b.link.errors),
        'pool_empty_a': len(channel_a.labeler.pool_empty),
        'pool_empty_b': len(channel_b.labeler.pool_empty),
        'window_differs': window_differs,
        'link_fifo_a': 0, 'link_fifo_b': 0,
        'b_queue': 0, 'a_pending': 0, 'result_fifo': 0,
    }

    # channel B as late as it can be
    late = simulate(channel_a, channel_b, writes, depth, a_first=True)
    if list(map(timing_free_part, late.records)) != list(map(timing_free_part, reference)):
        errors.append('records with channel B late differ from the record-level '
                      'ones (' + first_difference(reference, late.records) + ')')

    # estimated timing
    for offset, scale, period, ceilings in TIMINGS:
        channel_a, channel_b, writes = run_channels(a_lines, b_lines, labels, depth,
                                                    offset, scale, period)
        simulation = simulate(channel_a, channel_b, writes, depth)
        label = f'B offset {offset:+.0f} ns, labeler time x{scale}, link period {period} ns'
        if simulation.records != reference:
            errors.append(f'{label}: event-ordered records differ from the '
                          f'record-level ones '
                          f'({first_difference(reference, simulation.records)})')
        if not ceilings:
            continue
        errors += [f'{label}: {text}' for text in simulation.errors]
        for name, channel in (('link_fifo_a', channel_a), ('link_fifo_b', channel_b)):
            peak = channel.labeler.fifo_peak()
            stats[name] = max(stats[name], peak)
            if peak > LINK_FIFO_DEPTH:
                errors.append(f'{label}: link FIFO {name[-1].upper()} reaches {peak}')
        for name, value in simulation.peaks.items():
            stats[name] = max(stats[name], value)
    return CaseResult(reference, stats, sorted(set(errors)))


def first_difference(expected, actual):
    for index, (left, right) in enumerate(zip(expected, actual)):
        if left != right:
            return f'record {index}: {left:032x} against {right:032x}'
    return f'{len(expected)} records against {len(actual)}'


# files
def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def write_case(directory, a_lines, b_lines, records):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'a.hex'), 'w') as handle:
        handle.writelines(f'{value:05x}\n' for value in a_lines)
    with open(os.path.join(directory, 'b.hex'), 'w') as handle:
        handle.writelines(f'{value:05x}\n' for value in b_lines)
    with open(os.path.join(directory, 'records.hex'), 'w') as handle:
        handle.writelines(f'{value:032x}\n' for value in records)
    with open(os.path.join(directory, 'info.hex'), 'w') as handle:
        for count in (len(a_lines), len(b_lines), len(records)):
            handle.write(f'{count:08x}\n')


def describe(record):
    data = record.to_bytes(16, 'big')
    if data[0] & 0xC0 == 0x80:
        return f'status frame {data[0] & 3} counts {list(data[1:11])}'
    tag = ('unmatched', 'pattern', 'particle', 'tag3')[data[0] >> 4 & 3]
    return (f'{tag:9} frame {data[0] >> 2 & 3} ratio {data[1]:3} '
            f'cols {data[2]}-{data[3]} rows {int.from_bytes(data[4:6], "big")}-'
            f'{int.from_bytes(data[6:8], "big")} pixels {int.from_bytes(data[8:10], "big")} '
            f'peak {data[10] >> 2} sum {int.from_bytes(data[10:14], "big") & SUM_MAX} '
            f'b_sum {int.from_bytes(data[14:16], "big")}')


def main():
    parser = argparse.ArgumentParser(description='Run one case through the model.')
    parser.add_argument('case', help='folder with a.hex and b.hex')
    parser.add_argument('--depth', type=int, default=WINDOW_DEPTH)
    parser.add_argument('--list', action='store_true', help='print every record')
    arguments = parser.parse_args()

    a_lines = read_hex(os.path.join(arguments.case, 'a.hex'))
    b_lines = read_hex(os.path.join(arguments.case, 'b.hex'))
    result = run_case(a_lines, b_lines, arguments.depth)
    if arguments.list:
        for record in result.records:
            print(f'{record:032x}  {describe(record)}')
    print(' '.join(f'{name}={value:.0f}' if isinstance(value, float)
                   else f'{name}={value}' for name, value in result.stats.items()))

    status = 0
    expected_path = os.path.join(arguments.case, 'records.hex')
    if os.path.exists(expected_path):
        expected = read_hex(expected_path)
        if expected != result.records:
            print('records.hex differs:', first_difference(expected, result.records))
            status = 1
    for text in result.errors:
        print('error:', text)
        status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
