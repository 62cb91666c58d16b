Release notes
=============

Release 1.3
-----------

Release 1.3 is the same chip with four faults of release 1.2 mended: the
same ports, pads, outline, SRAMs and window depth, with the labeler's
closures, the matcher's frame ordering and the status counts changed in
the RTL, scan_en timed in the scan modes, and the documents' rules that a
reader had to guess written out. Its figures come from its release run:
one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
1742fc7 into an empty build folder, its ``runs/signoff.csv`` committed as
commit 3e8f332, then the release bars, ``make views`` and ``make pinout`` on
the same build (run record "Release run 1.3"). Commits after 1742fc7
change documents and run records only.

The chip is not signed off. In the release run the sign-off command gave
SIGNOFF PASS on huacho_ccf, with all 29 checks passed in the four modes
func, shift, capture and bist, the extra DRC rules included. The project's
own power check missed the virus ratio, and two items stay listed in
``signoff/pending``. The sign-off command's release bars (``signoff run
--release``) then ran on the same build against the committed
``runs/signoff.csv`` and gave SIGNOFF PASS on all 30 checks, the record
check included. The kit's antenna deck found no marker in any of its 31
rules on the release GDS. ``make views`` wrote and read back every view in
32 s, and ``make pinout`` reproduced the committed pinout exactly. Two
targets of release 1.2 are missed on this layout: repair buffers, as in
release 1.2, and sustained power (section "Targets of release 1.2 on this
layout").

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- Closures (labeler record unit): a closure read no longer goes to the
  memory while a read-modify-write of the same label still waits to be
  written, and reads are told apart by the parity of the writes loaded,
  so a run discarded for want of a label cannot make two runs share a
  tag. A cluster closed directly by a frame marker after its last run had
  lost that run (pixels 38, peak 15, sum 2557 for 43, 63 and 3190).
- Frame ordering (matcher): each channel keeps a frame count, both from
  one origin, in place of comparing two-bit numbers modulo 4; the B
  queue's number is read against channel B's count; a window entry takes
  part only while it is of the reference's frame. The links' rule now
  keeps the two links within one frame, their markers at least 12 us
  apart and each link's first marker after reset behind a row end
  (interface, sections Link words and Matching). An entry four frames old
  had been matched, an A cluster three numbers behind channel B had
  waited for good, and a skipped number had blocked the B queue for two
  frames. Two reviews of the rule are findings 29 to 44 of the design
  review.
- Status counts: a status record's counts include the events of the cycle
  before it is formed, so the drop of the frame's last cluster record is
  counted in that frame's own record (it had come one record late).
- scan_en: the shift constraints time it as data into every scan enable
  and clock-gate test enable at both corners, the functional mode bounds
  it into the link clocks at 16 ns, and the post-tree stage gives the
  link branches of scan_en a delay chain sized in shift (run record
  "scan_en timed in shift"). On release 1.2, 4,720 such pins missed hold
  by up to 2.25 ns when timed so.
- Tests: the chip testbench plays model cases for each fault (``closure``,
  ``aged``, ``frames``, ``order``, ``sync_b_ahead``, ``sync_a_ahead``,
  ``sync_lag`` in the directed run, ``behind``, ``skip`` and ``burst`` in
  the overload run), each failing on release 1.2's RTL; the reference
  model orders frames by the counts; the labeler, matcher and status unit
  benches have cases of their own; the bist run counts done from the rise
  of rst_n.
- Documents: a link clock runs at 100 MHz at most, and the figures that
  assume one word per core cycle say that this lies above the rated link
  rate; a configuration write applies before the clusters that its row end
  or marker closes; the matcher compares one A cluster every 15 core
  cycles, and what that drops; the link clock edge of the first word after
  reset; BIST done from the 10,252nd rising edge of core_clk after rst_n
  rises; what the status counts cover.
- Flow: the clock tree limit is 0.40 ns, since at 0.35 ns the tree of the
  mended RTL left the core skew at 0.605 ns; the routed stages read a
  violation place written with spaces inside its brackets (run record
  "Repairs in one layout").

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Cells, power and slack (``make layout-report``, ``make own-power``, sign-off)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - clock tree buffers and inverters
     - 6,932
     - 8,196
   * - clock gates
     - 2,057
     - 2,092
   * - hold cells, every delay gate counted
     - 1,439
     - 2,113
   * - repair buffers outside the delay gates
     - 10,924
     - 11,319
   * - registers
     - 16,325
     - 16,385
   * - logic cells (sign-off size)
     - 61,994
     - 62,087
   * - placed cells (sign-off placement)
     - 83,507
     - 85,797
   * - utilization after placement, final layout
     - 51.4%, 52.7%
     - 51.6%, 53.4%
   * - sustained, virus, idle standard-cell power (mW)
     - 28.17, 33.23, 2.26
     - 29.01, 34.27, 2.53
   * - clock part of the sustained power (mW)
     - 13.74
     - 14.57
   * - setup slack, func and bist (slow)
     - +0.128, +0.214 ns
     - +0.414, +0.470 ns
   * - setup slack, shift and capture (slow)
     - +23.987 ns
     - +23.268 ns
   * - hold slack, every mode (fast)
     - +0.091 ns
     - +0.081 ns
   * - static drop at the virus load with the SRAM charge
     - 0.60% VDD, 0.52% VSS (137.23 mW)
     - 0.60% VDD (7.22 mV), 0.53% VSS (6.33 mV) (138.25 mW)
   * - current density, least margin
     - 58.4%
     - 42.6% (Metal1 rail)
   * - core clock skew (own check, slow), sign-off clock skew
     - 0.478 ns, 0.400 ns
     - 0.457 ns, 0.506 ns
   * - DRC markers
     - 0 with the extra rules (869 Pad.fR markers inside the kit's pads)
     - 0 with the extra rules (the same 869 Pad.fR markers)
   * - antenna markers, kit's deck on the chip GDS
     - 0 in all 31 rules
     - 0 in all 31 rules (2,326 s)
   * - LVS
     - clean
     - clean
   * - coverage, mutants
     - 98.2% and 97.3%, 26 of 30 and 17 of 20
     - 99.2% and 98.2%, 26 of 30 and 17 of 20

Targets of release 1.2 on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mended RTL's clock tree is deeper: the tree builder put labeler A's
map gates 29 to 31 cells below the pad, where release 1.2 had them at 20
and 21, and its latency rose from 3.5 to 3.9 ns to 3.9 to 4.3 ns at the
tree stage. That costs 0.83 mW of clock power and, through the longer
paths that the derates apply to, 447 hold cells on other data paths at
the global route, against 101. The cause of the larger latency was not
found (run record "Repairs in one layout").

.. list-table::
   :header-rows: 1

   * - target of release 1.2
     - release 1.3
   * - sustained standard-cell power not above 28.42 mW
     - 29.01 mW, missed (under the 31 mW of release 1.1)
   * - at most 2,500 hold cells
     - 2,113, met
   * - at most 10,000 repair buffers
     - 11,319, missed, as in release 1.2 (10,924)

Listed open
~~~~~~~~~~~

The virus power ratio (1.18 against 1.3, 34.27 against 29.01 mW), the
window density and the link unit bench's test enable run stay listed as
in release 1.2, with the same causes.

Not checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The links' rule on marker spacing (12 us) is a sufficient bound derived
  from estimated rates. The labeler lag of 450 core cycles in it was not
  measured, and most chip bench cases send markers closer than that, as
  the specification allows for light traffic.
- A receiver that drops three or more markers in a row, and a channel
  whose count falls four frames behind, have no test; the interface
  states the outcome.
- Everything listed under "Not checked in release 1.2".
- No silicon exists.

Release 1.2
-----------

Release 1.2 is the same chip with physical verification finished and
fewer hold and repair cells: the same ports, pads, outline, SRAMs, window
depth, RTL and function, with the scan chains stitched again after the
clock tree, a routed hold ECO with a measured margin, planned buffer trees
for the static nets, a recovery stage after routing and a clock tree of
smaller cells. Its figures come from the second release run of this
release: one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit 43b1a30 into an empty build folder, with the kit's extra DRC
rules in the sign-off command's drc check and the kit's antenna deck
among the own checks, its ``runs/signoff.csv`` committed as commit
31f28d4, then the release bars, ``make views`` and ``make pinout`` on the
same build (run record "Release run 1.2, second record"). The first
release run, from commit c6c0dcd, recorded an earlier layout of this
release that missed two targets (run record "Release run 1.2"); its
figures stand in the tables below as "1.2, first record". Commits after
31f28d4 change documents, run records and the routed ECO's route retry,
which a route that clears in its first retry, as this layout's does,
never reaches: the flow of the later commit, run again from the global
route on the candidate build's earlier stages, wrote a routed and a
final database byte for byte the release layout's.

The chip is not signed off. In the release run the sign-off command gave
SIGNOFF PASS on huacho_ccf, with all 29 checks passed in the four modes
func, shift, capture and bist, the extra DRC rules included. The
project's own power check missed the virus ratio, and two items stay
listed in ``signoff/pending``. The sign-off command's release bars
(``signoff run --release``) then ran on the same build against the
committed ``runs/signoff.csv`` and gave SIGNOFF PASS on all 30 checks,
the record check included. The kit's
antenna deck found no marker in any of its 31 rules on the release GDS. ``make views`` wrote and read back every view in 37 s, and ``make
pinout`` reproduced the committed pinout exactly. One
target of this release is missed: repair buffers (section "Missed
targets of release 1.2").

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- Scan order: the clock tree stage stitches the eight chains again in
  clock leaf order before any of its repairs, with the chains kept
  balanced and their head and tail pads unchanged (run record "Scan
  chains in clock leaf order"). Hold cells on shift hops fell from 2,512
  to 8.
- Routed hold ECO: its margin is 0.115 ns, the measured worst difference
  between the flow's and sign-off's hold slack at the fast corner
  (0.093 ns) plus 0.02 ns, and it repairs only the ends under it, in
  place of padding every end to 0.1 ns (run record "Routed ECO hold
  margin"). The ECO's hold cells fell from 2,136 to 121.
- Repair buffers: the fanout, slew and capacitance limits come from the
  cell tables, reset, scan_en and the other static nets get planned
  buffer trees, the setup repair behind placement only sizes, swaps and
  removes buffers, the tree stage's setup repair changes only the cells
  of failing paths, and a recovery stage after routing removes buffers
  on paths with setup margin (run records "Repair buffers by cause" and
  "Layouts of release 1.2").
- Physical verification: the sign-off configuration runs the kit's extra
  DRC rules in every run, the fill no longer leaves GFil.j, M2Fil and
  neck markers, the routed ECO and the recovery stop when their routing
  pass leaves a violation, and ``make own-checks`` runs the kit's antenna
  deck on the chip GDS (run record "Extra DRC rules and the antenna deck
  on the chip GDS").
- Reports: ``make layout-report``, ``make hold-cells`` and ``make
  hold-difference`` rebuild the cells by group, tree level and gate
  group, hold cells by stage and class, repair buffers by cause and the
  flow-to-sign-off hold difference from a named layout.
- Pinout: the BIST done and fail pads are traced from their flops through
  the result multiplexer, and ``make own-bist-pads`` reads both pads in
  bist mode on the final netlist, once with a stuck SRAM bit so that fail
  must rise. The chip bench's bist run reads done on ``result_data[0]``
  and holds fail low on ``result_data[1]``, but never sees fail high;
  the own check does, and the pinout names it for both pads.
- The scan stitch and the tree stage share one walk of the clock sources.
- Design review of the scan order and the ECO margin: findings 23 to 28
  in the huacho-ccf design review, each with its fix.
- Clock tree (after the first record): the tree is built from the kit's
  buffers and inverters of 1 to 8 units, since the 16-unit cells drove at
  most 143 fF and drew a tenth of the tree's power, and SRAM clock pins
  that the tree reaches more than 20 ps before every register of
  core_clk get a buffer ahead, so that the core skew keeps its limit
  (run record "Clock tree cells, SRAM clock pins and slew into the
  macros"). The tree draws 10.26 mW in the sustained run, against 10.78.
- Routed ECO (after the first record): nets into macro inputs over the
  slew limit less ``SLEW_MARGIN`` on the extraction get their driver
  sized up or a buffer, a route that leaves violations routes the nets
  that they name again, and the router's antenna repair runs after the
  ECO's routes until the antenna check is clean; each stops the stage on
  what is left.
- Reports (after the first record): ``make wire-rc`` compares the routed
  wires' resistance and capacitance with the platform's estimates, and
  the layout report counts the scan enable delay chain's cells as hold
  cells also where a repair has sized them into buffers.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Cells by group on the final layout (``make layout-report``)
   :header-rows: 1

   * - group
     - release 1.1
     - 1.2, first record
     - release 1.2
   * - clock tree buffers and inverters
     - 6,639
     - 6,826
     - 6,932
   * - clock gates
     - 2,057
     - 2,057
     - 2,057
   * - hold buffers and delay gates, by name
     - 4,102
     - 1,467
     - 1,417
   * - hold cells, every delay gate counted
     - 4,135
     - 1,509
     - 1,439
   * - repair buffers by name, planned trees included
     - 13,995
     - 11,064
     - 10,943
   * - registers
     - 16,325
     - 16,325
     - 16,325
   * - logic and tie cells
     - 45,689
     - 45,796
     - 45,797
   * - logic cells (sign-off size)
     - 61,994
     - 61,994
     - 61,994
   * - placed cells (sign-off placement)
     - 88,837
     - 83,566
     - 83,507
   * - utilization after placement, final layout
     - 51.2%, 53.8%
     - 51.4%, 52.8%
     - 51.4%, 52.7%

.. list-table:: Hold cells by class and repair buffers by estimated cause
   :header-rows: 1

   * - class or cause
     - release 1.1
     - 1.2, first record
     - release 1.2
   * - hold cells on shift hops between chain flops
     - 2,512
     - 8
     - 12
   * - hold cells on SRAM functional inputs
     - 553
     - 464
     - 539
   * - hold cells on SRAM BIST inputs
     - 386
     - 376
     - 326
   * - hold cells behind the link data pads
     - 233
     - 244
     - 295
   * - hold cells on scan enables
     - 0
     - 52
     - 15
   * - hold cells on reset
     - 5
     - 27
     - 30
   * - hold cells on other data paths
     - 441
     - 336
     - 219
   * - hold cells in the scan enable delay chain
     - 5
     - 2
     - 3
   * - hold cells of the routed ECO
     - 2,136
     - 121
     - 125
   * - repair buffers for the fanout limit
     - 12,177
     - 9,420
     - 9,388
   * - repair buffers for slew and capacitance
     - 81
     - 76
     - 71
   * - repair buffers for timing
     - 1,737
     - 1,568
     - 1,484

.. list-table:: Standard-cell power at the typical corner (mW), ``make own-power``
   :header-rows: 1

   * - run
     - release 1.1
     - 1.2, first record
     - release 1.2
   * - sustained
     - 28.42
     - 28.70
     - 28.17
   * - virus
     - 33.61
     - 33.87
     - 33.23
   * - idle
     - 2.55
     - 2.65
     - 2.26
   * - virus ratio, idle ratio
     - 1.18, 9.0%
     - 1.18, 9.2%
     - 1.18, 8.0%

.. list-table:: Sign-off worst slack by mode, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - mode
     - setup, release 1.1
     - setup, 1.2 first record
     - setup, release 1.2
     - hold, release 1.1
     - hold, 1.2 first record
     - hold, release 1.2
   * - func
     - +0.321
     - +0.382
     - +0.128
     - +0.086
     - +0.064
     - +0.091
   * - shift
     - +24.395
     - +24.292
     - +23.987
     - +0.093
     - +0.064
     - +0.091
   * - capture
     - +24.395
     - +24.292
     - +23.987
     - +0.093
     - +0.064
     - +0.091
   * - bist
     - +0.459
     - +0.404
     - +0.214
     - +0.086
     - +0.064
     - +0.091

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2, first record
     - release 1.2
   * - static drop at the virus load with the SRAM charge
     - 0.60% VDD, 0.52% VSS (137.61 mW)
     - 0.60% VDD (7.21 mV), 0.52% VSS (6.21 mV) (137.87 mW)
     - 0.60% VDD (7.18 mV), 0.52% VSS (6.18 mV) (137.23 mW)
   * - core clock skew (own check, slow), sign-off clock skew
     - 0.554 ns, 0.417 ns
     - 0.465 ns, 0.445 ns
     - 0.478 ns, 0.400 ns
   * - DRC markers
     - 0, without the extra rules
     - 0 with the extra rules (869 Pad.fR markers inside the kit's pads noted by sign-off, listed below)
     - 0 with the extra rules (869 Pad.fR markers inside the kit's pads noted by sign-off, listed below)
   * - antenna markers, kit's deck on the chip GDS
     - 0 (run after the release)
     - 0 in all 31 rules (3,398 s)
     - 0 in all 31 rules (2,454 s)
   * - LVS
     - clean
     - clean
     - clean
   * - coverage, mutants
     - 98.2% and 97.3%, 26 of 30 and 17 of 20
     - 98.2% and 97.3%, 26 of 30 and 17 of 20
     - 98.2% and 97.3%, 26 of 30 and 17 of 20

The release 1.1 slack per mode is from a sign-off slack run on its
layout (run record "Routed ECO hold margin"), and its hold cells and
repair buffers by class from ``make layout-report`` on the same layout
rebuilt at commit 2ff5647.

Missed targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It has no check of its own, so it is not a row of ``signoff/pending``.
Sustained standard-cell power, missed in the first record (28.70 mW), is
met on this layout (28.17 mW against at most 28.42 mW), and so are the
hold cells (1,439 with every delay gate against at most 2,500).

.. list-table::
   :header-rows: 1

   * - target
     - best figure
     - cause
   * - at most 10,000 repair buffers
     - 10,924 on the release layout (10,943 by name with 19 delay gates);
       10,878 on a trial that moved nothing else, and 10,564 on one that
       took 147 more tree cells and 449 more hold cells; none kept
     - Under the fanout limit of 8 the release layout's trees need at
       least 7,870 buffers. Of the 3,073 cells above that floor, 995 sit
       on SRAM input nets, mostly the BIST unit's address, data and
       control bits that reach all nine SRAMs over up to 6 mm of wire,
       where the SRAMs' 0.595 ns slew limit asks for repeaters that the
       floor does not count; 163 are inverters that their leaves need for
       their logic. Trees planned again on the routed slack mostly fell
       short of hold or took no fewer cells, and the placement's trees
       rebuilt on the kit's wire resistance came out no closer to the
       floor (run record "Repair trees after routing").

Listed open
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - virus power ratio (at least 1.3)
     - 1.18 (33.23 against 28.17 mW)
     - Both runs clock the same registers, and the labelers are at their
       link-rate ceiling in both. Most of what is left in both runs is
       the clock tree above the gates by load condition.
   * - window density
     - 8 entries
     - The window holds every partner only up to two B closures a row at
       D = 2 (specification, section Window depth).
   * - link unit bench, test enable run
     - fails, a listed miss
     - The FIFO entries have no data enable below their gates (design
       review, finding 20). The chip raises the test enable only in shift.

The kit's own pads break the recommended bond pad exit rule Pad.fR
("6.9. Pad.fR_Mn : Min. recommended Mn exit length is 7.0 um" in the
kit's deck) where each bond pad meets its I/O cell. The sign-off command
notes these 869 markers and does not count them; they lie inside the
kit's pad cells. ``make pad-markers`` lists them from the release run's
drc results in ``doc/pad_markers.rst``, by rule with the kit's text, by
I/O cell and by pad: all 70 pads carry them (8 to 32 a pad, 489 of them
on Metal2), and each lies inside its own pad's bond pad or I/O cell. They
follow from the kit's bond pad drawn against the kit's I/O cell, and
are not fixed.

Not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's RTL check still rests 171 of 50,946 compare points on
  random cycles rather than a proof: the 25-bit products of the
  classifier and the window entries, and some labeler points that change
  from run to run. The project's equivalence step proves the two product
  units alone and the whole placed chip at its outputs and macro pins.
- Peak and RMS current in the grid, and the pads' own supplies.
- Parasitic corners other than the nominal one for the hand-off views,
  and the views beyond their read-back.
- The flow's hold slack at the typical corner, which is not among the
  flow's corners; sign-off's typical hold passed.
- No silicon exists.

Release 1.1
-----------

Release 1.1 is the same chip with lower power: the same ports, pads,
outline, SRAMs, window depth and function, with clock gates by load
condition in the RTL and a new clock tree stage for the scan enable. Its
figures come from one ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit 2ff5647 into an empty build folder, then the release
bars and ``make views`` on the same build (run record "Release run 1.1").
Commits after 2ff5647 change only documents and run records. Two
earlier starts of the release run failed (a netlist name clash, and a die
that the floorplan had sized again), and the run record gives both.

The chip is not signed off. In the release run the sign-off command gave
SIGNOFF PASS on huacho_ccf, with all 29 checks passed in the four modes
func, shift, capture and bist. The project's own power check missed the
virus ratio, and two items stay listed in ``signoff/pending``.
The sign-off command's release bars (``signoff run --release``) then ran
on the same build against the committed ``runs/signoff.csv`` and gave
SIGNOFF PASS on all 30 checks, the record check included. ``make views``
wrote and read back every view in 36 s.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Clock gates by load condition (specification, section Clock gates by
  load condition): one per link FIFO entry below the storage gate, one on
  each labeler map register and a window gate in the matcher, 135 gates
  with the unit gates' test enable. The design review of the change found
  three faults, and the table in the huacho-ccf design review gives the
  fix or the reason for none.
- The clock tree stage gives the link domains' scan enables their own
  branches from the scan_en pad and puts one chain of four delay cells at
  the root of the core's, in place of 1,061 delay cells at the leaves
  (run record "Clock tree, hold cells and repair buffers").
- The routed ECO repairs hold whenever it is short of its 0.1 ns margin.
- The equivalence step proves the classifier and the window entry
  register by register and fails on any compare point that it does not
  prove (run record "Equivalence points of the products").
- The project's own checks compare the grid's current density with the
  technology LEF at 1.25 times the virus power, and the drop maps have a
  labelled scale (document "Power integrity").
- The hand-off views no longer include the SPEF corners from the kit's
  Magic-derived rules, which carry about four times the reference
  coupling (run record "Extraction corners of the hand-off views").

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell power at the typical corner (mW), ``make own-power``
   :header-rows: 1

   * - group
     - 1.0 sustained
     - 1.1 sustained
     - 1.0 virus
     - 1.1 virus
     - 1.0 idle
     - 1.1 idle
   * - labelers A and B
     - 11.48
     - 8.83
     - 11.32
     - 9.23
     - 0.00
     - 0.00
   * - link receivers A and B
     - 8.04
     - 4.50
     - 8.62
     - 6.04
     - 0.32
     - 0.32
   * - matcher
     - 0.22
     - 0.19
     - 0.54
     - 0.52
     - 0.00
     - 0.00
   * - other units
     - 0.66
     - 0.64
     - 1.39
     - 1.36
     - 0.45
     - 0.44
   * - clock tree buffers
     - 16.80
     - 10.79
     - 17.81
     - 12.47
     - 1.69
     - 1.72
   * - clock gates
     - 3.67
     - 3.46
     - 4.12
     - 4.00
     - 0.06
     - 0.06
   * - standard cells
     - 40.87
     - 28.42
     - 43.78
     - 33.61
     - 2.53
     - 2.55
   * - ratio to sustained
     -
     -
     - 1.07
     - 1.18
     - 6.2%
     - 9.0%

.. list-table:: Cells by group on the final layout
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - clock tree cells
     - 6,270
     - 6,639
   * - clock gates
     - 1,924
     - 2,057
   * - hold buffers and delay gates
     - 5,395 (3,372 and 2,023)
     - 4,102 (3,256 and 846), and 5 delay cells on scan_en
   * - repair buffers
     - 17,030
     - 13,995
   * - logic cells (sign-off size)
     - 70,325
     - 61,994
   * - registers
     - 16,325
     - 16,325

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup, all modes and corners
     - +0.362 ns (func, slow)
     - +0.321 ns (func, slow)
   * - worst hold, all modes and corners
     - +0.111 ns
     - +0.086 ns (func and bist, fast)
   * - static drop at the virus load with the SRAM charge
     - 0.64% VDD, 0.58% VSS (149.44 mW)
     - 0.60% VDD, 0.52% VSS (137.61 mW)
   * - core clock skew (own check, slow)
     - 0.495 ns
     - 0.554 ns
   * - utilization after placement, final layout
     - 53.0%, 55.6%
     - 51.2%, 53.8%
   * - die
     - 2,933.28 um
     - 2,933.28 um
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - coverage, mutants
     - 98.2% and 97.2%, 26 of 30 and 17 of 20
     - 98.2% and 97.3%, 26 of 30 and 17 of 20

The sustained target of this release, at most 31 mW of standard cells,
is met with 28.42 mW. The prediction before the layout run was 20.5 to
22.4 mW from the instance report and 29.7 mW from the third attempt's own
layout. The scan enable change of the clock tree stage cut the hold cells
by about a fifth but not the power, and none of the tree builder's
settings that were tried lowered the tree's power (run record "Clock
tree, hold cells and repair buffers").

Listed open
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - virus power ratio (at least 1.3)
     - 1.18 (33.61 against 28.42 mW)
     - Both runs clock the same registers, and the labelers are at their
       link-rate ceiling in both. The gates by load condition lowered
       both runs by about the same amount, so the ratio rose only from
       1.07. Most of what is left in both runs is the clock tree above the
       new gates.
   * - window density
     - 8 entries
     - The window holds every partner only up to two B closures a row at
       D = 2 (specification, section Window depth).

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules, and the stricter antenna deck.
- Sign-off's RTL check still rests 187 of 50,946 compare points on
  20,000 random cycles rather than a proof: the 25-bit products of the
  classifier and the window entries, and six points of the labelers
  (``u_labeler_a.u_parent.u_macro/A_REN``,
  ``u_labeler_a.touch_read_ptr[0]``, ``u_labeler_a.winner[0]``,
  ``u_labeler_b.held_label[0]``, ``u_labeler_b.scan_position[0]``,
  ``u_labeler_b.winner[0]``), which change from run to run. The project's
  equivalence step proves the two product units alone and the whole placed
  chip at its outputs and macro pins, but not those labeler registers one
  by one.
- The link unit bench's test enable run fails, as a listed miss, because
  the FIFO entries have no data enable below their gates (design review,
  finding 20). The chip raises the test enable only in shift.
- Peak and RMS current in the grid, and the pads' own supplies.
- Parasitic corners other than the nominal one for the hand-off views.
- No silicon exists.

Release 1.0
-----------

Release 1.0 of huacho-ccf is the flat IHP SG13G2 chip of commit 6af50bb
and the commits after it, which change no input of the layout: the RTL, constraints, flow and sign-off configuration from
which ``make`` rebuilds the chip GDS with seal ring and fill, the hand-off
views and the documents. Its figures come from one ``make signoff`` and
one ``make views``, run from a clean checkout of commit 6af50bb into an
empty build folder (run record "Release run").

The chip is not signed off. In the release run the sign-off command gave
SIGNOFF PASS on huacho_ccf, with every check passed in the four modes
func, shift, capture and bist. The project's own power check missed the
virus ratio, and two items stay listed in ``signoff/pending``. The
sign-off command's release bars (``signoff run --release``) then ran on
the same build. All 29 checks passed again, but the run ended SIGNOFF
FAIL on its record check alone: its checkout's ``runs/signoff.csv`` had
been restored to the previous run's figures, so it compared this run's
149.44 mW against 89.16 mW. The committed ``runs/signoff.csv`` holds the
release run's figures, and the release bars were not repeated against it
(run record "Release run").

Passed in the release run
-------------------------

- Setup and hold in every mode at the slow and fast corners with
  extracted parasitics and 5% OCV: worst setup +0.362 ns (func, slow), worst hold
  +0.111 ns (func and bist, fast); shift and capture +0.131 ns.
- Port budgets, clocks, slew, capacitance and fanout, crossings,
  exceptions and the constraints of every mode, including the result
  clock's test-output budget in shift and capture.
- Static IR drop at the stated virus power with every SRAM port accessed
  each cycle, fed from the six core pads of each rail: 0.64% on VDD (7.72 mV) and 0.58% on VSS against 1.6%
  (document "Power integrity").
- Placement, macros, power grid, routing, antennas, DRC with fill and
  seal ring (without the kit's extra rules, as the sign-off command leaves
  them out above 10,000 cells), and LVS.
- Testbench on the RTL and on both netlists (memory BIST included),
  coverage 98.2% of lines and 97.2% of branches, mutants 26 of 30 and 17 of 20, and equivalence.

The project's own checks on the same layout: scan shift through all eight
chains, no unknown control output after reset, core clock skew 0.495 ns slow, 0.192 ns fast, every mode,
utilization 53.0% after placement, idle power 6.2% of sustained.

Listed open
-----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - virus power ratio (at least 1.3)
     - 1.07 (43.78 against 40.87 mW)
     - Both runs clock the same registers, and the labelers are at their
       link-rate ceiling in both, so the virus run draws only about 3 mW
       more. Gating by each register group's load condition reached 1.18
       on its own layout, did not land, and still misses (run record
       "Virus power, third attempt: gating by load condition").
   * - window density
     - 8 entries
     - The window holds every partner only up to two B closures a row at
       D = 2. At the result port's ceiling, partners are evicted before
       the compare and counted as window evicted (specification, section
       Window depth).

Not checked
-----------

- The kit's extra DRC rules, and the stricter antenna deck that the
  kit's antenna rules do not cover.
- Current density in the grid, which the sign-off command lists but does
  not judge.
- The hand-off views beyond their read-back (README, section Hand-off
  views).
- Timing on the kit's Magic-derived extraction corners.
- No silicon exists.
