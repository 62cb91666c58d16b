huacho-ccf interface
====================

huacho-ccf sits behind the two scatter detectors of a wafer inspector. Each
detector sends thresholded runs over its own link. The chip joins each
channel's runs into clusters, compares every closed channel-A cluster with
the recent channel-B clusters, and sends one record per A cluster to the
host. This document gives what is seen at the pins: ports, link words,
configuration registers, result records, the rules that decide every record
and its order, resets and test modes. The specification explains how the
design meets these rules.

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Inputs use ``sg13g2_IOPadIn``;
outputs, data and clock alike, use ``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - side
     - function
   * - ``core_clk``
     - in
     - south
     - core clock, 115 MHz (8.696 ns) in func and bist, 25 MHz in shift and capture
   * - ``rst_n``
     - in
     - south
     - reset of the whole chip, active low, asynchronous assertion
   * - ``scan_mode``
     - in
     - south
     - 1 selects the scan modes
   * - ``scan_en``
     - in
     - south
     - 1 shifts the scan chains (shift mode), 0 captures
   * - ``bist_mode``
     - in
     - south
     - 1 with scan_mode at 0 runs the memory BIST
   * - ``link_a_clk``
     - in
     - west
     - channel A forwarded clock, 100 MHz
   * - ``link_a_valid``
     - in
     - west
     - 1 when link_a_data holds a word
   * - ``link_a_data[15:0]``
     - in
     - west
     - channel A word; bits 3:0 are scan inputs 0 to 3 in shift mode
   * - ``link_b_clk``
     - in
     - east
     - channel B forwarded clock, 100 MHz
   * - ``link_b_valid``
     - in
     - east
     - 1 when link_b_data holds a word
   * - ``link_b_data[15:0]``
     - in
     - east
     - channel B word; bits 3:0 are scan inputs 4 to 7 in shift mode
   * - ``result_clk``
     - out
     - north
     - forwarded result clock, core_clk divided by 2, in func and bist; a test output in shift and capture
   * - ``result_valid``
     - out
     - north
     - 1 on each byte of a record
   * - ``result_data[7:0]``
     - out
     - north
     - record byte; scan outputs 0 to 7 in shift mode; BIST done on bit 0 and fail on bit 1 in bist mode

Link timing
-----------

Both links are sampled on the rising edge of their forwarded clock. A word
is taken on each edge at which ``link_x_valid`` is 1; ``link_x_data`` is
ignored on other edges. Inputs arrive between 1.0 ns and 4.5 ns after the
clock edge at the pin. The two links and ``core_clk`` are asynchronous to
each other. A link clock runs at 100 MHz at most, so a link carries at
most 100 M words a second.

Link words
----------

Words form units. A unit starts at a *head*: the first valid word after
reset synchronization, and after each finished unit. A head whose high byte
is not greater than its low byte is a run head, and the next word completes
the run. Any other head is a control word.

.. list-table::
   :header-rows: 1

   * - head
     - second word
     - meaning
   * - ``{start[7:0], end[7:0]}``, start <= end
     - ``{peak[5:0], sum[9:0]}``
     - run from column start to column end of the current row
   * - ``16'hFF00``
     - none
     - row end
   * - ``16'hFF10`` to ``16'hFF13``
     - none
     - frame marker; bits 1:0 give the number of the frame that begins
   * - ``16'hFEaa``, aa below ``8'hFE``
     - configuration data
     - configuration write to register aa (link A); protocol error on link B
   * - any other control word
     - any word, discarded
     - protocol error

Columns run from 0 to 255, so ``16'hFFFF`` is a run of the single column
255. ``peak`` is the highest pixel intensity above threshold in the run and
``sum`` the run's summed intensity, both as sent by the detector.

Runs within a row must come in column order with at least one empty column
between them. A run whose start is not greater than the end of the last run
kept in the same row plus one is dropped as a pair and counted as a protocol
error. Rows are numbered from 0 after each frame marker, in 16 bits. A frame
marker also ends the row in progress. A frame holds at most 65,535 rows.

Frame numbers run from 0 to 3 and wrap. A detector's frame numbers count up
by one from marker to marker, and the two links stay within one frame of
each other: a link sends its marker of frame g only after the other link has
sent its marker of frame g - 1. A link also sends its frame markers at least
12 us apart, from the last word of one marker to that of the next. The
specification derives this time in its section Lag of channel B. After
reset, each link's first frame marker directly follows a row end, so that
the channel synchronizes on it (section Resets). With these rules the frame
counts below are exact, the link receivers drop no frame marker, and every
status record is sent.

Each channel also keeps a *frame count*, which orders its frames. A channel
synchronizes at the first frame marker after reset that directly follows a
row end (section Resets), when its labeler takes that marker. The channel that synchronizes first starts
its count at the marker's number. The channel that synchronizes second
starts at c + d. Here c is the other channel's count as its progress
(section Matching) gives it by then, n is the second channel's marker number, and
d is (n - c) mod 4 read as 0, 1, 2 or, for a remainder of 3, as -1. Both
counts thus share one origin. When both channels synchronize in the same
core cycle, channel A counts as the first. Under the integration rule above,
c lies between two frames behind and one ahead of the frame that the second
channel begins, so d is the distance between them, and the counts do not
depend on the clock phases. Every later marker advances the count by (n - f)
mod 4, where n is the marker's number and f the number of the frame that the
marker ends. The frame number is thus the count modulo 4. A marker that the
link receiver drops (section Link FIFOs and overflow) leaves a skip in the
numbers, which the count follows up to a step of 3, and a marker that
repeats the number of the frame in progress leaves the count unchanged. A
frame is *newer* than another of its own or the other channel when its count
is higher, and *older* when it is lower. Section Matching gives the distance
over which the chip tells them apart. ``rst_n`` is the only reset and
restarts both channels together, so both synchronize again and their counts
start anew as above.

Clusters
--------

A cluster is a set of runs joined by 8-connectivity: a run of row y from
column s to e touches a run of row y-1 from column s' to e' when
s' <= e+1 and e' >= s-1. Runs of one row never touch each other, because
of the gap rule. Each cluster carries these fields:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - value
   * - min column, max column
     - 8, 8
     - smallest start and largest end of its runs
   * - min row, max row
     - 16, 16
     - first and last row with a run
   * - pixels
     - 16
     - sum of (end - start + 1) over its runs, saturated at 65,535
   * - sum
     - 26
     - sum of the runs' sum fields, saturated at 2^26 - 1
   * - peak
     - 6
     - largest peak field
   * - frame
     - 2
     - number of the frame that holds it

Labels and closing
~~~~~~~~~~~~~~~~~~

Each channel keeps 256 labels, 0 to 255, and the following rules decide
which clusters exist, so they also decide which runs are discarded and the
order in which clusters close. They are exact: the reference model follows
them, and the records do not depend on the phases of the clocks.

1. A run that touches no run of the previous row takes the lowest free
   label. If none is free, the run is discarded, counted as *label pool
   empty*, and treated as absent for the rest of the stream.
2. A run that touches previous-row runs joins their clusters. When they
   belong to more than one cluster, the clusters merge, and the merged
   cluster keeps the lowest of their labels.
3. At a row end, the clusters that have runs in the row before it and none
   in the row that ends are closed, in increasing label order. A frame
   marker closes every open cluster as one group, in increasing label
   order.
4. Labels become free only at row ends and frame markers. After a row end
   the labels in use are those of the ended row's runs (including labels
   that lost a merge in that row) and those of the clusters that it closed.
   After a frame marker, only the labels of the clusters that it closed are
   in use. So a closed cluster's label is free again from the next row end.

A cluster that closes with fewer pixels than the *minimum pixels* register
is dropped without a record or a queue entry.

Matching
~~~~~~~~

Closed B clusters enter the *B queue* (256 entries) in closing order. The B
queue keeps the box, the frame number and the sum saturated to 14 bits. A B
cluster that finds the queue full is dropped and counted as *queue full*.
Closed A clusters wait in the *A pending queue* in closing order, each with
its frame count, and the status token of a frame marker of link A (section
Result port) takes its place among them. The queue holds 34 entries. A
closed A cluster that finds 32 or more of them held is dropped and counted
as *A pending full*, so the last two are kept for status tokens. A status
token that finds all 34 held is dropped as well, counted as A pending full,
and its status record is not sent. The labeler never waits for room. Under
the integration rule of section Link words at most two status tokens wait at
once, so none is lost.

Each channel's *progress* is the count f of the frame that its labeler is
in and the number r of rows that it has ended in that frame (0 before its
first row end). A row end or frame marker moves the progress only after
every cluster that it closes is in its queue or dropped, and at a frame
marker of link A after its status token as well. So on either channel a
row or a frame counts as ended only together with its closures.

The *window* holds the last WINDOW_DEPTH B clusters moved out of the B
queue, newest first. Loading follows a *reference* on channel A:

- the oldest pending A cluster, of frame count f and max row m; or
- with no A cluster pending, channel A's progress, of count f and r rows
  ended.

Until both channels have synchronized there is no reference, and nothing
loads or is compared, although status tokens leave the A pending queue in
their turn. While the oldest entry of the A pending queue is a status token
there is no reference either, and nothing loads. The B queue's head moves
into the window when it is of a frame older than f, or of frame f with max
row at most m + D (with an A cluster as reference) or with max row + 1 at
most r + D (with channel A's progress). D is the row tolerance register.

The B queue keeps only the frame number, so a head of number n is taken to
be of the latest frame of channel B with that number: with channel B in
frame count b, its count is b - ((b - n) mod 4).

The oldest pending A cluster, of frame count f and max row m, is compared
once channel B is in a newer frame than f, or is in frame f and has ended
its row m + 1 + D, and once the B queue's head can no longer move into the
window.

A window entry takes part in compares only while it is of the reference's
frame. An entry that moves in with an older frame than the reference never
takes part. Every entry stops taking part for good when the reference
moves to a frame of another count, or when a status token leaves the A
pending queue. So an A cluster is compared only with B clusters of its own
frame, however long they have stayed in the window.

Loading stops at the first B cluster that may not move, so the window then
holds the last WINDOW_DEPTH B clusters of the loaded prefix of B's closing
order. Clusters close in max-row order within a frame, except that a frame
marker which directly follows runs closes the clusters of the last two rows
in label order. Outside that case the window holds exactly the last
WINDOW_DEPTH B clusters (not dropped) whose frame is older than f, or equal
to f with max row at most m + D. There are two exceptions. When B's frame
marker closes B clusters in label order, a cluster of the last row that may
not move holds back clusters of the row before. When A's frame marker closes
A clusters in label order, an earlier pending A cluster of max row m + 1 has
already loaded B clusters of max row up to m + 1 + D, and they stay in the
window for the A cluster of max row m.

The compare looks at the newest *window size* entries. For each of them
that takes part, it takes the overlap of the two boxes,

    overlap = max(0, min(maxc) - max(minc) + 1) * max(0, min(maxr) - max(minr) + 1)

and the entry with the largest overlap is the match; on a tie the oldest of
those entries wins. With no entry of overlap above zero the A cluster is
unmatched. With area = (maxc - minc + 1) * (maxr - minr + 1) of the A
cluster:

.. list-table::
   :header-rows: 1

   * - tag
     - code
     - condition
   * - unmatched
     - 0
     - best overlap is 0
   * - pattern
     - 1
     - best overlap above 0 and overlap * 256 < threshold * area
   * - particle
     - 2
     - best overlap above 0 and overlap * 256 >= threshold * area

The record's ratio is min(255, floor(overlap * 256 / area)).

An entry that leaves the window while it takes part in compares and has a
max row not below the reference's (m, or r - 1 for channel A's progress) is
counted as *window evicted*. Such an entry may still have been needed, so
the count tells the host that the window was too shallow for the traffic.

The chip holds frame counts modulo 16 and compares two counts g and f by
(g - f) mod 16, which makes g newer for 1 to 7 and older for 8 to 15. The
rules above are therefore exact while the counts compared lie within 7 of
each other and no B cluster is still in the B queue when channel B is four
frames past it. The B queue's head waits only while there is no reference
(a channel not yet synchronized, or a status token oldest in the A pending
queue), while a compare runs, or while it is not older than the reference.
Once both links have sent the markers that end a B cluster's frame, the A
entries of that frame or older leave within about 1,250 core cycles (10.9
us), and the cluster then loads once it reaches the head. Channel B sends
its marker four frames on at least one marker time, 12 us, after both of
those markers. So under the integration rule of section Link words both
conditions hold, and the counts compared stay well within 7 of each other.
The specification, section Lag of channel B, gives these figures. Past the
rule the chip follows the same rules with the counts as it reads them. A B
cluster four frames behind channel B is taken for one of the latest frame
with its number. It waits at the head of the B queue while that count is
newer than the reference, and loads and takes part in compares once the
reference is of that count. Two counts 8 or more apart are ordered by (g - f)
mod 16.

Configuration registers
-----------------------

A configuration write is the head ``16'hFEaa`` on link A followed by the
data word. It travels in stream order and reaches its register at the next
row end or frame marker of link A. A write applies before the clusters that
its row end or frame marker closes. Addresses that are not listed are
ignored, and data bits above a register's width are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - width
     - reset value
     - use
   * - ``8'h00``
     - match threshold
     - 8
     - 128
     - particle when overlap * 256 is at least threshold times the A area
   * - ``8'h01``
     - window size
     - 6
     - WINDOW_DEPTH
     - newest window entries compared; values above WINDOW_DEPTH act as WINDOW_DEPTH, 0 compares none
   * - ``8'h02``
     - minimum pixels
     - 16
     - 1
     - A and B clusters with fewer pixels are dropped at closing
   * - ``8'h03``
     - row tolerance D
     - 3
     - 2
     - extra B rows that a match may span

A new value applies to what happens after it reaches the register: minimum
pixels to the clusters closed afterwards on either channel, D to later
window loads and compare decisions, threshold and window size to later
compares. The effect on channel B traffic and on A clusters already pending
depends on the clock phases, so the order there is free. A host that needs
an exact change writes between frames, with both links idle and every
record of the last frame received.

Result port
-----------

``result_clk`` is ``core_clk`` divided by 2. Every byte is launched on the
core edge at which ``result_clk`` falls and is held for one result_clk
period, so the host samples it on the rising edge of ``result_clk``. Into
10 pF, ``result_valid`` and ``result_data`` are valid at the pins at least
7.0 ns before that rising edge of result_clk at its pin, and they hold until
after it (0.0 ns). When no record is sent, ``result_valid`` and
``result_data`` are 0.

Each record is 16 bytes, sent back to back with ``result_valid`` high on
each, byte 0 first. Byte 0 tells the two kinds apart. Multi-byte fields are
sent most significant byte first.

Cluster record, one for each compared A cluster:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``{2'b01, tag[1:0], frame[1:0], 2'b00}``
   * - 1
     - ratio
   * - 2, 3
     - A min column, A max column
   * - 4 to 5, 6 to 7
     - A min row, A max row
   * - 8 to 9
     - A pixels
   * - 10 to 13
     - ``{A peak[5:0], A sum[25:0]}``
   * - 14 to 15
     - ``{2'b00, matched B sum[13:0]}``, 0 when unmatched

Status record, one at each frame marker of link A that the link receiver
keeps, except the first after reset and one whose status token finds the A
pending queue full (section Matching), after the cluster records of the
frame that the marker ends. Each count is the number of events since reset,
saturated at 255, and covers every event before the record is formed. The
record is formed after the frame's last cluster record has entered the
result FIFO or been dropped, so a count may include events of the next
frame. Counts of events on channel B, and the window evicted count, depend
on when the record is formed relative to channel B's traffic, so they are
exact only when channel B is idle at the frame marker.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``{2'b10, 4'b0000, frame[1:0]}``, the frame that ended
   * - 1, 2
     - link FIFO overflow, channel A and B
   * - 3, 4
     - protocol error, channel A and B
   * - 5, 6
     - label pool empty, channel A and B
   * - 7
     - queue full
   * - 8
     - A pending full
   * - 9
     - result dropped
   * - 10
     - window evicted
   * - 11 to 15
     - 0

The port carries 57.5 M bytes a second, so at most 3.59 M records a second.
A cluster record that finds the result FIFO full is dropped and
counted as *result dropped*, so neither labeler ever waits for the host. A
status record waits for room instead. The FIFO holds 4 records, and the
record being sent stays in it until its last byte has gone.

Link FIFOs and overflow
-----------------------

Each link receiver writes runs, configuration writes, row ends and frame
markers into a FIFO of 64 entries towards the core. When the FIFO is full,
an arriving run or configuration write is dropped and counted as *link FIFO
overflow*. Row ends are never dropped: while the FIFO is full they are
counted in the receiver and written as one entry with a count once there is
room. A frame marker that arrives while the FIFO is full is held too, and
row ends after it are counted apart. A second frame marker that arrives
while the first is still held is dropped and counted as an overflow, and so
is every further one until the held marker is written. A marker is held for
at most about 1.2 us, so under the integration rule of section Link words,
with markers at least 12 us apart, none is dropped.

Past that rule, the next marker that is kept advances the channel's frame
count by (n - f) mod 4. That is the true step when at most two markers in a
row are dropped, so that the numbers jump by up to three. With three to six
markers dropped in a row the count falls four frames behind, with seven to
ten eight frames, and it stays behind until reset. The two channels' frames
are then paired four apart. If channel B is behind, its clusters load as
older and take no part, and each A cluster waits until channel B's count
passes it. A clusters are then compared with B clusters of the frame four
later, or dropped as A pending full, and status tokens that find the queue
full are lost. If channel A is behind, its clusters are compared at once and
come out unmatched, and the B queue's head reads as newer than channel A's
frames for good, so the B queue fills and later B clusters are dropped as
queue full.

A run that overlaps many previous runs keeps the labeler busy for about one
cycle per overlapped run, and the FIFO absorbs what the link delivers in
that time.

Resets
------

``rst_n`` resets the whole chip. Its assertion is asynchronous in every
domain; its release is synchronized in each domain by two flops. It must be
held low for at least 100 ns in func and bist mode and for at least 200 ns
in shift and capture mode, long enough for four cycles of every clock. The
core domain leaves reset first. Each link domain leaves reset two of its
own clock cycles after it sees the core domain out of reset, so that no
link word is written towards a core that is still in reset. A link takes
its first word on the third rising edge of its clock after the core domain
leaves reset, or on the fourth where that release falls close to a link
edge.

While a link domain is in reset its receiver takes no word. After reset it
discards every word until it has seen the pair ``16'hFF00`` followed
directly by a frame marker (the next valid word; idle cycles may lie
between). That row end is not a row end of any frame. Run data cannot form that pair, so the channel
then starts at the true beginning of a frame, with the frame number that
the marker carries. The first frame marker after reset sends no status
record. Configuration registers return to their reset values; status counts
return to 0.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - bist_mode
     - what runs
   * - func
     - 0
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - any
     - 8 scan chains shift on core_clk at 25 MHz
   * - capture
     - 1
     - 0
     - any
     - capture at 25 MHz
   * - bist
     - 0
     - 0
     - 1
     - March C- on all nine SRAMs at 115 MHz

In both scan modes every flop is clocked by ``core_clk``: the link clocks are
replaced by core_clk in a clock mux, every clock gate is enabled by scan_en,
and resets come from ``rst_n`` directly. Chain i enters on
``link_a_data[i]`` for i from 0 to 3 and on ``link_b_data[i-4]`` for i from
4 to 7, and leaves on ``result_data[i]``. The tester holds ``link_a_clk``,
``link_b_clk``, ``link_a_valid`` and ``link_b_valid`` low in both scan
modes, and every link pin low in bist mode; the constraints of those modes
assume it. ``bist_mode`` changes only while ``rst_n`` is low, and so does
``scan_mode`` while ``bist_mode`` is high, so that the BIST controller
always starts from reset.

In the test modes the pins are timed against ``core_clk`` at its pin, all
into or from the same 10 pF and drivers as in func.

.. list-table::
   :header-rows: 1

   * - pins
     - modes
     - timing
   * - ``rst_n``, ``scan_mode``, ``scan_en``, ``bist_mode``
     - every mode
     - input 0.0 ns to 4.0 ns after the rising edge of core_clk
   * - ``link_a_data[3:0]``, ``link_b_data[3:0]`` (scan inputs)
     - shift, capture
     - input 0.0 ns to 4.0 ns after the rising edge of core_clk
   * - ``result_data[7:0]``, ``result_valid``
     - shift, capture, bist
     - valid 4.0 ns before the next rising edge of core_clk, held 0.0 ns
       after it; done and fail in bist are given two core cycles
   * - ``result_clk``
     - shift, capture
     - as the result pads

In shift and capture ``result_valid`` is 0, and ``result_clk`` shows the
result clock divider, itself a flop of a scan chain: its chain bit in
shift, the divider's next value in capture. In func and bist
``result_clk`` is the forwarded clock of the section Result port.

In bist mode, the memory BIST starts when reset ends. It writes and reads
every word of all nine SRAMs in the March C- order (up w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; up r0). ``result_data[0]`` rises when it has
finished and ``result_data[1]`` is 1 if any read differed; both then hold
until reset. The single-port memories and port A of the two-port memories
are tested in a first pass and port B in a second, so done is 1 from the
10,252nd rising edge of core_clk after ``rst_n`` rises (89 us at 115 MHz).
The links are held in reset and no record is sent; ``result_clk`` runs as
in normal operation.
