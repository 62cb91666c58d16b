huacho-ccf specification
========================

huacho-ccf is a two-channel cluster fuser for the scatter detectors of a
laser wafer inspector. Each detector sends thresholded runs over its own
link. One labeler per channel joins the runs of consecutive rows into
clusters with union-find, a matcher compares every closed channel-A cluster
in one pass with a flop window of recent channel-B clusters, and a
classifier tags the A cluster as particle, pattern or unmatched. The result
port sends one 16-byte record per A cluster to the host. The chip is a flat
IHP SG13G2 design of about 70,000 logic cells at a window depth of 8, with
nine SRAMs in a 70-pad ring and its core at 115 MHz (8.696 ns). The
requirements estimated about 31,000 cells, and the section Cell count
explains the difference.

What is seen at the pins (ports, link words, registers, records, the
rules that decide every record and its order, resets and test modes) is
fixed in the huacho-ccf interface. This document explains how the design
meets those rules and derives its sizes and margins. Where the two differ,
the interface holds.

Data format
-----------

A link word is 16 bits. Words form units: a run is a head
``{start, end}`` followed by ``{peak, sum}``, a configuration write is a
head ``16'hFEaa`` followed by its data, and row ends and frame markers are
single words. The coding is in the huacho-ccf interface, section Link
words, and the fields of a cluster are in its section Clusters. A row has
256 columns, and because runs of one row need an empty column between
them, a row holds at most 128 runs. Frames are numbered 0 to 3 in the frame
marker and rows are counted from 0 in each frame.

Inside the chip the data moves in these formats.

.. list-table::
   :header-rows: 1

   * - item
     - width
     - content
   * - link FIFO entry
     - 34
     - type in bits 33:32 (run, row end, frame, configuration), then
       ``{start, end, peak, sum}`` for a run, the number of consecutive
       row ends for a row end, the new frame number for a frame, and
       ``{address, data}`` for a configuration write
   * - previous-row entry
     - 32
     - ``{label, start, end}`` of one run, stored at its end column
   * - parent entry
     - 16
     - parent label and path data of one label
   * - box record
     - 64
     - ``{min column, max column, min row, max row, pixels}`` of one label
   * - intensity record
     - 32
     - ``{sum[25:0], peak[5:0]}`` of one label
   * - A pending entry
     - 101
     - status flag, frame count, box, pixels, sum and peak of a closed A
       cluster
   * - B queue entry
     - 64
     - box, frame and the sum saturated to 14 bits of a closed B cluster
   * - result record
     - 128
     - 16 bytes as in the huacho-ccf interface, section Result port

Units and pipeline
------------------

Every module sits in its own file. SRAMs, clock gates, clock muxes and
synchronizers are instantiated only through their wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - what it does
   * - ``huacho_ccf``
     - all
     - chip top with 51 signal pads, 12 core supply pads and 7 ring supply
       pads around the core instance ``u_core``
   * - ``ccf_core``
     - all
     - wiring of the units and one clock gate per unit
   * - ``ccf_link_rx`` (two)
     - link_a_clk, link_b_clk
     - capture flops at the pads, word pairing, decode, column-order
       check, row-end merging at a full FIFO, FIFO write, error counts
   * - ``ccf_async_fifo``
     - link and core
     - 64 x 34 dual-clock FIFO with Gray pointers
   * - ``ccf_sync``
     - any
     - two-flop synchronizer, each bit on its own
   * - ``ccf_reset_sync``
     - any
     - asynchronous assertion, release through two flops, raw rst_n in
       scan mode
   * - ``ccf_clock_gate``
     - core_clk
     - wrapper of ``sg13g2_slgcp_1``
   * - ``ccf_clock_mux``
     - any
     - wrapper of ``sg13g2_mux2_2``
   * - ``ccf_sram_*``
     - core_clk
     - one wrapper per macro kind with the read data registered at the
       macro pins and the BIST port passed through
   * - ``ccf_labeler`` (two)
     - core_clk
     - run scan against the previous row, find, merge, record update,
       closing, label pool, and its four SRAMs
   * - ``ccf_fifo``
     - core_clk
     - flop FIFO, used as the A pending queue (34 entries, 32 of them
       for clusters) and as the 4-record result FIFO
   * - ``ccf_cluster_queue``
     - core_clk
     - the 256-entry B queue in a 256x64 SRAM
   * - ``ccf_matcher``, ``ccf_window_entry``
     - core_clk
     - loader, window of WINDOW_DEPTH entries with one comparator each,
       maximum tree, compare sequencing, eviction count
   * - ``ccf_classifier``
     - core_clk
     - tag, ratio divider and record formatting
   * - ``ccf_result_tx``
     - core_clk
     - record FIFO, byte serializer and the divide-by-2 result_clk
   * - ``ccf_config``
     - core_clk
     - the four configuration registers
   * - ``ccf_status``
     - core_clk
     - sticky 8-bit counts, with the link counts taken over as
       synchronized Gray values
   * - ``ccf_mbist``
     - core_clk
     - March C- on the BIST ports of all nine SRAMs
   * - ``ccf_test_ctrl``
     - core_clk
     - mode decode, link clock muxes, reset synchronizers with their scan
       bypass, result pad mux and the scan-out placeholders

A run takes this path. The link receiver captures the word on the rising
edge of its forwarded clock, pairs it with the next word, checks the
column order and writes one entry into the link FIFO. The labeler pops the
entry in the core domain. A find-first-set from start - 1 in the map of the
previous row's occupied end columns gives the first previous-row run that
can touch it in one cycle, so a run that touches nothing costs no read.
The touched previous-row entries are read from the two-port memory, their
labels are resolved to roots in the parent table, and the run takes the
lowest root, or the lowest free label if it touches nothing. Every other
root it touches loses a merge and points at the survivor. The box and
intensity records of the root are read, updated with the run and written
back, and back-to-back runs of one root are bypassed. The run itself is
written into the current row's bank at its end column.

The labeler must meet two latencies. A find step takes at most two cycles,
the parent read and then the compare and reissue. A run whose parent is a
root and which merges nothing has its label within 7 cycles of leaving the
FIFO. Sustained, the labeler takes one run every two cycles when each run
touches at most one previous-row root and nothing merges.

Labels are tracked in 256-bit flop maps: the labels referenced by the
previous row, those referenced by the current row, the roots, and the
labels of the clusters closed at the last row end. A label is free when it
is in none of the reference maps and not held for a closed cluster. At a
row end the roots referenced by the previous row and not by the current
row are the clusters that close. The labeler reads their records once, in
increasing label order, drops those with fewer pixels than the minimum
pixels register and sends the rest on, A clusters into the A pending queue
and B clusters into the B queue. The maps then move on by one row, so a
closed cluster's label is free from the next row end. A frame marker closes
every open cluster the same way and clears the reference maps.

On the matching side, the loader moves the B queue's head into the window
under the rule of the huacho-ccf interface, section Matching, which
depends only on the oldest pending A cluster or on channel A's progress.
When channel B's progress shows that the oldest pending A cluster can
meet no further B cluster, the matcher presents its box to every window
entry at once. Each entry computes the overlap of the two boxes, and the
maximum tree picks the largest, the oldest entry winning a tie. The
classifier computes the ratio and the tag and formats the record, and the
result port sends it byte by byte. A status token that the labeler puts
into the A pending queue after each frame marker of link A (except the
first after reset) becomes the status record, so it reaches the port after
the frame's cluster records.

Configuration writes travel through link A's FIFO in stream order. The
labeler passes each one on at the next row end or frame marker of link A,
and the configuration unit applies it then, as the huacho-ccf interface
describes in its section Configuration registers.

Memories
--------

The nine SRAMs are kit macros with a BIST port. Each wrapper ties
``A_DLY`` (and ``B_DLY``) to 1 and the bit mask to all ones.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - port schedule
   * - previous-row runs, A and B
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - two banks of 256 entries, bank = row parity, address = end column
     - port A reads the previous bank for each touched entry, port B
       writes the current bank once per run and reads in the cycles that
       it does not write
   * - parent table, A and B
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - parent label and path data
     - one access a cycle, reads for find steps, writes for new labels,
       merges and path compression
   * - box and pixels, A and B
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - box record
     - read and write per run (write only for a new label), reads of both
       roots at a merge, one read per closed cluster
   * - intensity, A and B
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - intensity record
     - the same schedule as the box memory
   * - B queue
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - closed B clusters in closing order
     - a write per queued B cluster and a read per window load,
       interleaved on the one port

No SRAM is cleared by reset, and none needs to be. The occupied-column
maps decide which previous-row entries exist, a new label's records are
written before they are ever read, and the queue pointers decide which
queue entries are valid.

A request is driven in one cycle, the macro is clocked at the end of it,
and its output is captured in flops at the macro's pins at the next edge.
The data is used from there, two cycles after the request, with no logic
between the macro and the capture flops. We need this because the
slow-corner clock-to-output leaves too little of the period for any logic.

.. list-table:: Read path at the slow corner (1.08 V, 125 C)
   :header-rows: 1

   * - macro
     - clock to output (rise)
     - with 5% OCV
     - period less 3% uncertainty
     - left for wire, setup and skew
   * - 2P 512x32
     - 6.62 ns
     - 6.95 ns
     - 8.435 ns
     - 1.48 ns
   * - 1P 256x64
     - 5.22 ns
     - 5.48 ns
     - 8.435 ns
     - 2.95 ns
   * - 1P 256x32
     - 5.19 ns
     - 5.45 ns
     - 8.435 ns
     - 2.98 ns
   * - 1P 256x16
     - 5.06 ns
     - 5.31 ns
     - 8.435 ns
     - 3.12 ns

The clock-to-output figures are the kit datasheets' worst-case values for
a rising output. The falling outputs are about 0.1 ns faster (5.10 ns for
the 256x64 macro and 6.50 ns for the two-port one).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``core_clk``
     - pad, south
     - 8.696 ns in func and bist, 40 ns in shift and capture
   * - ``link_a_clk``
     - pad, west
     - 10 ns in func, replaced by core_clk in scan
   * - ``link_b_clk``
     - pad, east
     - 10 ns in func, replaced by core_clk in scan
   * - ``result_clk``
     - flop ``result_clk_q`` toggling on every rising core_clk edge,
       through a kit buffer to its pad
     - 17.391 ns in func and bist, a test output in shift and capture

The constraints give core_clk 8.6955 ns in func and bist, half a
picosecond under the 8.696 ns, so that the divided clock stays within the
17.391 ns of result_clk.

``result_clk`` is a forwarded clock in func and bist. The divider runs on
the free core clock in both modes, and the result outputs are timed
against the copy of result_clk at its pad. In shift and capture the divider
flop is a scan flop like every other, so the pad shows its chain bit in
shift and the divider's next value in capture. The pad is then a test
output and is timed like the other result pads, with an output delay of
0.0 ns to 4.0 ns against core_clk into 10 pF.

The three pad clocks are asynchronous to each other. The only crossings are
the link FIFOs (Gray pointers through two-flop synchronizers), the link
error counts (Gray values into the status unit) and the reset release. Each
unit of the core domain has its own clock gate, placed near the clock root,
and the gate is enabled while the unit is busy or has input pending, so an
idle unit stops its whole branch. Each link receiver has two gates of its
own on the link clock. One feeds the FIFO storage and opens only in cycles
that write, the other feeds the decode, staging and count registers and
opens while a captured word is valid or anything is held back. The capture
flops, the write pointer and the synchronizers stay on the free link
clock, because a synchronizer that stopped during an idle stretch would
report the FIFO fuller than it is. The first measurement on the routed chip
took idle standard-cell power from 19.03 to 2.74 mW with these gates
(run record "Idle power: clock gates in the link receivers").

Clock gates by load condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Below the unit gates, release 1.1 gates the register groups that take
most of the clock edges but load on few of them. Each gate is a
``ccf_clock_gate`` whose enable is the load condition of the registers
behind it, computed in the same cycle as their next value. The map,
window and tree registers keep that next value, with its own load terms,
as their D input, so an enable that is open on more cycles than the
registers change costs power but never function. The FIFO entries are the
exception. Each entry takes the link word on every edge of its own gated
clock, because a load term in its data path would add a multiplexer to
each of the 4,352 storage flops (10,745 cells in a trial synthesis). Their
gates must therefore open exactly on the entry's writes, which holds in
func, capture and bist. In shift the test enable opens them on every link
cycle, and the entries then take the scan data instead of the link word.

.. list-table::
   :header-rows: 1

   * - gate
     - clock above it
     - enable
     - flops behind it
   * - ``u_link_rx_*.u_fifo.g_entry[i].u_entry_gate``, 64 a link
     - the FIFO storage gate (link clock)
     - ``write_accept`` and write pointer equal to ``i``
     - one 34-bit entry
   * - ``u_labeler_*.u_cur_map_gate``
     - the labeler's unit gate
     - a run popped into the entry queue, or the scan passing a row end or
       frame marker
     - ``cur_map``, 256
   * - ``u_labeler_*.u_root_map_gate``
     - the labeler's unit gate
     - a commit that takes a new label, a merge's loser, or any marker at
       the head (closures run only then)
     - ``root_map``, 256
   * - ``u_labeler_*.u_cur_used_gate``
     - the labeler's unit gate
     - a commit, an allocating find, a merge's loser, or any marker at the
       head (closures and the row swap run only then)
     - ``cur_used``, 256
   * - ``u_matcher.u_window_gate``
     - the matcher's unit gate
     - a load from the B queue, an issue, a retirement of the entries, or
       any valid stage of the compare pipeline
     - the 8 window entries with their overlap stages (920) and the
       registered levels of the maximum tree (84)

The marker terms are wider than the exact closure and swap conditions,
which come from a 256-bit search and would leave the gate's enable too
little of the period. Markers come once a row, so the extra edges are
few. The allocating find is taken without the free-label result for the
same reason.

Every new gate takes the unit gates' test enable (scan_en and scan_mode
both high), so in shift every gate is open and the chains shift through
the gated flops. In capture scan_en is low and each gate follows its
functional enable, which the scan flops drive, so capture clocks exactly
the flops whose load condition the shifted state sets. In bist the link
domains are held in reset, so no FIFO entry is written and the entry gates
stay closed, and the labelers' and matcher's enables stay low while the
BIST controller runs the SRAMs. Reset does not need the gates. The map
registers, window valid bits and overlap stages clear asynchronously, and
the FIFO entries and tree levels hold no state that is read before it is
written. The latch in each gate takes its enable while its clock is low,
so a glitch on the enable in the high phase never reaches the flops, and
the gate's own setup check at the slow corner covers the enable path.

Nested gates are safe because every register behind a new gate changes
only in cycles when the gate above it is already open. The unit gates of
the labelers and matcher open whenever input is pending or the unit is
busy, and the entry gates sit below the storage gate, which opens on
exactly the writes.

The gates add 135 cells and their tree leaves. The prediction before the
layout run, from the instance report figures of the run record "Virus
power, third attempt" (clock power on edges that load nothing, scaled by
the ratio of the project's power check to the instance report, 40.87
against 50.3 mW), was a sustained run of 20.5 to 22.4 mW, since those
gates remove 22.7 to 25 mW of that waste in the report's units. The same
gates measured 29.73 mW on the trial layout of that record, so the
estimate from waste alone was known to be about twice too optimistic.
The idle run should stay at about 2.6 mW, because its links write nothing
and the unit gates above the new gates are already closed. The virus run
loses about as much as the sustained run, so the ratio was expected near
the trial's 1.18. The measured figures are in the section Measured power.

There is one reset pin, ``rst_n``. Its assertion is asynchronous in every
domain at once. Its release is synchronized in each domain by two flops,
the core domain first, and each link domain two of its own cycles after it
sees the core domain out of reset.

.. list-table::
   :header-rows: 1

   * - domain
     - leaves reset
     - state after reset
   * - core
     - two core_clk cycles after rst_n rises
     - every label free and no previous row, row count 0, channel waiting
       for its first frame marker, A pending queue, B queue, window and
       result FIFO empty, result_valid and result_data at 0, result_clk
       low, configuration registers at their reset values, status counts
       at 0, and the BIST controller ready to start in bist mode
   * - link A, link B
     - two link clock cycles after the core domain's release reaches it
     - capture and pairing flops cleared, the next word taken as a head,
       discarding words until a row end directly followed by a frame
       marker, FIFO write pointer at 0, no held row ends or frame marker,
       link error counts at 0

While a link domain is in reset its receiver takes no word, and because
the core domain leaves reset first, no word is ever written towards a core
that is still in reset. In the short time when the core is out of reset and
a link is not, the core sees an empty FIFO. The result port sends nothing
while the core is in reset.

The assertion clears every flop without a clock, so the reset length is set
by the parts that have no reset of their own. The latch in each clock gate
takes its enable only while its clock is low, and an SRAM finishes the
access that it was clocked with and then sees its memory enable low. Both
settle within one cycle of their clock. We ask for four cycles of every
clock that runs in the mode, which covers this and the pad and reset tree
delays with margin.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - mode
     - slowest clock
     - four cycles
     - minimum rst_n low time
   * - func
     - result_clk, 17.391 ns
     - 69.6 ns
     - 100 ns
   * - bist
     - result_clk, 17.391 ns
     - 69.6 ns
     - 100 ns
   * - shift, capture
     - core_clk, 40 ns
     - 160 ns
     - 200 ns

The four modes are selected by the test pins as in the huacho-ccf
interface, section Test modes.

.. list-table::
   :header-rows: 1

   * - mode
     - what runs
     - clocks and resets
   * - func
     - normal operation
     - every clock from its own pad, resets synchronized
   * - shift
     - 8 scan chains shift at 25 MHz, entering on link_a_data[3:0] and
       link_b_data[3:0], leaving on result_data[7:0]
     - link clocks replaced by core_clk in a clock mux, every clock gate
       enabled by scan_en, resets from rst_n directly
   * - capture
     - one capture cycle at 25 MHz
     - as in shift
   * - bist
     - March C- on all nine SRAMs at 115 MHz, done on result_data[0] and
       fail on result_data[1]
     - core_clk and the divided result_clk, the link domains held in
       reset

Scan flops are swapped in after the floorplan and stitched by location after
global placement, so that the placed design already holds its chains and
their loads. Once the clock
tree is built, the chains are stitched again in the order of the tree's
leaves, so that most hops run between flops under one clock leaf and need
no hold cell in shift. Each chain ends on a core_clk flop that is not the first
stage of a synchronizer, and from there at a placeholder buffer in
``ccf_test_ctrl`` that drives its result pad through a mux cell in scan
mode.

Floorplan
---------

The die is square. Link A is on the west edge, link B on the east, the
result port on the north, and clock, reset and test pins on the south. A
link's clock pad sits in the middle of its data pads. The six VDD and six
VSS core pads are spread over all sides, two pairs on north and south and
one pair on west and east, and the seven ring supply pads fill the ring.
West and east each hold 21 pads (18 signals, one core supply pair and one
ring supply pad).

The macro area comes from the kit's LEFs.

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - size
     - count
     - area
   * - 2P 512x32
     - 685.49 x 219.77 um
     - 2
     - 301,300 um2
   * - 1P 256x64
     - 784.48 x 118.78 um
     - 3
     - 279,542 um2
   * - 1P 256x32
     - 416.64 x 118.78 um
     - 2
     - 98,977 um2
   * - 1P 256x16
     - 236.80 x 118.78 um
     - 2
     - 56,254 um2
   * - total
     -
     - 9
     - 736,073 um2 (0.736 mm2)

The plan counts about 9,000 flops as scan flops of 64 um2 and adds the
window's comparators and the labelers' maps, so the cells may reach
0.9 mm2 after the clock tree and repair. At 52% utilization the core then
needs (0.736 + 0.9) / 0.52 = 3.15 mm2, a square of 1.77 mm. The north edge
gives a second bound. It holds the two 256x64 macros (1,569 um together),
two 40 um halos and a slot of at least 100 um for the result path, so the
core is at least 1,749 um wide. Both bounds put the core at about 1.75 mm.

Along the west and east edges the pad ring needs 21 pads of 80 um, two
corners of 180 um, and on each end a 70 um bond pad and a 70 um seal-ring
offset, which is 2,320 um. Across the die, each side takes 70 um of bond
pad, 70 um of seal-ring offset and 180 um of pad, 640 um in all, so the die
is the core plus 640 um plus twice the core ring's width. With a 1.75 mm
core the die is therefore at least 2.40 mm, and the core, not the pads,
sets its size. Synthesis fixes both numbers at RTL freeze, and the outline
is not changed after that. Note that our own cell estimate in the section
on power is well above the plan's (about 15,000 flops, mostly in the flop
queues that the interface adds), which would make the core about 2.0 mm and
the die about 2.7 mm.

The wide macros rule out columns along the west and east edges, and two
256x64 macros side by side leave no usable channel in the middle of a row.
So only the south and north edges hold two wide macros, each pair with a
slot between them, and the macros sit flush with the core edge with halos
of at least 40 um.

- South edge: both previous-row memories (MX), A at the south-west corner
  and B at the south-east. The slot between them, about 380 um on a
  1.75 mm core, takes the south pads' signals, the clock root and the unit
  clock gates.
- Above them, each labeler's scan and find band, between its previous-row
  memory and its parent table (R0).
- North edge: both box memories (R0), A at the north-west and B at the
  north-east, with the result path in the slot between them by the result
  pads.
- Below them, each labeler's record band, between its box memory and its
  intensity memory (MX). The B queue faces channel B's record band from
  below, on the matcher's side.
- The matcher and window fill the middle of the core, with the classifier
  on its north side.

Pins face the logic that they serve. Each labeler's find band and record
band are joined by registered buses. The link receivers sit at the west and
east edges on a shallow local tree of their forwarded clock. Wires that
cross a macro use TopMetal1, since Metal5 runs east to west under the
straps. The floorplan script derives every position from the macro sizes
and the core size.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply
pins, and TopMetal1 and TopMetal2 straps over the whole core. The straps
join a core ring on both top metals that is fed by the twelve core pads.
The SRAMs block Metal1 to Metal4, so no strap below Metal5 crosses them.

The limit is a static IR drop of 2% per rail (24 mV) at 1.25 times the
power-virus power. Sign-off runs at the virus run's own power, so it holds
that run to 2% / 1.25 = 1.6% (19.2 mV). The expected hot spots are the
matcher, where one A box fans out to every comparator, and the gated
buffers near the clock root in the south slot. Both get denser straps, and
an IR map is kept before and after each change to the grid or its feed. The drop is judged
at the requirements' virus load, with every SRAM charged for an access on
each cycle as the section Power describes under SRAMs and the IR load.

Sizes and margins
-----------------

Labeler rate and the link FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link delivers at most 100 M words a second, which is 50 M runs a second.
The labeler takes one run every two core cycles, 57.5 M runs a second, so
15% of its cycles pay for merges, closures and row ends. A run that
touches k previous-row runs keeps the labeler busy for about k cycles, and
a row end that closes k clusters for about k cycles as well. A row end that
closes nothing costs a few cycles, and we take three in what follows.

The link FIFO absorbs what the link delivers while the labeler is busy
with one such event. The longest one that a legal stream can cause is a
bar over columns 0 to 255 under a comb of 128 one-pixel teeth, or a row end
after 128 isolated runs. Either costs about 128 cycles (1.11 us), or about
135 cycles (1.17 us) with the 7-cycle label latency added. At the start of
the stall the FIFO is close to empty, because the 128-run row before it
costs 256 cycles against the 296 cycles that its 257 words take to arrive.
In 135 cycles the link delivers 117 words.

.. list-table:: Entries that arrive during a 135-cycle stall
   :header-rows: 1

   * - traffic after the stall
     - words
     - entries
     - in 64 entries
   * - rows of 128 runs
     - 117
     - 59 (58 runs and the bar's row end)
     - yes
   * - rows of 7 runs
     - 117
     - 62
     - yes
   * - rows of 5 runs
     - 117
     - 64
     - yes
   * - rows of 4 runs
     - 117
     - 65
     - one run lost
   * - empty rows
     - 117
     - 117 row ends
     - yes, merged
   * - any runs at one word per core cycle, above the rated link rate
     - 135
     - 68
     - four runs lost

Short rows bring more entries per word, because each row end is an entry
of its own. They are also more work. A row of n runs arrives in
(2n + 1) x 1.15 core cycles and needs 2n + 3 cycles, so the labeler keeps
up only with rows of at least 7 runs at the full link rate. Rows of 1 run
at the full rate (3 words in 30 ns) overrun it whatever the FIFO depth.
The 64 entries therefore hold the worst stall followed by any traffic that
the labeler can sustain. After the stall the backlog drains at the 7.5 M
runs a second between the two rates, so 58 runs take about 7.7 us (three
rows of 128 runs), and a second worst stall within that time loses runs.
At one word per core cycle, which lies above the rated link rate, the
labeler would have no spare rate at all and every stall would lose runs.

Row ends are never lost. While the FIFO is full, the receiver counts them
and writes them as one entry with the count once there is room, so a long
stall over empty rows leaves the row count right. A frame marker that meets
a full FIFO is held as well, and a second one that arrives while the first
is held is dropped and counted as an overflow. The hold ends when the
labeler next takes an entry, at most one 135-cycle stall (about 1.2 us)
later, so markers sent 12 us apart, as the interface requires, are never
dropped. Past that rule the frame count follows a jump of up to three
numbers, two markers dropped in a row, as the interface's section Link FIFOs
and overflow states together with what happens beyond. Runs and
configuration writes that arrive while the FIFO is full or while held
entries wait are dropped and counted as link FIFO overflow.

Live labels
~~~~~~~~~~~

The rules of the huacho-ccf interface, section Labels and closing, keep
every channel within its 256 labels on every legal stream. We prove that
here and show that the bound is reached.

Let row y be the row being received, n(y) its number of runs, N(y) the
number of its runs that touch no run of row y - 1 (each takes a new label),
and K(y) the number of clusters with runs in row y after its merges.

During row y the labels in use are those held after row end y - 1 plus the
new labels of row y. A run that continues a cluster takes its root, and
the roots of the clusters of row y - 1 are already held, so continuing runs
and merges add nothing. After row end y - 1 the held labels are the labels
of row y - 1's runs, including those that lost a merge in that row, and the
labels of the clusters that row end y - 1 closed. A run of row y - 1 either
took a new label or continued a cluster of row y - 2, and a merge in row
y - 1 joins clusters of row y - 2. So row y - 1's labels are its N(y - 1)
new labels plus one root for every cluster of row y - 2 that row y - 1
touches, and the closed clusters add one root for every cluster of row
y - 2 that it does not touch. Together, K(y - 2) + N(y - 1) labels are held
after row end y - 1, and during row y the count never exceeds

    K(y - 2) + N(y - 1) + N(y).

Take one run of every cluster of row y - 2 together with the N(y - 1) new
runs of row y - 1. Runs of one row leave an empty column between them (the
gap rule), and a new run of row y - 1 touches no run of row y - 2, so it
also leaves an empty column to each of them. These are intervals of the
256 columns with an empty column between any two, and at most 128 such
intervals fit, so K(y - 2) + N(y - 1) <= 128. In the same way the N(y) new
runs of row y and all n(y - 1) runs of row y - 1 give N(y) + n(y - 1) <=
128. Hence

    K(y - 2) + N(y - 1) + N(y) <= 128 + 128 - n(y - 1) <= 256.

Equality needs an empty row y - 1 between two rows that each hold 128
separate clusters, which only 128 one-pixel runs (or 127 of them and one
two-pixel run) can do. For example, rows of one-pixel runs at the even
columns alternating with empty rows reach 256 labels at the end of every
dot row: 128 held for the clusters that the empty row closed and 128 new.
A frame marker leaves only the clusters that it closes in use. Those are
the clusters of the last row and those of the row before that the last row
did not touch, at most 128 by the same argument, so the first row of the
next frame also stays within 256.

The pool of 256 labels is thus exactly large enough. Every run that
reaches a labeler has passed the column-order check, and a row with some
runs removed (by FIFO overflow or a protocol error) is still legal, so the
label pool empty count stays 0 on every stream. The rule that discards a
run finding no free label is kept so that the labeler never waits for a
label, and a count above 0 points to a design fault.

Lag of channel B
~~~~~~~~~~~~~~~~

Closed A clusters wait in the A pending queue until channel B has caught up.
They may take 32 of its 34 entries, and the other two are kept for status
tokens. An A cluster with max row m closes at A's row end m + 1 and is
compared once B has ended its row m + 1 + D (or has moved to a newer frame).
Suppose A has ended rows up to a and B up to b, and call the lag L = a - b.
The pending clusters then have max rows from b - D to a - 1, which is
L + D rows of closures. With c A clusters closing per row, the queue holds
c (L + D) entries, so channel A tolerates a lag of

    L <= 32 / c - D rows.

.. list-table:: B lag that channel A tolerates, D = 2
   :header-rows: 1

   * - A closures per row
     - pending rows allowed
     - lag of B, rows
   * - 1
     - 32
     - 30
   * - 2
     - 16
     - 14
   * - 4
     - 8
     - 6
   * - 8
     - 4
     - 2
   * - 9 (result port ceiling at 128 runs a row)
     - 3
     - 1
   * - 16
     - 2
     - 0

A row of 128 runs takes 2.57 us at the rated link rate, so at nine closures
a row, B may run about 2.6 us behind A. The status token of a frame takes an
entry of its own, and below we show that at most two wait. Past the limit, a
closing A cluster that finds the queue full is dropped without a record and
counted as A pending full. Channel B is not affected, and A's later clusters
are compared normally once B has caught up. Note that A's clusters need B's
progress, so with link B silent, 32 A clusters wait and every later one is
dropped and counted.

The lag bound assumes that the matcher keeps up. It compares one A cluster
every 15 core cycles at most (7.7 M a second at a window depth of 8): one
cycle to issue, four in the matcher's compare pipeline and ten in the
classifier. A run of the matcher and classifier alone took 480 cycles from
the first to the 33rd compare. The labeler closes one a cycle. A row end or
frame marker that closes k A clusters therefore keeps only about 32 + k / 15
of them, even with channel B ahead, and drops the rest as A pending full.

Channel B may also lead. Without pending A clusters, the queue holds B's
clusters whose max row is at least A's ended row count plus D, so a lead of
L rows at c B closures a row fills c (L - D) of the 256 entries. Channel B
may lead by 256 / c + D rows (30 rows at nine closures a row) before a B
cluster is dropped and counted as queue full.

The frame counts need a bound in time as well. The interface's section
Matching is exact while no B cluster is still in the B queue when channel B
is four frames past it, and the section Result port sends every status
record while no more than two status tokens wait. The integration rule
gives both with a minimum time T between two frame markers of a link, and
we size T from three times of the design.

.. list-table:: Times behind the minimum marker spacing
   :header-rows: 1

   * - time
     - what it covers
     - core cycles
   * - labeler lag
     - a marker's last word at the pins until its progress reaches the
       matcher. Ahead of it wait at most 63 FIFO entries, with at most one
       135-cycle stall among them (the bar and the row end after 128
       isolated runs both need 128 runs before them) and about two cycles
       for each of the others, and the marker closes at most 128 clusters
     - about 450 (3.9 us)
   * - drain
     - channel B's progress passing a frame until every A entry of that
       frame or older has left the A pending queue: at most 32 compares of
       15 cycles, two status records that wait up to one record time (32
       cycles) for room in the result FIFO, and up to 256 B clusters
       loading at one a cycle
     - 800 (7.0 us)
   * - marker hold
     - a marker held in a full link receiver, until the labeler takes its
       next entry
     - about 135 (1.2 us)

Status tokens. Channel A's marker of frame f + 1 queues the token of frame
f, and its marker of frame f + 3 the third token after it. By the order of
the links, B sent its marker of frame f + 1 before A's marker of frame
f + 2, so at least T before A's marker of frame f + 3. One labeler lag after
B's marker, channel B has passed frame f, and one drain later the token of
frame f has left. With T above 450 + 800 = 1,250 core cycles (10.9 us) it
has left before the third token comes, so at most two tokens wait, and
with at most 32 clusters they fit in the 34 entries.

Queued B clusters. A B cluster of count k is queued before B's marker of
frame k + 1. One labeler lag after the later of the two links' markers of
frame k + 1, both channels have passed frame k, and one drain later every
A entry of count k or older has left. The reference is then newer than k,
and the cluster loads once it reaches the head. B sends its marker of frame
k + 1 before A's marker of frame k + 2, and A sends that at least T before
its marker of frame k + 3, which comes before B's marker of frame k + 4. So
both markers of frame k + 1 come at least T before channel B reaches count
k + 4, and T above 1,250 core cycles keeps every queued B cluster within
three frames of channel B. In the same way a
pending A cluster is compared before channel B is four frames past it, and
it is at most two frames ahead of channel B.

Dropped markers. A marker is held for at most 1.2 us, far less than T, so
no second marker arrives while one is held.

Synchronization. Each link's first marker after reset follows a row end,
so each channel synchronizes at its first marker, and by the order of the
links the second channel does so at most one marker after the first. Until
then nothing is compared, so at most one status token and one frame of the
first channel's clusters wait for it. The labeler lag is below T, so each
labeler has at most one marker that it has not yet taken. When the second channel takes its
first marker, of frame g, the other link has sent its markers up to frame
g - 1 at least and g + 1 at most, so the other channel's count lies between
g - 2 and g + 1. Reading (n - c) mod 4 from -1 to 2 therefore gives the true
distance. Two channels that synchronize in the same core cycle are at most
one frame apart by the same argument taken from both sides, and there the
order in which they start does not change the counts.

The interface sets T at 12 us (1,380 core cycles), about 10% over the 1,250
core cycles above. The bound is sufficient, not necessary. Shorter frames
keep the same records while the labeler lag and the drain for the load that
they actually carry stay below the spacing, as in the chip testbench's
cases, which the reference model checks at several clock phases. Past that,
the records follow the counts as the chip reads them, as the interface
describes.


Window depth
~~~~~~~~~~~~

The window keeps the newest WINDOW_DEPTH B clusters whose max row is at
most m + D. For a one-row A cluster at row m, the partner is a B cluster
with max row between m and m + D, and at c B closures a row that is up to
c (D + 1) entries, of which the partner may be the oldest. The window
therefore holds every partner while c (D + 1) <= WINDOW_DEPTH, and a taller
A cluster of h rows needs c (h + D).

.. list-table:: B closures per row that the window holds for one-row clusters
   :header-rows: 1

   * - WINDOW_DEPTH
     - D = 0
     - D = 1
     - D = 2
   * - 8
     - 8
     - 4
     - 2
   * - 16
     - 16
     - 8
     - 5
   * - 32
     - 32
     - 16
     - 10

At WINDOW_DEPTH 8 and the default D = 2, the window holds every partner
of a one-row A cluster only up to two B closures a row. At the result
port's ceiling with rows of 128 runs, about nine clusters close a row,
which needs 27 entries at D = 2, so partners are evicted before the
compare. The A cluster is then compared with the entries that are left
and may come out unmatched, and its record carries no mark of the loss.

An entry is counted as window evicted when it leaves the window while it
still takes part in compares, being of the oldest pending A cluster's
frame, and its max row is at or above that cluster's max row. With no A
cluster pending, channel A's frame and its last ended row take their place.
Such an entry could still have been the partner. An entry that ended
before the A cluster's last row is not counted, although a taller A cluster
could have matched it.

The host reads the count in byte 10 of the status record that follows
each frame marker of link A. It runs from reset, saturates at 255, and is
exact only when channel B is idle at A's frame marker. A count that rose
since the last status record means that the frame's records may hold
such losses. Footprints that match row for row can be compared with
D = 0, which holds eight closures a row. The depth follows from the cell
count, and the envelope stays a listed open item of sign-off.

Cell count
~~~~~~~~~~

The requirements estimated about 31,000 cells. The first synthesis of
the whole RTL counted 80,360 logic cells at WINDOW_DEPTH 16 and 69,245 at
8, and builds for area alone gave about 1,370 logic cells for each window
entry (run record "First synthesis"). No depth between 8 and 32 comes
near 31,000, so the depth is 8 and the planned size is about 70,000 logic
cells, with no function added or removed. Logic cells are all cells but
pads, macros, buffers and ties. Sign-off counts 70,325 on the netlist of
the last whole sign-off run, and the locked cell setting of 62,000 holds
synthesis under 93,000.

The record's count by unit, taken on the first placement at depth 16,
shows where the cells went. Our estimate before synthesis is beside it.
The placement holds more cells than the synthesized netlist, so the
column adds up to 99,498.

.. list-table:: Cells by unit, WINDOW_DEPTH 16
   :header-rows: 1

   * - unit
     - estimate before synthesis
     - first placement
     - area at the first placement (um2)
   * - link receivers and FIFOs, A and B
     - 7,200
     - 23,956
     - 469,931
   * - labelers, A and B
     - 13,000
     - 36,331
     - 696,551
   * - A pending queue
     - 4,300
     - 6,439
     - 256,291
   * - window and matcher
     - 19,600
     - 25,572
     - 379,266
   * - everything else
     - 4,800
     - 7,200
     - 149,473
   * - total
     - 48,900
     - 99,498
     - 1,951,512

Most of the difference is storage in flops. The two 64-entry link FIFOs
hold 2,176 flops each (64 x 34 bits) and the A pending queue, then 32
entries of 99 bits, 3,168, together 40% of all flops. The queue now holds
34 entries of 101 bits (3,434 flops), two of them for status tokens and
four bits of each for the frame count. The plan had a FIFO of
at least 32 runs a link and no A pending queue. Each labeler keeps five 256-bit maps in flops (1,280
flops) with the 256-wide searches over them (first previous run, lowest
free label, closing roots). A window entry takes about 1,370 logic cells
against the plan's 1,100.

Result port and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``result_clk`` runs at half the core clock, and one byte goes out per
result_clk cycle, so the port carries 57.5 M bytes a second. A record is 16
bytes, which makes the ceiling 3.59 M records a second, one record for
every 13.9 runs that link A delivers at 50 M runs a second. A cluster
record that finds the 4-record result FIFO full is dropped and counted as
result dropped, so neither labeler ever waits for the host. A status record
waits for room instead, at most one a frame.

Data is launched on the core edge at which result_clk falls, and the host
samples on the next rising edge of result_clk, 8.696 ns later. The host
needs the outputs 7.0 ns before that edge, into 10 pF, which leaves 1.7 ns
(1.2 ns after the 0.522 ns setup uncertainty) for the difference between
the data and clock paths from the core clock to their pads. Data, valid
and the forwarded clock all use ``sg13g2_IOPadOut30mA`` so that their
delays into 10 pF track. A byte holds until the next falling edge of
result_clk, so the host's hold (0.0 ns in the constraints) is judged
against the rising edge half a result period before the launch.

The other ports leave these budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - constraint
     - what is left
   * - link inputs, setup
     - data at most 4.5 ns after the forwarded clock, 10 ns period, 0.3 ns
       uncertainty
     - 5.2 ns for the input pad and the difference between the clock and
       data paths to the capture flop
   * - link inputs, hold
     - data at least 1.0 ns after the clock, 50 ps hold uncertainty
     - the clock path through its pad, the scan clock mux and the tree
       must stay shorter than 0.95 ns plus the data pad's delay, so the
       capture flops sit by the pads on a shallow tree
   * - reset and test pins
     - 4.0 ns after core_clk, 0.261 ns uncertainty (1.2 ns in shift and
       capture)
     - 4.4 ns for the pad and the first flop in func and bist, 34.8 ns in
       shift and capture
   * - scan_en into every scan enable and clock-gate test enable
     - 0.0 ns to 4.0 ns after core_clk, timed as data in shift at the slow
       and fast corners
     - 34.8 ns, and hold against the same core_clk edge at the leaves.
       The link domains see that edge about 3.5 ns after its pad, so their
       scan enables and the gate of the clock gates' test enable take
       scan_en through a delay chain of their own
   * - scan inputs on the link data pads
     - 0.0 ns to 4.0 ns after core_clk, shift and capture
     - 34.8 ns, and hold against a core clock that reaches the link
       domains about 3.5 ns after its pad
   * - result pads in shift, capture and bist
     - valid 4.0 ns before the next core_clk edge, 0.0 ns hold, 10 pF
     - 34.8 ns in shift and capture. In bist about 4.4 ns, less than the
       output pad takes into 10 pF, so done and fail get two core cycles
       (each changes at most once after reset)
   * - core clock skew
     - at most 0.6 ns
     - over every flop and SRAM clock pin of core_clk

Drops and counts
~~~~~~~~~~~~~~~~

Nothing in the core waits for the host or for the other channel. Where a
resource is full, the item is dropped and counted in the status record,
whose bytes are in the huacho-ccf interface, section Result port.

.. list-table::
   :header-rows: 1

   * - count
     - counted when
     - what is lost
   * - link FIFO overflow
     - a run or configuration write meets a full FIFO or held entries, or
       a second frame marker arrives while one is held
     - that run, write or marker, never a row end
   * - protocol error
     - an unknown control word, a run out of column order, a
       configuration write on link B
     - the unit (an unknown control word with the word after it)
   * - label pool empty
     - a run finds no free label, which legal streams never cause
     - that run
   * - queue full
     - a closed B cluster meets a full B queue
     - that B cluster
   * - A pending full
     - a closed A cluster meets 32 or more entries held in the A pending
       queue, or a status token meets all 34 held, which the integration
       rule excludes
     - that A cluster and its record, or that token's status record
   * - result dropped
     - a cluster record meets a full result FIFO
     - that record
   * - window evicted
     - an entry that may still be needed leaves the window
     - possibly a match

Each count runs from reset and saturates at 255.

Records and clock phases
~~~~~~~~~~~~~~~~~~~~~~~~

Every record is a function of the two link streams alone. The labels that a
channel assigns depend only on its own stream, because a new label is the
lowest free one and labels are freed only at row ends and frame markers, in
stream order. A closed cluster's label is free from the next row end on
both channels, and A records are read out at closing into the A pending
queue, so no label waits for the other channel or the host. Clusters close
in increasing label order at each row end, so both queues fill in an order
that the streams decide. The compare waits until the B queue's head can no
longer move into the window, and at that point the window holds exactly the
last WINDOW_DEPTH B clusters that the interface names. The tie goes to the
oldest entry. None of these steps looks at a clock phase or at how far the
other channel has got.

The clock phases matter only where the interface leaves the order free:
which items are dropped when a queue or FIFO fills, the window evicted
count, and the point at which a configuration write reaches channel B
traffic and A clusters already pending.

Power
-----

Power is measured at the typical corner (1.20 V, 25 C) on the final layout
with its extracted wires. The project's power check runs each workload of
the chip testbench on the netlist, dumps its activity inside the window
that the run prints (``FIGURE NAME_from_ns`` and ``NAME_to_ns``), and
reads the power from it. Standard-cell power is the total less the macros
and the pads. Glitches are not counted, because the netlist runs without
delays. The 10 pF loads on the result pads draw from the I/O supply and
are not in these figures.

Workloads
~~~~~~~~~

The sustained run plays the model case ``sustained``, wafer-like traffic
at 50 M runs a second on each channel, and compares every record in exact
order with the model.

The virus run sends one word every 10 ns on both links from the first
frame marker on, in 24 rows with a frame marker after every eighth. Each
row has two parts. Columns 0 to 175 of link A hold 44 blocks of three
columns, and block k of row y is in phase (y + k) mod 3:

.. code-block:: text

   phase 0   X . X    two one-pixel tops, two new labels
   phase 1   X X X    a bridge under both, one merge
   phase 2   . . .    nothing, so the V closes at the row end

About 15 blocks merge and 15 clusters close at every row end. Columns 176
to 254 hold one-pixel lines on the even columns, which continue their
clusters up to the next frame marker. A line costs the labeler less than
its two words take on the link, so the lines keep the link FIFO from
overflowing. An overflowing FIFO is written no faster than the labeler
reads it, and its gated storage then draws less. Link B
sends the same rows with its 43 blocks two columns to the right, so an A
box overlaps two B boxes. The intensity word alternates between
``{6'h2A, 10'h155}`` and ``{6'h15, 10'h2AA}`` from run to run.

After its first frame marker, link A writes 0 into the row tolerance
register (address ``8'h03``), so each A cluster is compared as soon as B
has ended the same row. About 15 B closures a row keep the 8-entry window
full and turn it over on every row, and A's closures run above the
result port's ceiling, so the result FIFO and the A pending queue stay
full and records are dropped. The steady part is the 10 us that follow
5 us of warm-up.

The virus run does not compare its records with the model, because link
FIFO overflow is legal there and changes some clusters. It checks that
no 5 us pass without a record in the steady part, that every record is
well formed, that one status record follows each frame marker of link A
with the right frame number, that no status count falls from one record
to the next, that the protocol error and label pool empty counts stay at
0, and that the result dropped count is above 0.

The idle run plays the model case ``latency`` and waits for its records,
which it compares in exact order. One microsecond later the idle window
opens for 20 us, with both links idle (valid low), the link clocks at
100 MHz and the core clock at 115 MHz. The run checks that nothing is sent
in that time.

Measured power
~~~~~~~~~~~~~~

.. list-table:: Standard-cell power against the targets
   :header-rows: 1

   * - workload
     - target
     - estimate before synthesis (depth 16)
     - release 1.0
     - release 1.1, with the clock gates by load condition
   * - sustained
     - at most 31 mW in release 1.1
     - 23.5 mW
     - 40.87 mW
     - 28.42 mW
   * - virus
     - at least 1.3 times sustained
     - 44.4 mW (1.89 times)
     - 43.78 mW (1.07 times), missed
     - 33.61 mW (1.18 times), missed
   * - idle
     - at most 15% of sustained
     - 3.1 mW (13%)
     - 2.53 mW (6.2%)
     - 2.55 mW (9.0%)

The release figures come from ``make own-power`` on the final layout of
each release run (release notes). The rest of this section describes the
release 1.0 layout, whose split by unit led to the gates by load
condition.

The estimate counted cells from the storage widths and gave the window
the plan's 1,100 cells an entry. It expected the window and matcher to
add 13 mW in the virus run, and on the layout they add about 0.5 mW. The
clock tree buffers are the largest group in every busy run, and the
labelers already run near their peak in the sustained workload. The
instance report of the
run record "Virus workload", made on the layout with the link clock gates
(40.58 mW sustained there), splits the power by unit:

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - unit
     - idle
     - sustained
     - virus
   * - clock tree buffers
     - 1.92
     - 17.00
     - 17.94
   * - labeler A
     - 0.01
     - 6.23
     - 6.17
   * - labeler B
     - 0.01
     - 6.17
     - 6.08
   * - link receiver A
     - 0.19
     - 5.50
     - 5.99
   * - link receiver B
     - 0.17
     - 3.98
     - 4.28
   * - matcher and classifier
     - 0.00
     - 0.42
     - 0.95
   * - A pending queue
     - 0.00
     - 0.57
     - 0.88
   * - B queue
     - 0.00
     - 0.13
     - 0.39
   * - result port
     - 0.05
     - 0.14
     - 0.30
   * - status, configuration, test control, BIST
     - 0.37
     - 0.45
     - 0.47

Taking each unit's highest figure over every stream measured on that
layout gives 44.25 mW, 1.09 times sustained, so no traffic at the 100 MHz
link rate reaches 1.3. The virus ratio stays a listed miss of sign-off.

SRAMs and the IR load
~~~~~~~~~~~~~~~~~~~~~

No legal traffic accesses every SRAM on every cycle, as the requirements'
virus run asks. The virus run reaches the duties below, counted over the
1,150 core cycles of its steady window (both labelers within 0.01).

.. list-table:: SRAM energy, IR charge and virus duty
   :header-rows: 1

   * - memory
     - instances
     - energy per access (datasheet, typical corner)
     - IR charge per instance at 115 MHz
     - duty in the virus run
   * - previous-row runs (2P 512x32)
     - 2
     - 47.6 pJ a port
     - 10.950 mW for two ports
     - 0.437 on port A, 0.383 on port B
   * - parent table (1P 256x16)
     - 2
     - 20.3 pJ
     - 2.336 mW
     - 0.064
   * - intensity (1P 256x32)
     - 2
     - 37.7 pJ
     - 4.339 mW
     - 0.850
   * - box and pixels (1P 256x64)
     - 2
     - 72.6 pJ
     - 8.344 mW
     - 0.850
   * - B queue (1P 256x64)
     - 1
     - 72.6 pJ
     - 8.344 mW
     - 0.171
   * - all nine
     -
     -
     - 60.28 mW
     -

The IR case therefore charges every SRAM with its datasheet energy per
access at the typical corner, once per port on every cycle at 115 MHz,
which is the charge column above. The 60.28 mW for the nine instances is
added on top of the macro power that the virus run's own activity gives,
and the standard cells keep the virus run's activity. Sign-off's ir check
judges the static drop of that load, fed from the twelve core pads,
against the limit in the section Power grid. Both the energy figures and
the charge rest on the datasheets' typical values and are estimates.

.. list-table:: Static IR drop at the virus load
   :header-rows: 1

   * - load
     - check
     - drop, worst rail
   * - virus run's activity alone, one pad per rail
     - sign-off's ir check, whole run "hold in every mode"
     - 1.08% (12.96 mV on VDD)
   * - with every SRAM charged as above, one pad per rail
     - sign-off's ir check
     - 2.04% on VDD, 1.67% on VSS, missed
   * - with every SRAM charged as above, six pads per rail
     - sign-off's ir check
     - 0.64% on VDD (7.72 mV), 0.58% on VSS (6.95 mV)

The first two rows were fed from one pad per rail, because the flow's
final stage had kept only one pin of each supply port (run record
"Static drop: every core supply pad feeds its rail"). The power
integrity document shows the grid and the maps before and after.

Verification
------------

The self-checking testbench drives the chip at its pins only and is written
from the huacho-ccf interface. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``directed``
     - plays the model cases ``directed``, ``latency``, ``comb``, ``pool``,
       ``frames``, ``closure``, ``aged``, ``order``, ``sync_b_ahead``,
       ``sync_a_ahead``, ``sync_lag`` and ``pixels`` at fixed link clock
       phases and compares every record in exact order, after three cases
       of its own: the window depth (the partner behind 0 to 32 newer B
       clusters, matched up to a cutoff between 8 and 32), a merge whose
       loser is touched again, and the previous-row read hazard at one
       word per core cycle
   * - ``random``
     - plays ``random1`` to ``random3`` with the link clocks at 10 ns and
       slightly off it, at different phases, in exact order
   * - ``config``
     - plays the model case ``config`` in exact order
   * - ``error``
     - plays the model case ``error`` in exact order
   * - ``sustained``
     - the model case ``sustained`` at 50 M runs a second a channel,
       checked in exact order, and the activity for sustained power
   * - ``virus``
     - the virus traffic of the section Power on both channels at the
       full link rate, with ``FIGURE virus_from_ns`` and
       ``FIGURE virus_to_ns`` around its steady part
   * - ``idle``
     - the model case ``latency``, then 20 us with both links idle and
       every clock running, with ``FIGURE idle_from_ns`` and
       ``FIGURE idle_to_ns`` around it
   * - ``capacity``
     - no-merge stripes with the links at the core clock rate, printing
       ``FIGURE runs_per_us`` as the runs accepted per microsecond on the
       slower channel
   * - ``overload``
     - particle rows above the result port ceiling, checking the result
       dropped count and the order of the records that arrive, then the
       model cases ``behind``, ``skip`` and ``burst``, which drop on
       purpose: every status record must arrive, the records that arrive
       must come in the model's order, and at each status record the
       dropped counts must equal the cluster records missing before it
   * - ``reset``
     - a reset of the minimum length from a random start state, then
       resets in mid-traffic at steps across a link period and with a
       link clock stopped across the reset, each followed by an exact case
   * - ``bist``
     - bist mode, checking that done is 0 up to the 10,251st rising edge of
       core_clk after rst_n rises and 1 from the 10,252nd, fail on
       result_data, and that they hold
   * - ``scan``
     - shift and capture on core_clk at 25 MHz, then back to func without
       a reset, checking that the record left pending in capture comes
       out exactly (the RTL has no chains, so the chains themselves are
       simulated on the netlist by the project's scan shift check)

The reference model is written in Python with the standard library only
and follows the rules of the huacho-ccf interface exactly. For each case it
writes the link words of both channels, cycle by cycle, and the expected
records in the order sent, into the test case folder, and its
WINDOW_DEPTH equals the RTL's. Its cases are ``directed``, ``latency``,
``comb``, ``pool``, ``error``, ``config``, ``random1`` to ``random3``,
``frames`` and ``sustained``. Cases for exact comparison keep every rate
below the FIFO, queue and result port ceilings, so nothing is dropped, and
the model still computes the counts of the status records.

Unit benches check what the pins cannot show: the SRAM wrappers (read
latency, held data, BIST takeover and both ports of the two-port macro),
the March C- controller, the link receiver and test control, and the
matcher, classifier and result port. The labeler's bench measures the
two-cycle find step and the 7-cycle label latency, which are not visible at
the pins.

Differences from the plan
-------------------------

The design changes the plan in nine places. The first six answer failing
cases of the plan's review, which the huacho-ccf design review lists with
their covering runs. The last three came from measurements on the layout
and were reviewed afterwards, with the findings in the huacho-ccf design
review, section Review of the clock gates by load condition.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Frames are numbered 0 to 3 in the frame marker (``16'hFF10`` to
       ``16'hFF13``), and after reset a receiver starts at a row end
       directly followed by a frame marker. The matcher orders frames by
       each channel's frame count, four bits wide, and a window entry takes
       part in compares only while it is of the loader's reference frame.
     - One frame bit cannot tell an older frame from a newer one, and a
       reset near a frame boundary could leave the two channels' bits
       opposite for good. A run's second word can equal ``16'hFF00``, but
       no run data forms the row end and frame marker pair. The B queue's
       sum is cut to 14 bits to make room for the frame number. Two bits
       order only frames within two of each other, and on a clean wafer a
       window entry can stay for four frames and meet its own number again.
   * - The labeler never stalls for a label. A run that finds none is
       discarded and counted.
     - A stalled labeler sits in front of the row ends that would free the
       labels it waits for, so channel A could hang until reset.
   * - A records are read at closing into the 32-entry A pending queue,
       and both channels free a closed label at the next row end.
     - Holding A's labels until B caught up made the pool depend on B's
       lag and could empty it. Records read at closing leave the labels a
       function of A's stream alone, and the live-label bound then holds
       on every legal stream.
   * - The link FIFO holds 64 entries, and row ends that meet a full FIFO
       are merged into one entry with a count.
     - A bar under 128 teeth keeps the labeler busy for about 128 cycles,
       not the plan's 64, and empty rows after such a stall would
       otherwise lose row ends and shift the row count.
   * - Entries that leave the window while they may still be needed are
       counted as window evicted.
     - At high cluster density the window can lose a partner before the
       compare, and without a count the host cannot tell.
   * - A status record follows each frame of link A.
     - The host must see every drop and error count, since nothing in the
       core waits for it.
   * - Each link receiver has two clock gates of its own on the link
       clock, one for the FIFO storage and one for the decode registers.
     - The forwarded link clocks keep running while a link is idle. Without
       the gates the idle run drew 0.395 times the sustained power, where
       0.15 is allowed (run record "Idle power: clock gates in the link
       receivers").
   * - ``bist_mode`` changes only while ``rst_n`` is low.
     - The functional constraints can then cut the paths from bist_mode
       and the BIST status flops to the result pads, which no layout
       closed as timed paths (run record "Final layout with the BIST
       selection paths cut").
   * - The link FIFO entries, the labelers' map registers and the
       matcher's window have clock gates by load condition below the unit
       gates (section Clock gates by load condition).
     - The unit gates stay open while a unit is busy, and behind them most
       flops took every edge and loaded on a few percent of them. The
       clock power on those edges was about half of the sustained run's
       standard-cell power (run record "Virus power, third attempt:
       gating by load condition").
