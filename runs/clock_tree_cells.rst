Clock tree cells, SRAM clock pins and slew into the macros
==========================================================

The trials of the run record "Wire estimates, the placement's buffers
and the clock tree's power" found that a clock tree of cells up to 8
units brings the release 1.2 flow under release 1.1's sustained power,
and that one SRAM clock pin then took the core skew 11 ps over its limit.
This record follows the flow changes that came of it, each taken on the
same placement as the release layout (the stages before the clock tree
are unchanged), up to the candidate layout of commit db360cf.

Changes
-------

- The tree is built from the kit's buffers and inverters of 1 to 8
  units (``CTS_BUF_CELLS`` in the flow settings). On the release layout
  the 121 tree cells of 16 units drove 67 fF at the median and 143 fF at
  most, under 6% of an 8-unit cell's load table, and drew 1.02 of the
  tree's 10.78 mW in the sustained run.
- SRAM clock pins that the tree reaches more than 20 ps before the
  earliest register of core_clk at the slow corner get a buffer of their
  own ahead of them, one at a time and at most three a pin
  (``flow/sram_clock.tcl``, behind the tree). On the candidate, 12
  buffers went in on 10 of the 11 SRAM clock pins, one on eight of them
  and two on two; the box memory of link A's labeler was the earliest,
  143 ps before the earliest register.
- Two steps after routing: a route that leaves violations routes the
  nets that they name again, up to two rounds, before the stage stops;
  and nets into macro inputs whose extracted slew is over the limit less
  ``SLEW_MARGIN`` get their driver sized up one step, or a buffer before
  the pin, up to two rounds (``flow/eco.tcl``).
- The antenna check after the recovery's and the ECO's routes is
  followed by the router's antenna repair and a route, up to three
  rounds, and the stage stops on violations left (``flow/eco.tcl``).

Runs
----

Each row is one ``make final`` in a build folder of its own, from the
first stage whose inputs changed. Cells are from ``make layout-report
REPORT_SIGNOFF=none REPORT_FIGURES=none``, own skew from ``make
own-clock-skew`` (slow corner, worst mode), power from ``make own-power``
(typical corner, sustained workload), and sign-off's checks from
``signoff run signoff/huacho_ccf.toml --only slack,electrical,clocks`` in
a folder of its own, after ``make`` wrote the sign-off database from the
layout's final DEF.

.. list-table::
   :header-rows: 1

   * - layout
     - clock tree cells
     - hold cells
     - repair buffers
     - own skew, slow (ns)
     - sustained standard cells (mW)
     - sign-off slack, electrical, clocks
   * - release 1.2
     - 6,826
     - 1,509
     - 11,064
     - 0.465
     - 28.70
     - pass (setup +0.382, hold +0.064)
   * - tree of 1 to 8 units
     - 6,920
     - 1,404
     - 11,054
     - 0.611, over the limit
     - 28.12
     - pass (setup +0.137, hold +0.082)
   * - and the SRAM clock step, first version
     - not counted
     - not counted
     - not counted
     - not run
     - not run
     - stopped after routing
   * - and the SRAM clock step
     - 6,932
     - 1,439
     - 10,924
     - 0.479
     - 28.17
     - slack and clocks pass (setup +0.128, hold +0.091); electrical fails
   * - and the macro slew step (15c6fc6)
     - 6,932
     - 1,439
     - 10,924
     - 0.479
     - 28.17
     - pass (setup +0.128, hold +0.091); antenna fails on 8 nets
   * - and the antenna step (candidate, db360cf)
     - 6,932
     - 1,439
     - 10,924
     - 0.478
     - 28.17
     - pass (setup +0.128, hold +0.091); antenna, routing, placement, drc without the extra rules and lvs pass too

The first version of the SRAM clock step read each pin's early arrival
with both corners loaded, which is the fast corner's, so it judged the
pins at the fast corner (1.44 to 1.49 ns) and put four buffers in; the
recovery's route of that layout left one violation, on which the stage
stopped. The step now reads the late arrival, the slow corner's, with
the derates off, as the skew check does. On that layout the recovery's
route left five TopMetal1 spacing violations on three nets. The first
version of the route retry read the nets' names wrongly from the report
and the stage stopped; with the pattern fixed (checked on a sample
report with two nets on one line) one round routed the three nets again
and cleared all five. The layout with the SRAM clock step failed sign-off's electrical
check on one pin: ``u_core.u_cluster_queue.u_sram.u_macro/A_BIST_ADDR[0]``
read 0.6142 ns against 0.5952 at the slow corner, in every mode. Its net
ran 903 um, where the release layout's same net, from the same cells in
the same places, ran 400 um. The flow's extraction read 0.564 ns there,
over the limit less 10%; the macro slew step sized its 2-unit buffer to
4 units, and sign-off's electrical check then passed. The step read 1,890
nets into macro inputs and changed only that one. The candidate layout
``6_final.odb`` has sha256 db1328b0... without the slew step and the
same flow from the floorplan gave that layout again; with it, the
layout report reads sha256 ae1be45a...

A whole sign-off run on the layout of 15c6fc6 (``signoff run
signoff/huacho_ccf.toml`` in a folder of its own, with the chip GDS from
``make chip-gds``) passed every check that ended but one, and was then
killed by the machine's out-of-memory guard while its drc with the extra
rules ran beside the candidate's lvs and the antenna deck, so its drc
and lvs gave no verdict. Lock, design, size, bench, placement, structure, grid,
coverage, equiv, crossings, parasitics, electrical, corners, slack,
macros, exceptions, clocks, sdc, constrained, gatesim, routing, mutants,
power, ir and rtl passed, and antenna failed on eight planned tree nets
over their ratios (up to 329.7 against 200 on Metal3), which the flow's
own check after the ECO had reported too (its report named the same
eight nets). Those nets had been routed again by the ECO's hold repair.
The antenna step then ran the router's repair once (359 jumpers on 319
nets by the global route's count), the route left no violation, and the
flow's check and sign-off's antenna check found none.

On the candidate's own chip GDS, sign-off's drc (without the extra
rules, from a copy of the configuration with ``extra_rules = false`` in
the build folder; 1,537 s) and lvs (27 of 27 items, 2,871 s) passed, and
the kit's antenna deck (``make own-antenna``) found no marker in its 31
rules (2,640 s). The drc with the extra rules was not run on the
candidate.

On the candidate the clock tree draws 10.22 mW and the clock gates 3.46
mW in the sustained run, against 10.78 and 3.46 on the release layout;
the virus run reads 33.23 mW and the idle run 2.26 mW (virus ratio
1.18, idle ratio 0.080). The own skew is 0.478 ns at the slow corner in
every mode (flops and SRAM pins, insertion delay 3.460 to 3.938 ns). The
own scan shift (8 chains), reset, BIST pad and utilization (51.4%)
checks passed on the layout of 15c6fc6; the antenna step changed only
wires (both layouts hold 10 antenna diodes), so they were not run again.

.. figure:: routed_candidate.png

   The candidate layout of db360cf after routing (``make picture
   PICTURE_STAGE=6_final``).

What this leaves
----------------

The candidate meets the hold target (1,439 against at most 2,500) and
the sustained power target (28.17 against at most 28.42 mW), with
sign-off's slack, electrical and clocks checks passing. Its repair
buffers stay at 10,924 against at most 10,000: the placement is the
release's, and the trials that moved repair buffers down moved the
placement and the clock tree's power up. Its setup slack at sign-off is
+0.128 ns, against +0.382 on the release layout; the worst end is the
result port ``result_data[4]``, whose budget follows the clock tree's
latency, which the smaller cells lengthened by about 0.5 ns at the slow
corner. Inside the core the worst setup slack is +0.214 ns.
The release record still stands on the release 1.2 layout; the
candidate is not released.
