Layouts of release 1.2
======================

Four changes of this release meet on one layout: the scan chains
stitched again in clock leaf order after the tree (run record "Scan chains
in clock leaf order"), the routed ECO's hold margin from the measured
difference to sign-off (run record "Routed ECO hold margin"), planned
trees for static nets with a recovery stage after routing (run record
"Repair buffers by cause"), and the tree stage's setup repair held to the
cells of the failing paths. Each change was judged on its own layout
first. This record follows the layouts on which they were put together.
Every figure is from ``make layout-report`` on the named layout, with
``make hold-cells`` for the hold cells by stage. Repair buffers are
counted by name and include the planned trees' buffers
(``planned_buffer*``), since they serve the same fanout limit.

Layouts
-------

Each row is one ``make final`` from synthesis or from the first stage
whose inputs changed. Power is ``make own-power`` (typical corner,
extracted final layout) and slack is sign-off's, where they were run.

.. list-table:: Final layouts, hold cells and repair buffers by name
   :header-rows: 1

   * - layout
     - hold cells
     - repair buffers
     - sustained standard cells (mW)
     - verdict
   * - release 1.1 (2ff5647)
     - 4,102
     - 13,995
     - 28.42
     - released
   * - scan order and ECO margin (3bc9684)
     - 1,460
     - not counted
     - not run
     - went on
   * - and the repair work (e9ca1f2)
     - 1,356
     - 11,831
     - not run
     - went on
   * - and a 16 ns bound on scan_en into the link domains (trial)
     - 1,547
     - 12,046
     - not run
     - dropped, no gain
   * - the same, rerun for its power
     - 1,356
     - 11,831
     - 28.54
     - power read
   * - and the tree stage's repair on failing paths (b1a1e80)
     - 1,462
     - 11,064
     - 28.71
     - went on
   * - and the planned cells joined to the supplies where made (350f725)
     - 1,467
     - 11,064
     - 28.70
     - candidate
   * - candidate, placement keeping none of its buffers (trial)
     - 1,775
     - 10,485
     - not run
     - dropped, flow setup -1.14 ns
   * - candidate, planned trees into SRAM inputs and gate enables (trial)
     - 1,823
     - 11,153
     - not run
     - dropped
   * - candidate, inverter pairs in the recovery (trial)
     - not counted
     - 39 fewer
     - not run
     - dropped, too small
   * - candidate, power recovery at the tree stage (trial)
     - 1,379
     - 10,963
     - 28.60
     - dropped, flow setup -0.12 ns

The trial with a 16 ns bound from scan_en into the link domains tested
whether the 8 ns crossing bound drove the tree stage's repair buffers. It
did not: the tree stage still added 2,965 buffers, so the constraint was
left as it was. Those buffers came instead from one setup repair. Behind
the tree a single output missed by 65 ps, and the router's setup repair
then sized and buffered the whole design for area, taking 2,265 buffers
out and putting 3,139 in. Held to the failing paths, the same repair put
in 119, and repair buffers fell by 767.

Two trials reached a lower count and broke timing. With the placement's
own buffers dropped, the repair that follows placement may only size and
remove buffers, so the long nets got slew buffers (5,188) and setup
missed by 1.14 ns. A power recovery at the tree stage sized 4,750 cells
down and let the routed recovery take out 2,099 buffers, but the routed
layout missed setup by 0.12 ns in the flow's own view.

The candidate layout
--------------------

The candidate is the flow of commit 350f725, ``6_final.odb`` with sha256
9c4b51c6559fce36231b3ae8fc69bc629bf9b4d6121b30e9d96d7c8654be434b. It
differs from the layout of commit b1a1e80 only in that the planned trees'
cells are joined to the supply nets where they are made. The flow check of
the placed design in CI had found 13,194 supply pins of planned buffers
unconnected, which a later stage connected. The changed placement moved
five hold cells. Its
figures are from ``make layout-report`` with sign-off's slack check of the
same layout (``signoff run signoff/huacho_ccf.toml --only
slack,electrical``, both passed).

.. list-table:: Cells by group
   :header-rows: 1

   * - group
     - release 1.1
     - candidate
   * - clock tree buffers and inverters
     - 6,639
     - 6,826
   * - clock gates
     - 2,057
     - 2,057
   * - hold cells (hold buffers and delay gates)
     - 4,135
     - 1,509
   * - repair buffers, planned trees included
     - 13,967
     - 11,024
   * - registers
     - 16,325
     - 16,325
   * - logic and tie cells
     - 45,689
     - 45,796
   * - utilization after placement, own check
     - 51.2%
     - 51.4%

The hold and repair groups follow the layout report's rules: every delay
gate counts as a hold cell, so 40 delay gates with repair names move from
the 11,064 repair buffers to the 1,509 hold cells, which hold the 1,467
cells named by the hold repair and the two delay gates of the scan
enable.

Hold cells by class: 464 on SRAM functional inputs, 376 on SRAM BIST
inputs, 336 on other data paths, 244 behind the link data pads in the
scan modes, 52 on scan enables, 27 on reset, 8 on shift hops between
chain flops (2,512 on release 1.1) and 2 in the scan enable delay chain.
Of the cells named by the hold repair, the tree stage made 976, the
global route 370 and the routed ECO 121.

Repair buffers by estimated cause: 9,420 serve the fanout limit (4,117
of them on static nets, 2,408 on scan_en and 719 on the core reset), 76
the slew and capacitance limits and 1,568 timing, of which 1,559 sit on
paths with positive setup slack and 1,156 on paths with more than 4 ns.
The fanout limit alone asks for 8,455 buffers under the roots with more
than 8 loads (``scripts/repair_by_root.tcl``).

.. list-table:: Power, typical corner, extracted final layout (mW)
   :header-rows: 1

   * - run
     - standard cells
     - sequential
     - combinational
     - clock
     - SRAMs
     - pads
   * - sustained, release 1.1
     - 28.42
     - 8.82
     - 5.34
     - 14.27
     - 16.71
     - 13.58
   * - sustained, candidate
     - 28.70
     - 8.87
     - 5.57
     - 14.26
     - 16.71
     - 13.58
   * - virus, candidate
     - 33.87
     - 11.55
     - 5.94
     - 16.38
     - 15.42
     - 19.90
   * - idle, candidate
     - 2.65
     - 0.72
     - 0.03
     - 1.91
     - 0.00
     - 9.13

.. list-table:: Sign-off slack of the candidate (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - 0.382
     - 0.679
     - 0.828
     - 0.267
     - 0.163
     - 0.064
   * - shift
     - 24.292
     - 28.332
     - 30.443
     - 0.267
     - 0.163
     - 0.064
   * - capture
     - 24.292
     - 28.332
     - 30.443
     - 0.267
     - 0.163
     - 0.064
   * - bist
     - 0.404
     - 2.147
     - 2.920
     - 0.267
     - 0.163
     - 0.064

The worst paths of each mode, from the layout report (capture gives the
same paths as shift, and bist the same hold paths as func):

::

  func  setup 0.382 slow  u_result_tx.result_data[5]/Q -> result_data[5] (output)
  func  setup 0.404 slow  u_labeler_a.scan_start_from[7]/Q -> u_labeler_a.scan_start_from[1]/D
  func  setup 0.420 slow  u_result_tx.result_data[7]/Q -> result_data[7] (output)
  func  hold  0.064 fast  u_link_rx_a.u_fifo.read_data[27]/Q -> u_labeler_a.item_data[3][27]/D
  func  hold  0.076 fast  u_link_rx_a.u_fifo.read_data[12]/Q -> u_labeler_a.item_data[0][12]/D
  func  hold  0.076 fast  u_mbist.two_port_b_din[18]/Q -> u_labeler_a.u_runs.u_macro/B_BIST_DIN[18]
  shift setup 24.292 slow u_labeler_b.cur_used[35]/Q -> result_data[5] (output)
  shift setup 24.529 slow u_labeler_a.u_record.read2_valid/Q -> result_data[3] (output)
  shift setup 24.845 slow u_a_pending.storage[21][32]/Q -> result_data[1] (output)
  shift hold  0.064 fast  u_link_rx_a.u_fifo.read_data[27]/Q -> u_labeler_a.item_data[3][27]/D
  shift hold  0.076 fast  u_link_rx_a.u_fifo.read_data[12]/Q -> u_labeler_a.item_data[0][12]/D
  shift hold  0.083 fast  u_link_rx_a.u_fifo.read_data[12]/Q -> u_labeler_a.item_data[2][12]/D
  bist  setup 0.404 slow  u_labeler_a.scan_start_from[7]/Q -> u_labeler_a.scan_start_from[1]/D
  bist  setup 0.432 slow  u_labeler_a.scan_start_from[7]/Q -> u_labeler_a.item_scan_ptr[1]/D
  bist  setup 0.462 slow  u_labeler_a.scan_start_from[6]/Q -> u_labeler_a.scan_position[3]/D

The own checks on the candidate: the scan shift check (eight chains,
2,296 edges), the reset check, the BIST pad check, the clock skew check
(0.465 ns slow, 0.293 ns typical and 0.201 ns fast in bist, every mode
and corner under 0.6 ns), the utilization check (51.4%), the kit's
antenna deck on the chip GDS (no marker, 2,349 s) and the current density
check on sign-off's drop analysis passed. The power check fails on the
listed virus ratio, 1.18.

Sign-off's checks were run on the candidate in three partial runs
(``--only``), each in a folder of its own. Every check that ran passed:
slack, electrical, structure, crossings, equiv, clocks, routing,
placement, rtl, size, grid, antenna, macros, parasitics, corners,
exceptions, sdc, constrained, gatesim, power, ir (0.60% of drop at
137.87 mW) and lvs (27 of 27 items, 2,585 s). The goals check of the last
partial run reported an error only because the figures it compares come
from checks outside that run (bench and placement).

.. figure:: routed_1_2.png

   The candidate layout after routing (``make picture
   PICTURE_STAGE=6_final``).

Trials after the candidate
--------------------------

Three more trials ran on the candidate's flow to reach the repair buffer
target, each a ``make final THREADS=4`` from the first stage that it
changed. With the trials' settings off, the flow at 4 threads gave the
candidate's final layout again (equal sha256), so the candidate is the
base of each. Cells are counted by name with ``make layout-report
REPORT_SIGNOFF=none``, setup is the flow's own view after the routed ECO,
and power is ``make own-power``. Sign-off's slack and electrical checks
(``--only slack,electrical``, in a folder of its own) ran on the two
recovery trials. None of the three is in the release, and their flow
changes were not kept.

.. list-table:: Trials on the candidate's placement
   :header-rows: 1

   * - trial
     - hold cells
     - repair buffers
     - flow setup after the ECO (ns)
     - sustained standard cells (mW)
     - verdict
   * - candidate
     - 1,467
     - 11,064
     - 0.395
     - 28.70
     - released
   * - planned trees in full groups of 8
     - 1,803
     - 10,762
     - 0.016
     - not run
     - dropped, routed hold -1.75 ns before the ECO
   * - recovery sizes the driver up
     - 1,462
     - 10,904
     - 0.401
     - 28.71
     - dropped, electrical check failed
   * - and buffers ahead of SRAM pins judged
     - 1,525
     - 10,694
     - 0.405
     - 28.73
     - dropped, electrical check failed

Planned trees in full groups. The planner splits a net's leaves into
groups of balanced size, so a net of 20 leaves gets three buffers where
the fanout limit asks for two. The trial made every group full but one
and let the last level buffer only its largest groups, passing the other
pins up to the root. The switching nets' trees took 2,917 cells in place
of 3,244, but the pins passed up reach their flops up to a buffer
earlier, so the hold repair bought back nearly as many cells (336 more),
the routed design read -1.75 ns of hold before the ECO, and the flow's
setup after the ECO fell to +0.016 ns. The static trees already lie
within a few cells of the limit's count (scan_en: 2,333 buffers for
16,326 leaves).

Recovery with driver sizing. The recovery leaves a buffer in place where
the merged net would take its driver past half its load table (513 on
the candidate, section "Open" below). With the driver sized up within
its family where a size holds the merged load, the recovery took out
1,270 buffers in place of 1,110 and sized 163 drivers up. Sign-off's
slack check passed on that layout (setup +0.386 ns, hold +0.065 ns), but
its electrical check failed on four pins over the 2.507 ns slew limit (up
to 3.13 ns, one of them the select pin of the link B clock mux). The
recovery judges a driver by its load table with the pin and wire
capacitance of the merged net and leaves out the wire's resistance,
which on the longest merged nets is what the slew follows.

Buffers ahead of SRAM pins. The recovery keeps the buffers ahead of an
SRAM's address and data pins. Judged like the rest, 142 more went and
the hold repair added 63 hold cells, but the electrical check then failed
on 21 SRAM pins over their Liberty slew limit of 0.595 ns
(``A_BIST_DIN[7]`` at 1.021 ns). That limit is why the recovery leaves
the macros' nets alone.

Neither recovery trial lowered the sustained power: most repair buffers
sit on static or rarely switching nets, and the drivers sized up draw
what the buffers saved. None of the three brings the count near 10,000:
the fanout limit of 8 alone asks for 8,455 buffers, and most of the
buffers left after the recovery sit in trees at that limit or in the
static trees, which the recovery leaves to the planner.

Open
----

Two targets of the release are missed on the candidate. It holds 11,064
repair buffers against at most 10,000, and it draws 28.71 mW in standard
cells in the sustained run against release 1.1's 28.42 mW (28.71 mW on
the layout of b1a1e80, from which the split below was measured). The fanout
limit of 8 alone asks for 8,455 buffers. The recovery after routing cannot
take out most of the rest: 2,173 of the repair cells are inverters, 1,393
buffers sit in trees at the fanout limit, and 513 would leave their driver
over half its load table (``flow/recover.tcl``). The placement's timing
buffers are inverter repeaters on long nets, and removing them needs a
stronger driver in their place, which no stage does yet. The power rose
by 0.29 mW against release 1.1, 0.23 mW of it in combinational cells. The
flow of commit e9ca1f2, rerun on the candidate's placement with the tree
stage's repair as before, drew 28.54 mW, so about 0.17 mW follows from
the repair held to failing paths, which no longer sizes the whole design
down behind the tree. The remaining 0.12 mW lies within the spread that
two layouts of one flow have shown (run record "Clock tree, hold cells
and repair buffers"), and the longer scan hops, which load the flops'
outputs, may add to it. A trial with a power recovery at the tree stage
gave 28.60 mW and missed setup, so the split was not measured further.

Not run on the candidate: a whole sign-off run, its drc (the whole-chip
drc with the extra rules ran once, on the layout of 3add77a, run record
"Extra DRC rules and the antenna deck on the chip GDS"), the bench,
coverage and mutant checks, and the hand-off views. The committed
pinout was written from this layout by ``make pinout``, and only its
header line changed. The release run rebuilt this layout exactly and ran all of
them on it (run record "Release run 1.2").
