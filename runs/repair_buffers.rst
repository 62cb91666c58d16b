Repair buffers by cause
=======================

The release 1.1 layout holds 13,995 repair buffers (``rebuffer*``,
``fanout*``, ``load_slew*`` and ``max_cap*``), 106,900 um2 of cells. We
read them by cause with ``scripts/repair_by_root.tcl``, which follows each
buffer up through buffers, inverters and delay cells to the cell or pad
that drives its tree, and then sorts it:

- static: the root comes from the rst_n, scan_en, scan_mode or bist_mode
  pad, or at least 95% of the tree's leaves are asynchronous set and reset
  pins or scan enables (of flops or of clock gates), or the functional
  case analysis holds the root constant, or (with a run's activity given)
  the root never toggles;
- slew and capacitance, and fanout on switching nets, by the repair that
  named the buffer;
- timing, by the worst setup slack through the buffer in the functional
  mode at the slow corner, split at a margin (0.5 ns below).

The script also counts the least number of buffers that the fanout limit
asks for: a root with L leaves needs (L - 8) / 7 buffers, since each buffer
takes one load and gives eight.

Cause
-----

On release 1.1, 5,181 buffers stand in the trees of four static nets:
scan_en (3,590 for 16,326 leaves), the core reset behind its bypass mux
(1,022 for 4,630 leaves), the clock gates' test enable (467 for 2,057) and
the two link resets (77). The fanout limit asks for 3,286 there.
Timing-driven global placement built these trees load by load, with chains
of inverters, before any other repair ran (12,547 ``rebuffer`` cells after
global placement, 12,281 at the end). Of the timing buffers, 7,787 sit on
paths with more than 0.5 ns of setup slack, most of them 2 to 8 ns. With
the sustained run's activity, another 2,369 buffers hang on roots that
never toggle in that run (the BIST's expected data and some matcher
selects), but those switch in other workloads and were left as they are.

Over the whole layout the fanout limit asks for 8,538 buffers under the
1,994 roots with more than 8 leaves, so the buffers beyond the limit's
count were about 5,450.

Limits
------

Sign-off's electrical check holds every net to Liberty's limits and, on
IHP, to the library's default fanout of 8, clocks included
(``signoff help timing``). The locked limits set no ``timing.max_fanout``
or ``max_slew_ns`` of their own, and the SDC sets none. The fanout of 8 is
a default of the library, not a bound of its tables, but it is what
sign-off checks, so it stays the limit (``REPAIR_MAX_FANOUT``). The slew
limit of 2.507 ns and each output's capacitance limit (0.3 pF a unit of
drive) are the last points of the cells' delay tables. The repairs now
keep 10% of both in hand (``SLEW_MARGIN``, ``CAP_MARGIN``), so that the
maximum-RC wires of sign-off, about 11% above the flow's, keep each driver
inside its table.

Fix
---

``flow/static_trees.tcl`` takes out the placer's tree under each static
root with more than 32 leaves and builds it again from the leaves up:
groups of at most 8 pins near each other, one buffer a group at the
group's centre, sized so that its estimated load is at most an eighth of
its table, level by level until 8 or fewer remain. Inverted leaves get a
subtree under one inverter, and a weak root driver gets a buffer of the
tree beside it. The built nets are dont_touch, so the later repairs leave
them. scan_en's loads outside the core domain get a subtree of their own;
the tree stage lifts dont_touch from scan_en's tree, moves those loads to
their branches as before and plans the branches with the same procedure
(two small additions to ``flow/post_cts.tcl``), so the core tree keeps
full leaves. The delay chain at scan_en's root still serves the core.

The same procedure plans the placer's trees of switching nets whose
driver keeps 1 ns of setup slack on the placement estimate
(``PLANNED_TREE_SLACK``), without dont_touch. Trees into macros, pads,
clock gates or clock pins are left alone, and only cells that repairs put
in are taken out. Setup repair behind the placement sizes, swaps and takes
buffers out only (``SETUP_MOVE_SEQUENCE``).

``flow/recover.tcl`` runs in the routed ECO ahead of its hold repair. A
repair buffer goes when the merged net keeps the fanout limit and half its
driver's table, every mode at both corners keeps 0.5 ns of setup slack at
the driver beyond the delay that the merged load adds there (10 ps a fF at
unit drive), and hold through the buffer keeps the ECO's hold margin plus
0.2 ns. It then sizes cells down on paths with that margin, legalizes, and
routes the changed nets again. The margins and their basis stand in
``flow/config.mk``.

Results
-------

Each column is a final layout from ``make final THREADS=4``, counted with
``scripts/repair_by_root.tcl`` on the extracted final layout (margin
0.5 ns). Release 1.1 is the build of commit 2ff5647. The first run with
planned trees and the recovery is commit 40ae5ab; the kept layout is
commit c21af07 (the same flow with setup repair limited to sizing, pin swaps and buffer removal).

.. list-table:: Repair buffers by cause, final layouts
   :header-rows: 1

   * - cause
     - release 1.1
     - planned trees, recovery
     - kept layout
   * - reset
     - 1,117
     - 723
     - 729
   * - scan_en
     - 3,590
     - 2,836
     - 2,681
   * - clock-gate test enables
     - 467
     - 297
     - 297
   * - mode pins
     - 7
     - 10
     - 5
   * - slew and capacitance
     - 72
     - 58
     - 55
   * - fanout, switching nets
     - 941
     - 2,835
     - 2,733
   * - timing, slack 0 to 0.5 ns
     - 12
     - 17
     - 18
   * - timing, slack above 0.5 ns
     - 7,787
     - 5,290
     - 5,357
   * - timing, unconstrained
     - 2
     - 2
     - 2
   * - total
     - 13,995
     - 12,068
     - 11,877
   * - area (um2)
     - 106,877
     - 89,276
     - 90,061
   * - fanout limit's count under roots of more than 8 leaves
     - 8,538
     - 8,513
     - 8,514

On the kept layout, 5,343 of the buffers are planned ones (2,353 of them
on switching nets), and ``fanout, switching nets`` counts those. The
recovery took out 1,068 buffers there (1,897 on the first run, whose
global route had added 786 to paths that met), and the layout has 2,998
hold cells against 4,102 on release 1.1.

Lines from the kept layout's logs:

::

  static_trees: scan_en  _000607_   16326 leaves, 3232 cells replaced by 2337
  static_trees: reset    _023177_    4630 leaves,  824 cells replaced by  665
  static_trees: 346 switching nets with 1.00 ns of slack planned, 3861 cells replaced by 3244
  recover: 1068 repair buffers removed, 5680 nets rerouted
  eco: worst internal slack 0.328 ns setup, 0.047 ns hold

Sign-off's slack check passed on the kept layout (``signoff run
signoff/huacho_ccf.toml --only slack``, 84 of 84 items), and so did its
electrical check (``--only electrical``, 37 of 37 items), with the
limits above. Setup is 0.21 ns narrower than on release 1.1: the worst
path (``u_core.u_labeler_a.scan_start_from[6]`` to ``scan_position[1]``)
read 0.33 ns in the routed ECO and 0.11 ns at sign-off.

.. list-table:: Sign-off slack of the kept layout and of release 1.1 (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
     - release 1.1 setup slow, hold fast
   * - func
     - 0.108
     - 0.620
     - 0.791
     - 0.276
     - 0.174
     - 0.071
     - 0.321, 0.086
   * - shift
     - 24.134
     - 28.267
     - 30.433
     - 0.276
     - 0.174
     - 0.071
     - 24.395, 0.093
   * - capture
     - 24.134
     - 28.267
     - 30.433
     - 0.276
     - 0.174
     - 0.071
     - 24.395, 0.093
   * - bist
     - 0.108
     - 2.014
     - 2.855
     - 0.276
     - 0.174
     - 0.071
     - 0.459, 0.086

``make own-clock-skew`` passed in every mode and corner: 0.455 ns at the
slow corner (insertion delay 2.97 to 3.42 ns), 0.276 ns typical and
0.191 ns fast, against the 0.6 ns limit. ``make own-power`` gave 28.42 mW
of standard-cell power in the sustained run (28.424 mW, against 28.422 mW
on release 1.1): the clock group draws 0.05 mW less, and the rest 0.05 mW
more. The check itself fails, as on release 1.1, on the virus ratio
(1.18 against 1.3), which stands in the pending list.

Failed or not checked
---------------------

The target of at most 10,000 repair buffers is missed: the kept layout has
11,877. About 8,500 of them are what the fanout limit of 8 asks for. The
rest are mainly inverter trees that timing-driven placement built on nets
into SRAMs and clock-gate enables (left alone by the planner), buffers
that the repair behind the clock tree puts in for the link domains' scan
enables under their 8 ns crossing bound (2,843 put in, 2,176 taken out on
the kept layout, even with setup repair limited to sizing, swaps and
removal), and timing buffers whose removal would break the fanout limit.
The recovery removes buffers only, not inverter pairs.

Two settings that were tried did not help and are not kept: the setup
repair without its last steps (``SKIP_LAST_GASP``) still put in the same
786 buffers on the global route, and dont_touch on the planned trees'
cells left the link domains' scan enables 0.16 ns short behind the tree
with no fewer buffers at the end (11,847).

The router warns that switching neighbours could flip nets ahead of
reset pins (RSZ-9971): up to 12 planned reset nets at the tree stage, and
6 nets on the routed layout, as on release 1.1. Sign-off has no crosstalk
check. Stronger leaf drivers on the reset trees were not tried.

Not run on the kept layout: sign-off's clocks check and every check
beyond slack and electrical, the equivalence check, the scan shift and
reset simulations, and a whole sign-off. The chip GDS was not rebuilt. The planned trees change only
buffers and inverters of repairs, so the netlist's function is unchanged
by construction, but no check proved it.

Later layouts
-------------

The cause of the buffers behind the clock tree was found on the layouts
that joined this work with the scan order and the ECO margin (run record
"Layouts of release 1.2"). It was not the crossing bound of the link
domains' scan enables: a trial with that bound at 16 ns still took 2,965
buffers at the tree stage. One output 65 ps short made the setup repair
size and buffer the whole design, 3,139 buffers in and 2,265 out. Held to
the failing paths' cells, that repair put in 119, and the layout came to
11,064 repair buffers, still over the target.
