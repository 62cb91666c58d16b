Repair trees after routing
==========================

The candidate layout after release 1.2 (commit db360cf) has 10,924 repair
buffers against the release 1.2 target of at most 10,000. This record
reads where they stand above what the fanout limit asks for, and follows
two ideas that keep the placement of the candidate: planning the repair
trees again on the routed slack, and taking the placement's trees out so
that the placement repair builds them again on the kit's wire resistance.
Neither reached the target, and neither was kept; their code is on the
local branch ``x-routed-trees`` only. One part of it landed on its own:
the route retry that takes a violation's neighbouring nets up too
(``flow/eco.tcl``), which the first trial needed.

Where the repair buffers stand
------------------------------

From ``make layout-report`` on the candidate (``repair_buffers.csv``:
each repair buffer with the tree it belongs to, its root net and the
tree's leaves). A tree of N leaves needs at least ceil((N - 8) / 7)
buffers under the fanout limit of 8; over the candidate's 2,115 trees
that floor is 7,870, and 3,073 of the 10,943 cells under repair names
(the 10,924 buffers and 19 delay gates) are above it. By the kind of
leaf, read on the candidate's final database:

.. list-table::
   :header-rows: 1

   * - trees
     - leaves into an SRAM
     - leaves into a clock gate
     - other trees
   * - up to 8 leaves
     - 188 trees, 951 above the floor
     - 10 trees, 10
     - 500 trees, 594
   * - 9 to 64 leaves
     - 7 trees, 44
     - 67 trees, 110
     - 560 trees, 869
   * - over 64 leaves
     - none
     - 5 trees, 35
     - 110 trees, 460

The largest part is the SRAM input nets of up to 8 leaves. They are
mostly the BIST unit's address, data and control bits, which go to all
nine SRAMs: ``u_core.u_mbist.single_addr[0]`` runs from its register at
(1540, 697) um to seven SRAM pins between (512, 1005) and (2422, 1005)
and up to (786, 2421), with 11 buffers and inverters over about 6.2 mm of
routed wire, 180 to 910 um between them. The SRAM inputs have the
tightest slew limit in the design (0.595 ns at the slow corner), so a
floor of zero for such a tree is not a floor that the slew limit allows;
the count above the fanout floor overstates what can be taken out there.

Of all trees of up to 8 leaves, 452 have a single cell: 289 a buffer
that the routed recovery (``flow/recover.tcl``) judged and left, and 163
an inverter that their leaves need for their logic. Of the 5,251 inverters of the
synthesized netlist, 4,877 remain under their own names; the repairs took
the other 374 into their trees, where they count among the repair
buffers.

Trials
------

Each trial is one ``make flow-gds`` in a build folder of its own, copied
from the candidate's, so that every stage before the one changed is the
candidate's: in trials 1 to 5 the databases of the placement, the tree
stage and the route, and in trial 6 that of global placement, were
compared with the candidate's byte for byte. Cells are from ``make layout-report``
with the sign-off and figure sections off; slack is the flow's own final
report, not sign-off's.

1. Trees planned again on the routed slack, before the removal (all
   sizes). The placement's planner for switching nets with slack
   (``plan_slack_trees`` in ``flow/static_trees.tcl``) was called in the
   recovery, with the driver's setup slack over every mode and corner on
   the extraction at 1.0 ns or more and each leaf's hold slack at the ECO
   margin plus 0.2 ns a level of the old tree. Only 104 of 587 trees kept
   those margins (479 short of hold); 485 cells became 376 and the
   removal then took 1,006 buffers against 1,120: 10,929 repair buffers.
   Its recovery route left one same-net spacing violation on TopMetal1
   (``net15794``, a long net over an SRAM) in both rounds of that net
   alone, and the stage stopped; the route retry now takes the nets
   whose pins span the violation up too from its second round, and with
   its 60 neighbours, clock nets among them, the violation went.
2. As 1, with each leaf's hold judged against the old tree's own delay
   to it (its latest early arrival less the driver's earliest): 407 of
   584 trees planned, 3,637 cells became 3,089, the removal took 617:
   11,013 repair buffers. The planner builds groups of 8 at each level
   and a buffer beside the driver, which is about one cell more a tree
   than the floor, and the buffers that the removal would have taken
   were now inside planned trees, which it does not take.
3. Only trees of up to 8 leaves, and a buffer beside the driver only
   where the driver would carry over half of its table (as the removal
   reads it): 65 trees, 139 cells became 15; the removal took 1,015.
   Cells were not counted.
4. As 3, with trees of 9 to 64 straight leaves built on two levels with
   the fewest buffers that the limit allows (the driver takes the leaves
   nearest to it) where that is fewer than they had: 72 trees, 493 cells
   became 374; the removal took 901. Cells were not counted.
5. As 4, with the removal first, so that a tree is planned only where it
   then takes fewer cells: 19 trees of up to 8 leaves (41 cells became 9)
   and 11 trees on two levels (90 became 76): 10,878 repair buffers, 46
   fewer than the candidate, 1,419 hold cells (1,417), the same tree and
   the same final slack (+0.165 / +0.074 ns), 231 um2 less area. Of 385
   trees, 134 fell short of hold and 208 were larger, inverting or no
   smaller on two levels.
6. The placement's trees taken out after global placement, and the kit's
   wire resistance (``wire_rc.tcl`` of the run record "Wire estimates,
   the placement's buffers and the clock tree's power") in the
   estimates from the placement repair on, so that global placement and
   its cell places are the candidate's. 2,141 trees of 12,542 cells were
   taken out, and 912 inverters kept for the leaves under an odd number
   of inverters; the repair put 7,373 buffers into 2,113 nets and the
   planner for switching nets with slack turned 4,529 cells into 3,620.
   Final: 10,564 repair buffers, but 7,079 tree cells (6,932), 1,866 hold
   cells (1,417; the ECO read -1.956 ns of hold before its repair), final
   slack +0.118 / +0.049 ns and 32,710 um2 more area. Power was not run.
   The repair builds its trees for slew and capacitance first (1,368
   buffers under the slew repair's name against 72), which is no closer
   to the floor than the placement's.

None was kept. Trial 5 is the only one that does not move anything else,
and 46 buffers do not justify the code. The flow and the candidate
layout are unchanged by this record; the route retry landed apart, and
the candidate's recovery route, which cleared in its first round, does
not reach it.

A probe of the routed layout (a timing session with every mode's scenes
loaded, as the ECO has them) read each pin's slack and arrival the same
under every ``set_mode`` and ``set_scene``: a pin property gives the
worst over every mode and corner loaded. The recovery's buffer removal
judges its candidates in a loop over the modes and scenes, which
therefore reads the same worst figure each time; its checks hold over
every mode and corner, as its comments say, and the loop adds nothing.

Not done: sign-off checks on any of these layouts, the power runs, the
picture.
