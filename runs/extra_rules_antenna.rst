Extra DRC rules and the antenna deck on the chip GDS
====================================================

The chip GDS of release 1.1 (layout of 2ff5647, with pad ring, seal ring
and fill) had never been through the kit's extra DRC rules or its antenna
deck. Two runs were started on it side by side: sign-off's drc with
``extra_rules = true`` and a patience of 4, and the kit's own runner with
``--antenna_only``. Neither finished. Other jobs on the machine had filled
its memory, and the kernel killed parts of both runs, then both runs
whole, 89 minutes after they started.

What the runs gave
------------------

The extra rules run in six parts. Three finished, each with no marker.

.. list-table::
   :header-rows: 1

   * - part of the extra rules
     - rules
     - result
     - time
   * - 1
     - LU.a
     - 0 markers
     - 537 s
   * - 2
     - LU.d
     - 0 markers
     - 1,404 s
   * - 3
     - LU.d1
     - 0 markers
     - 3,325 s
   * - 4
     - LU.c, LU.c1
     - unfinished
     - 
   * - 0
     - well, diffusion, poly, implant, contact, resistor, pad, seal ring, Activ and GatPoly fill rules
     - killed after about 18 minutes
     - 
   * - 5
     - metal enclosure and area, via, metal fill and slit rules
     - killed after about 66 minutes
     - 

The density deck of the same run finished with no marker in 1,213 s. It
read Activ at 39.46% (35% at least), GatPoly at 16.32% (15% at least) and
Metal1 to Metal5 at 54.02%, 49.69%, 55.00%, 56.89% and 57.12% (60% at
most).

The antenna deck ran the per-layer ratios from 01:27 to 02:02, built its
table of all ratios until 02:39, and had checked Ant.b and Ant.e on Metal1
and Metal2 when it was killed. It wrote no report, and the runner exited
with 1 after its call of KLayout failed.

Fill markers on clips
---------------------

To see the markers of the two killed parts without a whole run, we cut
three windows from the chip GDS (a 450 um corner with seal ring, corner
cell, pads and bond pads, 400 um of the north pad row, and 250 um of the
core) and ran the kit's extra rules deck on each. A clip cuts cells at its
edge, and markers in cut cells or at the edge are artifacts. Away from
them, two rule families fired in our own fill (``flow/fill.py``):

- GFil.j, 472 and 495 markers in the corner and north windows. The Activ
  squares (4.6 by 4.8 um pitch) and the GatPoly bars (10 by 2.5 um pitch)
  were laid on two unrelated grids from one origin, so bars ended on or just
  inside squares. For example, a bar and a square both ended at x = 445 um.
- M2Fil.a1 and M2Fil.b and the same rules on Metal3 to Metal5, 55 markers
  in the core window. A fill piece cut in steps kept a neck under 1 um from
  corner to corner, or a notch under 0.42 um, which the upright opening in
  the fill script does not see.

The fill now lays one tile, an Activ square of 3.4 um crossed by a GatPoly
bar of 3.9 by 1.6 um that ends 0.25 um beyond it on both sides, at a 4.8 by
4.6 um pitch. Metal fill pieces that break the width or space rule are
dropped whole. On the release 1.1 layout the new fill dropped 2,079, 722,
198 and 61 pieces on Metal2 to Metal5 (none on Metal1), and the fill still
covers 26.1%, 36.1%, 25.8%, 28.0% and 29.8% of the die on Metal1 to Metal5.
GatPoly fill rose from 4.0% to 4.3% of the die and Activ fill stayed at
7.9%. The fill took 6 minutes and 6 GB.

.. list-table::
   :header-rows: 1

   * - window, markers away from the clip's edge
     - old fill
     - new fill
   * - corner, GFil.j
     - 472
     - 0
   * - core, Metal2 to Metal5 fill width and space
     - 55
     - 0

``make final THREADS=4`` on this branch gave a final DEF identical to
release 1.1's, and ``make chip-gds`` streamed it with the new fill in 373 s.
The kit's density deck (``run_drc.py --density_only``) passed on that GDS
in 612 s with no marker.

.. list-table::
   :header-rows: 1

   * - layer, density
     - old fill
     - new fill
     - limit
   * - Activ
     - 39.46%
     - 39.50%
     - 35% to 55%
   * - GatPoly
     - 16.32%
     - 16.55%
     - 15% at least
   * - Metal1
     - 54.02%
     - 54.02%
     - 35% to 60%
   * - Metal2
     - 49.69%
     - 49.56%
     - 35% to 60%
   * - Metal3
     - 55.00%
     - 54.95%
     - 35% to 60%
   * - Metal4
     - 56.89%
     - 56.88%
     - 35% to 60%
   * - Metal5
     - 57.12%
     - 57.11%
     - 35% to 60%

The other markers in the windows lie in cells cut by the clip, or in the
kit's own cells. In the uncut kit cells the windows show Pad.kR (TopVia2
under a pad) and Pad.gR in the I/O cells' bond pads, Pad.d1R and Pad.aR at
the bond pads, and CntB.c and CntB.g2 in the seal ring that the kit's
script draws. These are recommended rules (the R suffix) except the seal
ring's. They were read on clips alone and stay open until a whole run
lists them with their places.

Router and antenna deck
-----------------------

The router's own check found 43 antenna violations at global route,
repaired them with a 30% margin, and left one net (``_000582_``, into
``hold36788/A``, at a cumulative ratio of 628 on Metal4 and 2,603 on
TopMetal1). Detailed routing repaired it, and ``check_antennas`` on the
final database reports no net and no pin over the limit among its 89,292
nets. It does not count the 61 inputs of the output pads (``c2p``) as
gates, because the pad view has no gate area.

``make own-antenna`` then ran the kit's deck on the release 1.1 chip GDS
once the machine was free. It passed with no marker in any of the deck's
31 rules, in 2,455 s (41 minutes, 8 threads, 8.8 GB at its peak). So
neither check flags a net on this layout. The deck is the more lenient of
the two on driven nets, since it takes any diffusion on the net, the
driver's too, as a protection diode and then allows a ratio of 20,000
(Ant.e) in place of 200 (Ant.b). It does see the gates inside the output
pads, which the router leaves out, and finds none of those nets over its
limit either.

The whole chip with the extra rules
-----------------------------------

``signoff run signoff/huacho_ccf.toml --only drc`` with the extra rules
then ran to its end on the chip GDS of commit 3add77a (the scan order, the
ECO margin, the repair work and this fill), in 6,167 s at a patience of 4.
The six parts of the extra rules, the main deck's front and back end, the
wells and the density deck ran side by side, each part at up to 6 GB.
Every part of the extra rules found no marker, so the fill change holds
on the whole chip. Sign-off reads the kit's pads, corner cells, fillers
and SRAMs as black boxes and does not count the 869 Pad.fR markers where a
bond pad meets its I/O cell, so the markers that the clips showed inside
the kit's own cells do not appear.

::

  FAIL  drc          3 of 4 items passed, 6167 s
          fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.'
          at (674.88, 2008.86) in huacho_ccf
          note: not counted: 869 markers inside black boxes, where a bond pad meets
          its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The two TM1.b markers are one TopMetal1 spacing fault of the net
``planned_net_3655``, which the detailed route after the routed recovery
left and reported (``5_recover_drc.rpt``, two violations), and which the
ECO's route left once more (``5_eco_drc.rpt``). The flow went on without
reading those reports. The ECO and the recovery now stop when their
routing pass leaves a violation. The candidate layout's routing reports
hold none, but no whole drc run has read its GDS.

Release 1.2 candidate
---------------------

``make own-antenna THREADS=8`` on the chip GDS of the release 1.2
candidate (flow of 350f725, with this fill) passed with no marker in any
of the deck's 31 rules, in 2,349 s. The router's check left one net over
its ratio after the global route's repair (``_000571_``), and none after
detailed routing and after the ECO, as on release 1.1.

Release run 1.2
---------------

The release run rebuilt the candidate's layout exactly and ran the whole
drc check with the extra rules on its chip GDS: no marker in the main,
extra or density rules, in 7,476 s (run record "Release run 1.2"). The
869 Pad.fR markers that the check notes inside the kit's pads are listed
by rule, by I/O cell and by pad in ``doc/pad_markers.rst`` (``make
pad-markers``), each inside the outline of its own pad's bond pad or I/O
cell. The own check ``make own-antenna`` ran the kit's antenna
deck on the same GDS in that run and found no marker in any of its 31
rules, in 3,398 s.

Not checked
-----------

- The extra rules on the release 1.1 GDS with the old fill, apart from the
  clips.
