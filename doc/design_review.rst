huacho-ccf design review
========================

The huacho-ccf plan was reviewed against the requirements before design
work began. Each finding below is a concrete case worked through the plan
until it failed. The fix is the one in the design as specified in the
huacho-ccf interface and the huacho-ccf specification, which may differ from
the plan's first answer. No requirement was eased. The covering runs are
testbench runs (``+test=NAME``), reference model cases (model case
``NAME``), sign-off checks and the project's own checks. Their results are
in the run records, and the table gives a figure only where a fix falls
short of its limit or a limit decides the case.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A cluster closed by channel A's frame marker at row 99 waits for B to
       finish row 100, which never comes because B's marker restarts its
       row count. In the next frame a stale frame-1 B entry tags a frame-2 A
       cluster as a particle.
     - serious
     - Frames are numbered 0 to 3 in the frame marker, and every cluster and
       queue entry carries its number. B's move into a newer frame finishes
       every row of the old one, and an A cluster is compared only with
       entries of its own frame.
     - ``+test=directed`` and ``+test=random``, model cases ``frames`` and
       ``random1`` to ``random3``
   * - 2
     - A covers rows 10 to 12 and B rows 10 to 13 at the same columns. A is
       compared while B's cluster is still open, so a full overlap is
       tagged unmatched.
     - serious
     - The row tolerance D (default 2) delays the compare until B has ended
       row m + 1 + D and loads B clusters whose max row is at most m + D.
     - ``+test=directed`` with B taller by 0, 1, D and D + 1 rows, model
       case ``directed``, and ``+test=config`` for other values of D
   * - 3
     - The B queue drains only on A compares. A long B-only stretch fills
       the queue, B's pool empties, B stalls, and a later A particle waits
       for a B row that never ends.
     - serious
     - The queue head moves into the window as channel A's oldest pending
       cluster or its last ended row advances. A B cluster that finds the
       queue full is dropped and counted as queue full.
     - ``+test=directed`` (B-only stretch, then a particle on both
       channels), ``+test=overload`` (B ahead by more than the queue holds)
   * - 4
     - Head 0x1012 damaged to 0x1812 is discarded alone, so the pairing
       slips, the row end is taken as data, and A's row count stays one
       behind B's for the rest of the frame.
     - serious
     - An unknown control word discards the word after it, so every unit
       but the markers is a pair. A run out of column order is dropped as a
       pair. Both count as protocol errors.
     - ``+test=error``, model case ``error``
   * - 5
     - Rows of 64 one-pixel runs alternating with empty rows close 49 M
       clusters a second against a port ceiling of 3.59 M records a second.
       The record FIFO fills, the labeler stalls and link A drops rows.
     - serious
     - A cluster record that finds the result FIFO full is dropped and
       counted as result dropped, so no labeler waits for the host. The
       specification states the ceiling.
     - ``+test=overload`` (drop count and later records)
   * - 6
     - A closed label freed when its record leaves may be reused before or
       after the next new run, depending on synchronizer timing, so the
       same streams give records X Z W or X W Z.
     - serious
     - A new label is the lowest free one, and labels are freed only at
       row ends and frame markers in stream order. A records are read at
       closing, so both channels free a closed label at the next row end.
     - ``+test=random`` at several link clock phases compared in exact
       order with model cases ``random1`` to ``random3``
   * - 7
     - Forty dots and a line at columns 254 to 255, then a row with only
       the line. Scanning in column order makes the line's root the 41st
       read, 44 cycles instead of 7, and alternating such rows runs 8%
       short of the link rate.
     - serious
     - Each previous-row bank is addressed by end column, and a 256-bit
       occupied-column map with a find-first-set from start - 1 gives the
       first candidate in one cycle.
     - model case ``latency`` in ``+test=directed`` for the records, the
       labeler's unit bench for the 7 cycles, and ``+test=capacity``
   * - 8
     - A bar under 64 teeth reads 64 entries while link A delivers about 28
       runs, so a 16-entry FIFO loses about 12 runs at every bar.
     - serious
     - The labeler reads overlapped entries at about one a cycle, and the
       link FIFO holds 64 entries, sized from the 128-tooth stall, with row
       ends that meet a full FIFO kept as one entry.
     - ``+test=directed`` and model case ``comb`` (64 and 128 teeth at the
       full link rate)
   * - 9
     - At 52% the core is about 1.66 mm. The south macro row needs 1,671 um
       and two 256x64 macros in one row leave 13 um after halos for the
       matcher and every south-to-north wire below Metal5.
     - serious
     - Only the south and north edges hold two wide macros, each pair with
       a slot in the middle, and the matcher fills the middle of the core.
       With about 70,000 logic cells the core fixed at RTL freeze is
       2,147.04 um square.
     - the global route of every flow run and sign-off's routing check
   * - 10
     - Rows of 128 one-pixel runs alternating with empty rows leave 128
       labels waiting 35.6 us each on the result port, and the next
       closures push the count past 256.
     - serious
     - Records are dropped rather than held (5), and labels are freed at
       the next row end (6). The specification proves that legal rows
       never hold more than 256 labels, and runs beyond the pool would be
       discarded and counted, never stalled.
     - model case ``pool``, ``+test=overload``
   * - 11
     - Maximal merging removes closures, so the matcher stays gated and the
       virus cannot reach 1.3 times sustained power. No legal traffic
       accesses the box and intensity memories every cycle.
     - serious
     - In the virus run each row of link A holds 44 blocks of three
       columns, each block stepping from row to row through two one-pixel
       tops, a bridge that merges them and an empty row, so about 15 blocks
       merge and 15 clusters close at every row end. One-pixel lines on
       the even columns from 176 to 254 keep the link FIFO from
       overflowing. Link B sends the same rows two columns to the right,
       and link A writes 0 into the row tolerance, so every A cluster is
       compared as soon as B ends the same row. Sign-off's power model
       charges every SRAM port with one access a cycle (60.28 mW for the
       nine, datasheet typical energy at 115 MHz) on top of the run's own
       macro power. The ratio stays a listed miss at 1.07 against 1.3.
       Gating each register group by its load condition reached 1.18 on a
       layout of its own and was not landed, because its mutants,
       equivalence and timing were not checked. With every core pad
       feeding its rail, the drop at that load is 0.64% on VDD and 0.58% on
       VSS against 1.6%.
     - ``+test=virus``, ``+test=sustained`` and ``+test=idle`` with the
       project's power check, sign-off's power and ir checks, run records
       "Virus workload", "Virus power, third attempt: gating by load
       condition" and "Static drop: every core supply pad feeds its rail"
   * - 12
     - Twenty-one pads take 2,320 um with corners, bond pads and the seal
       ring offset, so a 2.3 mm die leaves too little for the core and its
       ring.
     - minor
     - The core, not the pads, sets the die. The outline fixed at RTL
       freeze is a square die of 2,933.28 um around the core, with I/O
       filler on every side.
     - the die-area goal of sign-off's limits (``die_area_um2`` at most
       8,604,200 um2, the square die of 2,933.28 um)
   * - 13
     - A 4 mA output pad into 10 pF leaves about 0.2 ns of the 1.7 ns
       available for skew between the data and clock pads.
     - minor
     - Data, valid and the forwarded clock use ``sg13g2_IOPadOut30mA``.
     - sign-off's slack check, result outputs against result_clk at its
       pad into 10 pF at the slow, typical and fast corners

Findings of the second review
-----------------------------

A second review of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Rows 0, 2 and 4 of channel A hold 128 one-pixel runs and rows 1 and
       3 are empty. The plan frees row 0's labels only at row end 5, so the
       first run of row 4 finds no label, the labeler stalls ahead of the
       row ends that would free one, and channel A stays dead until reset.
     - serious
     - The labeler never stalls for a label. A run that finds none is
       discarded and counted as label pool empty. Labels are freed at the
       next row end, so this stream needs at most 256 and loses nothing.
     - model case ``pool``, ``+test=directed`` and ``+test=overload``
   * - 15
     - With one frame bit, a late frame-0 B cluster at row 999 fails the
       load test against channel A's row 0 of frame 1 and blocks B's
       frame-1 clusters until the queue overflows. With B early, a frame-1
       cluster evicts frame-0 entries that are still needed.
     - serious
     - Frame numbers have two bits and are ordered as newer or older. A B
       cluster of an older frame than the pending A cluster loads at once,
       and one of a newer frame waits. The queued sum is cut to 14 bits.
     - model case ``frames``, ``+test=directed`` and ``+test=random``
   * - 16
     - Reset is released while A is in frame 1 and B, a few rows late, is
       still in frame 0. Both frame bits start at 0 and stay opposite, so
       no A cluster ever meets a B cluster of its own frame. A run's second
       word can also equal 0xFF00 and be taken for the first row end.
     - serious
     - The frame marker carries the frame number. After reset a receiver
       discards words until a row end directly followed by a frame marker,
       which run data cannot form.
     - ``+test=reset``, model case ``frames``
   * - 17
     - Identical rows of 128 runs on both channels close about 9 clusters a
       row. With D = 2, rows m to m + 2 load 27 B clusters, and a 16-entry
       window has lost the identical partner from row m, so A is tagged
       unmatched and nothing is counted.
     - serious
     - Every such loss is counted as window evicted in the status record,
       and the specification gives the density that a window holds. The
       case stays open: the cell count set the depth to 8, which holds two
       closures a row at D = 2.
     - ``+test=directed`` (window cutoff at entry 8, and a row of 20 B
       clusters whose evictions are counted exactly in model case
       ``directed``)
   * - 18
     - A bar under 128 teeth needs far more than the plan's 64 cycles, so
       about 110 runs arrive against a 32-run FIFO and most of the next row
       is lost. Empty rows after the bar send about 220 row ends, which
       cannot all be kept, and the row counts of A and B slip apart.
     - serious
     - The labeler spends about one cycle per overlapped run. The link FIFO
       holds 64 entries, and consecutive row ends that meet a full FIFO
       are counted and kept as one entry, so no row end is lost.
     - model case ``comb``, ``+test=directed`` and ``+test=capacity``
   * - 19
     - The plan's virus gives channel B only particle rows and limits A's
       closures to the result port's rate, so the matcher compares about
       14 times less often than legal traffic allows, and IR sign-off can
       pass while the matcher exceeds 24 mV.
     - serious
     - Both channels send the V blocks of finding 11 at the full link
       rate, B's two columns to the right, so an A box overlaps two B
       boxes. With row tolerance 0, about 15 B closures a row keep the
       8-entry window full and turn it over every row, and records are
       dropped at the full result FIFO. Sign-off's ir check judges the drop
       at the virus run's power with every SRAM charged, against 1.6%,
       which is 2% at 1.25 times that power. Its worst VSS pin lies in the
       south slot between the matcher and the clock root, at 0.58%.
     - ``+test=virus``, sign-off's ir check, run record "Static drop: every
       core supply pad feeds its rail"

Changes to the architecture
---------------------------

The design departs from the plan in nine places, and the huacho-ccf
specification gives the reason for each in its section Differences from
the plan. The first six answer the cases listed with them. The next two
came from measurements on the layout and were reviewed later, with the
clock gates by load condition, the ninth (below).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - change
     - answers
     - covered by
   * - Frames are numbered 0 to 3 in the frame marker, and a receiver
       starts after reset at a row end directly followed by a frame marker.
       The matcher orders frames by each channel's frame count, four bits
       wide, and a window entry takes part only while it is of the loader's
       reference frame.
     - 1, 15, 16, 29 to 32
     - ``+test=reset``, ``+test=directed``, model case ``frames``, matcher
       unit bench
   * - The labeler never stalls for a label. A run that finds none is
       discarded and counted.
     - 10, 14
     - model case ``pool``, ``+test=overload``
   * - A records are read at closing into the 32-entry A pending queue, and
       both channels free a closed label at the next row end.
     - 6, 10, 14
     - ``+test=random`` with model cases ``random1`` to ``random3``
   * - The link FIFO holds 64 entries, and row ends that meet a full FIFO
       are merged into one entry with a count.
     - 8, 18
     - model case ``comb``, ``+test=capacity``
   * - Entries that leave the window while still needed are counted as
       window evicted.
     - 17
     - ``+test=directed`` with model case ``directed`` (twelve entries
       counted as evicted, status records compared exactly)
   * - A status record after each frame reports every drop and error count.
     - 3, 5, 10, 17
     - ``+test=error``, ``+test=overload``, model case ``sustained``
   * - Each link receiver has two clock gates of its own on the link clock,
       one for the FIFO storage and one for the decode registers.
     - the review of the clock gates by load condition, no fault
     - ``+test=idle`` with the project's power check
   * - ``bist_mode`` changes only while ``rst_n`` is low.
     - the review of the clock gates by load condition, one minor
       finding on scan_mode
     - ``+test=bist``, sign-off's slack check in func and bist
   * - The link FIFO entries, the labelers' map registers and the
       matcher's window have clock gates by load condition.
     - 20, 21, 22
     - ``+test=sustained``, ``+test=virus`` and ``+test=idle`` with the
       project's power check, sign-off's crossings and slack checks

Review of the clock gates by load condition
-------------------------------------------

The change that adds the gates by load condition (a gate per link FIFO
entry below the storage gate, three map gates in each labeler and the
window gate in the matcher) was reviewed against the specification,
section Clocks, resets and modes, and the interface, section Test modes.
The cases were worked through the RTL, and the timing cases on the first
final layout that the flow built from this change, with sign-off's slack,
crossings and bench runs on it. Each finding
below has a failing case. The covering runs are the unit benches, the
sign-off checks and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - Every FIFO entry loads ``write_data`` on each edge of its gated
       clock, with no write condition of its own. With the test enable
       high, the storage and entry gates are open on every link cycle. Run
       word 0x00707FF00 is written into entry 3, and on the next cycles
       entry 3 takes the following row end (0x100000001) as well, which
       the read side then copies out. The link unit bench's test enable
       run stops with "channel 0 entry 3: got 100000001, expected
       00707ff00", and it passes on the RTL before the change. The
       specification's statement that an enable which is open too often
       costs power but never function is false for these flops. The chip
       itself is not affected, because the test enable is high only in
       shift, where the scan flops take their scan input.
     - moderate
     - No change to the entries. A load term in their data path would add
       a multiplexer to each of the 4,352 storage flops (10,745 cells in
       a trial synthesis) for a case that the chip never meets. The
       specification, section Clock gates by load condition, now says
       that the entry gates must open exactly on the entry's writes. The
       link unit bench's test enable run stays in and fails, as a listed
       miss.
     - link unit bench, ``make link_rx`` (test enable run)
   * - 21
     - Sign-off's crossings check fails on the netlist of this change. The
       qualified crossing of the FIFO words still names
       ``u_fifo.storage``, which the change replaced with
       ``g_entry[*].entry_data``. The run reports 4,352 crossings with no
       entry, and the stale entry matches no crossing.
     - serious
     - The crossing entry now names
       ``u_core.u_link_rx_*.u_fifo.g_entry[*].entry_data``. The crossings
       check passes on the gated layout.
     - sign-off's crossings check
   * - 22
     - On the layout of this change, hold misses in shift and capture at
       the fast corner. The worst path (-1.9 ps) runs from
       ``u_status.u_link_sync.stage2_q[24]`` to
       ``u_link_rx_b.overflow_count_q[2]/SCD``, and a second endpoint
       misses by 0.9 ps. Both endpoints are decode-gated flops of link B.
       On the release layout the worst shift hold slack was +0.131 ns, and
       these endpoints had +0.17 ns. The subtrees below the gates now
       arrive later than the ungated branches. In shift at the fast
       corner, the mean clock arrival moved from 1.379 to 1.425 ns for
       the FIFO storage, from 1.394 to 1.426 ns for the labeler maps and
       from 1.378 to 1.433 ns for the decode-gated link flops. The
       ungated link flops stayed at 1.353 ns. The spread over all flops
       grew from 0.145 to 0.222 ns. The failing path is launched at
       1.285 ns and captured at 1.436 ns. In func at the slow corner, the
       worst setup slack fell from +0.373 to +0.002 ns, and the core
       skew from our own check rose from 0.495 to 0.514 ns (flops alone
       0.372 to 0.514 ns), still under the 0.6 ns limit.
     - serious
     - The routed ECO repairs hold whenever an end is short of its
       margin, not only when some end misses (flow/eco.tcl). On the
       release 1.1 layout sign-off read shift and capture hold at
       +0.093 ns at the fast corner. The margin is now 0.115 ns, and only
       the ends under it are repaired.
     - sign-off's slack check in shift and capture at the fast corner,
       own clock skew check

The following cases found no fault:

- Enables that could miss a load. A one-step proof over every state and
  input shows that each labeler map (``cur_map``, ``root_map`` and
  ``cur_used``) can differ from its next value only when its gate's
  enable is high. The proof covers merges, closures, frame markers, the
  row swap, allocation with no free label (discard) and configuration
  markers. With ``marker`` removed from the ``cur_used`` enable, the same
  proof gives a counterexample at a frame-marker swap. Every register
  behind the window gate keeps its own load term (``load``, ``issue``,
  ``stage_valid[0]`` or a later stage bit), and all of these are in the
  gate's enable. The entry enable is the old write condition of that
  entry.
- Timing of the enables. A gate that opens in the same cycle as its unit
  gate takes its enable while the unit clock is low. An enable that
  glitches while the clock is high is held off by the closed latch, or
  by the AND with a low clock when the gate above is closed. On the
  layout, the enables meet setup at the gate (window gate +1.95 ns and
  map gates at least +2.8 ns at the slow corner) and hold (entry gates at
  least +0.39 ns at the fast corner).
- Test modes and reset. The scan shift simulation through all eight
  chains passes on this change's netlist, and so does the four-state
  check that no control output is unknown after reset. In capture each
  gate follows its functional enable. In bist the link domains are held
  in reset, so no entry is written and the map and window enables stay
  low. The registers behind the new gates clear asynchronously or hold
  nothing that is read before it is written.

Earlier departures from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 32 26

   * - departure and cases worked
     - severity
     - finding
     - covered by
   * - Each link receiver has two clock gates of its own, one for the
       FIFO storage and one for the decode registers. Cases worked: every
       decode, staging and count register, with ``gclk`` replaced by the
       free clock, keeps its value whenever ``decode_enable`` was low
       (bounded proof to 40 cycles and induction). Dropping
       ``error_event_q`` from the enable gives a counterexample. Other
       cases: storage loads only on ``write_accept``, a word captured at
       one edge is decoded at the next, the Gray counts still step by
       one, the pointers and synchronizers stay on the free clock,
       reset is asynchronous and shift opens both gates.
     - none
     - No fault in the function. The extra clock stage makes the scan
       paths from core flops into the decode-gated flops hold-critical,
       which is where finding 22 misses.
     - link unit bench (idle edge counts), formal check of the decode
       gate, finding 22
   * - ``bist_mode`` changes only while ``rst_n`` is low. Cases worked:
       ``bist_mode`` toggling while ``rst_n`` is low reaches only flops in
       asynchronous reset, gate latches that make no pulse, and SRAMs
       whose requests are held low. On release in bist, the core leaves
       reset and ``link_release`` holds the links. The false path covers
       only ``bist_mode`` to the result pads in func. Its other paths are
       timed (``u_cg_queue`` enable +0.86 ns at the slow corner). The
       testbench checks the rule.
     - minor
     - ``bist_run`` also depends on ``scan_mode``, and the interface
       allows any ``bist_mode`` in shift and capture. Leaving capture
       with ``bist_mode`` high by dropping ``scan_mode`` while ``rst_n``
       stays high starts the BIST controller from whatever state the
       chains left. The interface now says that ``scan_mode`` too changes only while
       ``rst_n`` is low whenever ``bist_mode`` is high. The testbench
       already resets after scan.
     - ``+test=bist``, sign-off's slack check in func and bist

The review itself ran no gate-level bench, no equivalence check and no
power check. Those ran on the release layout, as the release notes
record.

Review of the scan chain order and the routed ECO margin
--------------------------------------------------------

Two changes were reviewed together: the chains stitched again after the
clock tree in clock leaf order (``flow/scan_order.tcl``, run record "Scan
chains in clock leaf order") and the routed ECO that repairs only the ends
under a margin of 0.115 ns (``flow/eco.tcl``, run record "Routed ECO hold
margin"). The cases were worked through the scripts and the run records,
and the timing cases on a layout of commit 3bc9684, which holds both
changes. That layout was made with ``make final THREADS=4`` from a build
of the scan order change whose stage inputs equal those of commit 3bc9684,
apart from the ECO's margin and router option, which no earlier stage
reads, so only the routed ECO and the stages after it ran again. On it we traced all eight chains from pad to scan output,
ran ``make own-scan-shift``, ``make own-clock-skew``, sign-off's slack
check and ``make hold-difference`` against that check, and read the clock
arrivals in shift in the router's timer on the final parasitics.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 23
     - Chain 3's head reaches the routed ECO 1.80 ns short of hold. The
       tree stage repairs the path from ``link_a_data[3]`` to the head,
       ``u_labeler_a.u_runs.rdata_b[0]``, with six delay gates
       (``hold37011`` to ``hold37016``) placed beside the link A receiver,
       ahead of the branch to ``u_link_rx_a.link_data_q[3]``, and about
       680 um of wire from there to the head. The global route stage,
       which times the functional mode alone, turns five of the six into
       buffers (``sg13g2_buf_1``, and ``sg13g2_buf_8`` on the long wire).
       The routed ECO then reads -1.802 ns in shift and capture (TNS
       -3.458 ns) and adds six delay gates on the head's branch. The
       release 1.1 stages entered the ECO at +0.052 ns. Sign-off passes
       (shift hold +0.082 ns at the fast corner and +0.178 ns at the slow
       corner), but hold at the heads in the test modes rests on the
       routed ECO alone, while the run record says that the tree stage
       repairs the new hops.
     - minor
     - Keep the tree stage's hold cells in the test modes out of the
       global route stage's repair, or load the test modes' scenes there
       as the ECO does, and have that stage report hold in every mode.
       Start each chain on a flop near its pad's capture flops, so that
       the head's delay stands on its own branch.
     - the routed ECO's hold before its repair in every mode, sign-off's
       slack check in shift and capture
   * - 24
     - Ends whose own difference exceeds the margin. On the layout of
       commit 3bc9684, 23 ends read more than 0.115 ns better in the ECO's
       view than at sign-off's fast corner: the BIST inputs of six
       single-port SRAMs from ``u_mbist.single_din`` (bits 6, 7, 9, 11 and
       12), ``single_addr[4]``, ``single_men`` and ``single_wen`` (up to
       +0.155 ns, ``u_labeler_a.u_box.u_macro/A_BIST_DIN[9]``), and
       ``u_cluster_queue.buffer_data[3][30]`` in every mode (+0.126 ns).
       On release 1.1 the largest was +0.172 ns. An ECO that brought one
       of them to its margin would leave it at -0.011 to -0.040 ns at
       sign-off (-0.057 ns on release 1.1). They hold 0.46 to 1.60 ns in
       the ECO's view now, and the derivation leaves them out by a cut at
       0.3 ns of slack rather than by cause. Their class does reach the
       margin: ``u_labeler_a.u_runs.u_macro/B_BIST_ADDR[6]`` stands at
       0.116 ns in the ECO's view, and labeler B's ``B_BIST_ADDR[6]`` is
       sign-off's worst hold end (+0.069 ns). The margin's own figures held
       on this second tree (+0.095 ns in func and bist and +0.067 ns in the
       test modes at the fast corner, against 0.113 ns). At the slow corner
       ``link_a_data[14]`` into ``u_link_rx_a.link_data_q[14]`` now reads
       0.249 ns in the ECO's view and 0.178 ns at sign-off in shift and
       capture, so the record's statement that no slow-corner end comes
       within 0.29 ns of the margin no longer holds. The fast corner binds
       for that end.
     - minor
     - Time the ECO's fast scenes on parasitics scaled as sign-off scales
       its minimum RC, or give the MBIST nets into the SRAM BIST pins a
       margin of their own from their largest difference (0.172 ns) plus
       the allowance. ``make hold-difference`` should list every end whose
       difference exceeds the margin, with its slack.
     - ``make hold-difference`` on each new tree, sign-off's slack check
       in func and bist at the fast corner
   * - 25
     - The chain end rule gives up without an error. The end rule's loop
       of ``flow/scan_order.tcl``, run alone on a chain of link A flops
       whose first flop is ``u_sync_read_pointer.stage1_q``, finds no
       core_clk flop, moves that first flop to the end and reports one
       end moved. The chain then ends on a synchronizer's first stage in
       the link domain, with a hop back to where the chain began. Such a
       chain forms when a link domain's 2,360 flops, which the walk lists
       together, begin within 319 flops before a cut between segments. On
       this tree the cuts fall 965 and 1,395 flops into link A's run and
       1,080 and 1,280 flops into link B's, so a change of between about
       650 and 1,400 flops earlier in the walk forms such a chain.
     - minor
     - Stop with an error when a chain holds no flop that may end it, or
       move the cut so that each link domain's share stands at a chain's
       head with core_clk flops behind it.
     - the end rule run on such a chain, and the chain check of
       finding 26
   * - 26
     - Nothing but the shift simulation reads the tree stage's stitch. A
       netlist of the layout of commit 3bc9684 in which ``u_scan_out_0``
       takes the net into ``u_classifier.rec[5]``, the last flop of chain
       0, so that chain 0 leaves that flop out, passes the shift bench
       ("SCAN SHIFT PASS") when chain 0's length is given as 2,040, as a
       stitch that dropped a flop would log it. With the logged 2,041 it
       fails, as it should. The bench takes the lengths from the
       stitching log and never counts the netlist's scan flops or reads
       the chain ends. The chain check of ``make check-floorplan``
       (every scan flop on a chain, balance, ends) reads the placement's
       stitch, which the tree stage takes apart. On the final layout it
       stops with an error at chain 0, since its walk passes buffers and
       inverters but not the delay cells at the heads. The pinout is
       still generated from the placement's stitching log.
     - minor
     - ``make own-scan-shift`` counts the netlist's scan flops and fails
       unless the eight lengths add up to that count, and checks each
       chain's last flop against the end rule. The chain check walks
       through delay cells and runs on the tree stage's database in
       ``make signoff``. The pinout reads the tree stage's log.
     - ``make own-scan-shift`` once on the netlist with the flop left out,
       the chain check on the final layout
   * - 27
     - The link clock muxes do not help hold on the four domain hops. In
       shift on the layout of commit 3bc9684, the mean late clock arrival
       (with the derates) at the flops is 3.567 ns for core_clk's own leaves, 3.568 ns for link
       A and 3.632 ns for link B at the slow corner (1.487, 1.484 and
       1.518 ns at the fast corner). The run record's 0.34 to 0.58 ns of
       later launch pairs the late launch arrival with the early capture
       arrival, which is the setup side of the derates. On the hop from
       ``u_link_rx_b.error_count_gray[1]`` to
       ``u_config.row_tolerance[2]`` (chain 6) the capture clock arrives
       later than the launch clock (early to late arrival 3.339 to
       3.748 ns against 3.278 to 3.681 ns at the slow corner). Sign-off reads the four hops at
       +0.160 to +0.241 ns at the fast corner and +0.493 to +0.787 ns at
       the slow corner, below the record's 0.22 and 0.60 ns. The walk does
       not rule out a hop from a core flop into a link flop either. It
       avoids one only because each link domain is longer than a chain
       and so meets a cut, and the turn puts both of its shares at chain
       heads.
     - note
     - No lockup latch is needed. The hops are timed in shift at the tree
       stage and in the routed ECO, and their hold comes from the repair,
       not from the mux. The run record's reasoning and figures should be
       corrected, and it should say that a hop into a link flop would
       take hold cells like any other hop.
     - sign-off's slack check in shift and capture
   * - 28
     - Finding 22 has no fix. Its fix column reads "FIX22". The run record
       "Clock gates by load condition" describes the fix, a routed ECO
       that repairs whenever hold is short of its margin, and the ECO
       still works so with a margin of 0.115 ns in every mode.
     - minor
     - Finding 22's fix is written in, with the release 1.1 layout's
       shift hold at sign-off.
     - this document

The following cases found no fault:

- Chains and pads. On the final layout each chain runs from its pad to
  its scan output through buffers, inverter pairs and delay cells. Chains
  0 to 3 enter on ``link_a_data[0]`` to ``[3]``, chains 4 to 7 on
  ``link_b_data[0]`` to ``[3]``, and chain k leaves through
  ``u_scan_out_k``, which the result multiplexer gives ``result_data[k]``,
  as the pinout states. Five chains hold 2,041 flops and three 2,040,
  16,325 in all, which is every scan flop. Every chain ends on a core_clk
  flop that is no synchronizer's first stage. The segments are cut by
  count, so a leaf or gate group larger than a chain's share only moves a
  cut, and a half that lay far from its pads would only lengthen the heads.
- Shift. ``make own-scan-shift`` passes on the final netlist (8 chains,
  2,296 edges at 40 ns) and reads the lengths from the tree stage's log,
  the stitch that is built. A chain one flop shorter than its logged
  length fails it (finding 26). Two chains swapped at their heads or scan
  outputs, or a broken hop, would fail it too, since each chain carries a
  stream of its own and the lengths are compared exactly (read, not run).
  Every clock gate is open in shift (``scan_en & scan_mode``), and the hops
  across gate groups (2,109 in the run record) are timed in shift and
  repaired there.
- Capture and BIST. Capture holds scan_en at 0, so no scan path is timed
  and the order changes nothing. Functional and BIST timing leave scan_en
  free, so the hops are timed at 115 MHz there too. The heads of chains 1,
  2, 5 and 6 are link flops, whose paths from the link data pads keep
  +1.29 ns of setup or more in func at the slow corner.
- Clock skew. ``make own-clock-skew`` passes in every mode and corner.
  In shift, with the link domains on core_clk, the skew is 0.478 ns at the
  slow corner and 0.202 ns at the fast corner against 0.6 ns.
- Timing of both changes together. Sign-off's slack check passed 84 of 84
  items, with worst setup +0.313 ns (func, slow, ``result_data[1]``) and
  worst hold +0.069 ns (func and bist, fast), +0.082 ns in shift and
  capture at the fast corner and +0.178 ns at the slow corner. The test
  mode ends that finding 22 was about are still repaired, since the ECO's
  trigger and its one margin cover every scene.
- The router's option. On the same routed database the ECO with the option
  found 140 ends under its margin of 0.115 ns and added 146 hold buffers,
  where the scan order layout's ECO without it, at 0.1 ns, added 1,466.
  The option does what the tool include says.

This review did not run a whole sign-off, the gate-level bench, the
equivalence check, DRC, LVS, power or IR, and it did not compare the
typical corner end by end. The trace of the chains and the reading of the
clock arrivals used scripts kept in the build folder, not committed.

Frame counts in the matcher
---------------------------

The cases below failed on the release 1.2 RTL, with the two links at most
one frame apart. Each ordered two-bit frame numbers modulo 4 with nothing
keeping the compared items within two frames of each other. The fix for
all of them is the frame count of the interface, sections Link words and
Matching, kept in four bits in the matcher and the A pending queue, with
a live bit in each window entry. The unit bench cases named below fail on
the release 1.2 matcher and pass on this one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - B runs one frame ahead of A. In frame 0, B has one cluster at
       columns 10 to 20, rows 1 and 2, and A one at columns 200 to 210.
       Frames 1 to 3 hold a one-pixel A cluster each and no B cluster. In
       frame 4 (number 0 again) A has a cluster at columns 10 to 20, rows
       1 and 2, and B none. The chip sends it as a particle with B sum
       642, matched with B's cluster of frame 0, because entries left the
       window only when newer ones loaded.
     - serious
     - A window entry is live only when it loads in the reference's frame,
       and every entry is retired when the reference moves to another
       count or a status token leaves. A compare waits one cycle after
       such a move.
     - matcher unit bench (entries four and sixteen frames old, with and
       without status tokens), ``+test=directed`` with model case
       ``frames`` (the same place four frames later)
   * - 30
     - A is in frame 1 and B in frame 2. A's marker 2 closes 46 one-pixel
       clusters, of which 32 wait in the A pending queue. While the
       matcher works through them, B sends its marker 0 and A its marker
       3. The pending frame-1 cluster is then three numbers behind B's
       progress, which read as older, so it waited for good. 10 cluster
       records came out and no status record, and a third status token
       would have found the reserved entries taken. The input lies outside
       the links' rule as it now stands, because B's markers 3 and 0 come
       before A's markers 2 and 3, and the markers come less than 12 us
       apart. The chip case ``behind`` keeps it, with both channels
       synchronizing on number 0, and requires every kept record and
       every status record with no further input.
     - serious
     - The compare reads channel B's progress and the A cluster as frame
       counts, so B four counts on is newer. The interface states the
       distance over which counts are exact and what the chip does past
       it.
     - matcher unit bench (an A cluster three frames behind channel B)
   * - 31
     - B's FIFO is full after a row under 128 teeth and 35 rows at the
       link rate, so its marker 2 is held and marker 3 dropped, while A
       sends both. B's frame-1 cluster closes after A's labeler has
       reached frame 3, two numbers behind, which neither loaded nor read
       as older, and it held back every later B cluster. All six A
       clusters of frames 0 and 1 came out unmatched, against six
       particles with the markers sent apart.
     - serious
     - The B queue's head is read as the latest frame of channel B with
       its number, which is exact up to three frames behind B, so the
       cluster loads as older at once. At its next marker B's count
       takes the skip and meets A's again.
     - matcher unit bench (a B cluster two frames behind A after a
       skipped number, a B head three frames behind B)
   * - 32
     - B's labeler still holds its marker 2 in the link FIFO while A's
       has passed marker 3, so a pending A cluster of frame 3 is two
       numbers ahead of B's progress, which read as newer. The cluster was
       compared before B's clusters of frame 3 had loaded and came out
       unmatched.
     - moderate
     - As for 30. The cluster waits until B's count passes its own.
     - matcher unit bench (an A cluster two frames ahead of channel B)

Review of the frame count rule
------------------------------

The frame count rule of the interface, sections Link words and Matching,
was reviewed against every rule that the interface and the integration
notes then set for legal input. None of them set a shortest frame, so
frames of markers alone were legal. The cases were worked on the
documents. The fixes of findings 33 and 37 were checked on the RTL, and
the unit bench cases named below fail on the matcher of findings 29 to 32
and pass on this one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - A's detector is in frame 2 and B's in frame 3 when ``rst_n`` is
       pulsed. A synchronizes on its marker 3 and B on its marker 0, sent
       after it. Each count started at its own marker's number, so B read
       four frames behind A until the next reset. Both then send a cluster
       at columns 10 to 20, rows 0 and 1, in the frame numbered 0. B's
       cluster moved in as older and never took part, and A's waited until
       B's count reached 4, four frames later, to meet B's clusters of
       that frame. Meanwhile 32 A clusters waited and later ones were
       dropped as A pending full. With A on 0 and B on 3, B read three
       frames ahead, every A cluster came out unmatched and the B queue
       filled. The chip testbench's cases all start both links on the
       same number, which this does not affect.
     - serious
     - The channel that synchronizes second starts its count at the
       other's count plus (n - c) mod 4 read from -1 to 2, with channel A
       first when both start in one cycle. Nothing loads and nothing is
       compared until both have synchronized, and a start keeps the
       matcher busy so that its gate is open. The links' rule (finding 35)
       keeps the other channel's count within that range.
     - matcher unit bench (first markers on 3 and 0 and on 0 and 3 with
       either channel first, both in one cycle on 3 and 0 and on 3 and 1,
       no load or compare before B starts, busy on a start)
   * - 34
     - Both links are in frame 1 and B's link FIFO is full. B sends its
       markers 2, 3, 0 and 1 on consecutive link cycles, and A its markers
       2, 3 and 0, each after B's of the frame before. B's receiver holds
       marker 2 and drops 3, 0 and 1, so at B's next marker 2, of the
       sixth frame, B's count stays four behind A's. A's cluster of that
       frame waits, B's partner loads as older, and with the links idle
       the remaining records never come out. The statement that later
       markers put the channel right again was false for four dropped
       markers.
     - serious
     - No receiver change. Under the marker spacing of finding 35 a marker
       is held for at most about 1.2 us, so legal streams drop none. The
       interface, section Link FIFOs and overflow, now states that the
       count follows a jump of up to three numbers, and that with three to
       six markers dropped in a row it falls four frames behind until
       reset, with what the records then show.
     - the derivation in the specification, section Lag of channel B; no
       test, since the input is outside the links' rule
   * - 35
     - Short legal frames. B's cluster K (columns 10 to 20, rows 0 to 3)
       waits in the B queue in frame 0, while A's frame 0 ends with a row
       of 128 one-pixel runs, a run over columns 0 to 255 and directly
       A's marker 1. The markers B2, A2, B3, A3 and B0 then follow on
       consecutive link cycles. Once B's count is 4, K reads as count 4,
       so A's bar cluster is compared unmatched instead of as pattern with
       ratio 11, and A's cluster at K's place in its frame 4 matches K with
       ratio 255 instead of coming out unmatched. In a second case 32
       pending A clusters of frame 0 wait while the links exchange empty
       frames up to B's count 8 within about 20 core cycles, which reads
       as older, and the remaining records never come out.
     - serious
     - The links' rule in the interface, section Link words, and in the
       integration notes now asks for frame markers at least 12 us apart
       on each link. The specification, section Lag of channel B, derives
       it from a labeler lag of about 450 core cycles and a drain of 800
       (32 compares of 15 cycles, two status records that wait for the
       result FIFO and 256 loads), 1,250 core cycles in all. Twice the
       spacing keeps every queued B cluster within three frames of
       channel B and every pending A cluster compared before channel B is
       four frames past it. The compare rate was measured with the
       matcher and classifier alone, 480 cycles for 33 compares.
     - the derivation in the specification, section Lag of channel B. The
       chip testbench's cases put markers closer than 12 us but carry
       little load, and the reference model checks that their records are
       the same at several clock phases and link periods
   * - 36
     - A's frame 0 holds 40 isolated one-pixel runs in row 0, so 32
       clusters wait and 8 are dropped as A pending full. A's marker 1
       queues a token. B's frame 0 ends with a row under 128 teeth and a
       bar, which keeps B's labeler busy for about 130 cycles, while
       markers A2, B2, A3, B3 and A0 follow on consecutive link cycles.
       The third and fourth tokens find the 34 entries held. The documents
       did not say whether they are lost, counted or waited for, and gave
       the queue as 32 entries in one place and 34 in another.
     - serious
     - No change to the queue. The interface, section Matching, now states
       that a token which finds all 34 entries held is dropped, counted
       as A pending full and sends no status record, and that the labeler
       never waits. Clusters may take 32 of the 34 entries. The marker
       spacing of finding 35 keeps at most two tokens waiting.
     - ``tb_fifo`` (two entries kept for tokens, a third token and a
       cluster dropped and counted)
   * - 37
     - The documents did not say when a channel's progress moves against
       the closures of the same row end or marker. A's cluster X at
       columns 10 to 20, rows 0 and 1, ends its frame directly before the
       marker, and B's cluster Y at the same place takes part. If A's
       count moved on before X was queued, Y would stop taking part for
       good and X would come out unmatched. On channel B, a row end or
       marker seen before its closures reach the B queue would let a
       compare run without its partner.
     - moderate
     - No RTL change. Closures, the status token and the progress leave
       the labeler's record unit in stream order, one per cycle. The A
       pending queue shows a push in the next cycle and the B queue counts
       it as not empty in the next cycle, while the matcher registers the
       progress a cycle after it leaves the labeler. The interface, section
       Matching, now states that a row end or marker moves the progress
       only after its closures and token are queued or dropped.
     - read in ``ccf_labeler_record``, ``ccf_fifo``,
       ``ccf_cluster_queue`` and ``ccf_matcher``; no test of its own
   * - 38
     - The interface said that a queued B cluster waits only while it is
       not older than the reference. It also waits while a status token
       is the oldest pending entry.
     - minor
     - The section Matching now lists every wait of the B queue's head:
       no reference (a channel not yet synchronized, or a status token
       oldest), a compare running, or a head not older than the
       reference.
     - documents only
   * - 39
     - The row of finding 30 gave case 2b as failing under the links'
       rule, but B's markers 3 and 0 come before A's markers 2 and 3.
     - minor
     - The row now says that the input lies outside the links' rule and
       what the chip does with it.
     - ``+test=overload`` with model case ``behind``
   * - 40
     - The section Result port promised a status record at each frame
       marker of link A, including markers that the receiver drops.
     - minor
     - The status record is now sent at each marker that the receiver
       keeps, except the first after reset and one whose token is lost.
     - documents only
   * - 41
     - The figure of 34 entries or about 1,000 core cycles for an A
       cluster's wait was not derived.
     - minor
     - Replaced by the derivation of finding 35.
     - the specification, section Lag of channel B
   * - 42
     - Nothing bounded the time before the second channel synchronizes. A
       link synchronizes only on a row end directly followed by a marker,
       and a detector could end its first frames with runs. B synchronizes
       at frame 0 with a cluster at columns 10 to 20, rows 0 and 1, while
       A's markers 0 to 3 follow runs. A synchronizes at B's count 4, B's
       queued cluster is read as count 4, loads and matches A's box of
       frame 4 as a particle (ratio 255, B sum 642). With 32 A clusters
       pending before B synchronizes, A's third token finds 34 entries
       held and frame 2's status record is lost, and with B eight frames
       late its count reads as older and the records stall.
     - serious
     - The links' rule now asks that each link's first frame marker after
       reset directly follows a row end. By the order of the links the
       second channel then synchronizes at most one marker after the
       first, so at most one status token and one frame of clusters wait
       for it (interface, section Link words; integration notes;
       specification, section Lag of channel B).
     - model cases ``sync_b_ahead``, ``sync_a_ahead`` and ``sync_lag`` in
       ``+test=directed``
   * - 43
     - The derivation of the queued B clusters' bound counted from link
       A's marker alone and asked for 2T, but B's progress must pass the
       frame as well, and B's marker can come late in the window that
       the links' order leaves.
     - minor
     - The derivation now starts one labeler lag after the later of the
       two links' markers and shows that both come at least T before
       channel B reaches four frames on. T above 1,250 core cycles still
       holds.
     - the specification, section Lag of channel B
   * - 44
     - Past the links' rule the interface said that a B cluster four
       frames behind channel B waits at the head of the B queue, but it
       also loads and can match once the reference is of the count that
       it is taken for, as in finding 42.
     - minor
     - The interface, section Matching, now states both outcomes.
     - documents only

The review found no fault in these parts of the rule:

- The participation bit of a window entry, set only when it loads in the
  reference's frame and cleared for good when the reference moves or a
  status token leaves.
- The reference never returns to an older count, given the order of
  finding 37.
- The exception for A's frame marker closing in label order.
- No reference while a status token is oldest, which lasts at most about
  32 core cycles and stalls nothing.
- The head's count from B's count, exact for distances up to 3.
- A single dropped marker, a skip of two or three numbers.
- The window evicted definition, also with r = 0.
- Markers that repeat the frame number.

A second review of the revised text closed findings 33 to 41 while both
channels are synchronized and found findings 42 to 44. It checked both
marker-spacing arguments, the counts compared staying within 3 of each
other, records and status records coming out with the links idle after
their markers, tokens flowing while only tokens are pending, window entries
across token and progress references, ``rst_n`` in mid-traffic with each
channel synchronizing at its first or second marker, and that no run or
configuration word can form a false synchronization pair. It did not check
the RTL beyond the matcher's count, head and issue lines, the model or the
benches, the labeler lag by measurement, a merged row-end entry's timing,
configuration changes in mid-stream, or the result FIFO when ``rst_n``
arrives in the middle of a record.

The first review did not check the RTL, the reference model, the loader's
overlap with a running compare, the loader's rate, configuration changes
in the middle of a stream, or channel B's labeler lagging channel A by
nine or more counts through markers queued in B's link FIFO. The labeler
lag of 450 core cycles in the derivation is an estimate from the
specification's stall figures and was not measured. For this change the
unit benches of the matching side ran in the simulator and in Verilator,
and sign-off's design and bench checks passed. Mutants, coverage, the
gate-level bench and the layout were not run.
