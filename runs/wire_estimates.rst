Wire estimates, the placement's buffers and the clock tree's power
====================================================================

Release 1.2 missed two targets: 11,064 repair buffers against at most
10,000, and 28.70 mW of sustained standard-cell power against release
1.1's 28.42 mW (run record "Layouts of release 1.2"). This record follows
one cause of the repair buffers, the wire estimates that the stages
before routing use, and then the clock tree's cell sizes, through sixteen
layout trials. None of the trials is kept: each one that brought the
repair buffers down raised the clock tree's power by 0.7 to 2.0 mW, and
the one that met the power target missed the clock skew limit by 11 ps.
The flow and the release layout were left as they were by these trials;
the tree of cells up to 8 units was taken up afterwards, with a step for
the SRAM clock pins (run record "Clock tree cells, SRAM clock pins and
slew into the macros").

Wire estimates against the extraction
-------------------------------------

The stages before routing (placement and its repairs, the clock tree,
the repairs on the global route) estimate each wire with the platform's
resistance and capacitance a micron. ``make wire-rc`` joins the routed
length of each signal net of a layout with its total resistance and
capacitance in the flow's extraction. On the release 1.2 layout
(``6_final.odb`` sha256 9c4b51c6..., the release run's build):

========================  ======  ======  ======
3,462 nets over 300 um    p10     median  p90
========================  ======  ======  ======
resistance (ohm/um)       0.470   0.510   0.588
capacitance (fF/um)       0.116   0.142   0.174
========================  ======  ======  ======

The platform's estimates give a signal wire 2.073 ohm and 0.173 fF a
micron, and its layer values give Metal2 2.535 ohm a micron. The kit's
technology LEF gives Metal2 to Metal5 0.103 ohm a square at their 0.20 um
width, 0.515 ohm a micron, which the extraction confirms. The estimates
take wires for four times as resistive as they are; their capacitance is
about 20% above the extraction's median. Sign-off reads wires at maximum
RC, about 11% above the flow's nominal extraction.

Trials
------

Each trial is one ``make final`` from the first stage whose inputs
changed, in a build folder of its own, at 5 to 8 threads (the release
flow at 4 threads gave the release layout again, run record "Layouts of
release 1.2"). Cells are counted by ``make layout-report REPORT_SIGNOFF=none
REPORT_FIGURES=none`` on each final layout: hold cells are the hold
repair's cells and every delay gate, repair buffers go by the repairs'
names. Setup is the flow's own view after the routed ECO, at the slow
corner in the functional mode. Power is ``make own-power`` (typical
corner, extracted final layout, sustained workload), with the clock tree
buffers' share beside it. Sign-off did not run on any trial.

The settings tried:

- kit estimates: a wire estimate file for every stage with the kit's
  sheet resistance at minimum width raised by 11% for sign-off's maximum
  RC (0.572 ohm a micron), and the platform's capacitance;
- no placement buffers: global placement weights nets by timing but
  keeps none of its own buffers, so the placement repair builds the
  first trees; with the kit's estimates the setup repair behind the tree
  may also buffer the failing paths (a copy of the first such trial
  without that ran to the same figures up to the routed recovery, where
  it was stopped);
- planned after repair: the switching nets' trees that the placement
  repair builds are planned again where the driver keeps 1 ns of slack,
  as the timing-driven placement's trees were before (the planner had
  to skip trees with a dont_touch leaf, a scan output cell, on which its
  first run with the platform's estimates stopped);
- tree builder on the platform's estimates for the clock tree stage only;
- clock skew bound 0.45 ns in place of 0.35 ns;
- clock slew aim of 0.18 ns at the slow corner for the tree builder
  (sign-off's bar is 150 ps at the typical corner; the release tree reads
  67 ps there).

.. list-table:: Final layouts of the trials
   :header-rows: 1

   * - layout
     - clock tree cells
     - hold cells
     - repair buffers
     - flow setup (ns)
     - sustained standard cells (mW)
     - clock tree buffers (mW)
   * - release 1.2
     - 6,826
     - 1,509
     - 11,064
     - +0.395
     - 28.70
     - 10.78
   * - kit estimates
     - 6,948
     - 1,679
     - 10,876
     - +0.024
     - 30.32
     - 12.41
   * - kit estimates at nominal resistance (0.515 ohm a micron)
     - not counted
     - not counted
     - not counted
     - stopped
     - not run
     - not run
   * - kit estimates, no placement buffers
     - 7,700
     - 2,024
     - 10,312
     - +0.079
     - 29.68
     - 11.67
   * - and planned after repair
     - 7,709
     - 1,943
     - 10,261
     - +0.185
     - 29.62
     - 11.52
   * - and the tree builder on the platform's estimates
     - 7,901
     - 1,702
     - 10,092
     - +0.075
     - 30.28
     - 12.19
   * - platform estimates, no placement buffers, planned after repair
     - 6,804
     - 1,724
     - 10,226
     - -1.089
     - 30.84
     - 12.57
   * - kit estimates, no placement buffers, planned after repair, skew bound 0.45 ns
     - 7,816
     - 1,942
     - 10,234
     - +0.064
     - 30.89
     - 12.76
   * - release 1.2 flow with a clock slew aim of 0.18 ns
     - 5,663
     - 2,314
     - 10,931
     - +0.008
     - 29.55
     - 11.48
   * - kit estimates, no placement buffers, planned after repair, clock slew aim 0.18 ns
     - not counted
     - not counted
     - not counted
     - stopped
     - not run
     - not run

The two stopped trials ended at the flow's own check after routing: the
recovery's route (nominal resistance) and the routed ECO's route (slew
aim) left two and one routing violations, on which the stage stops. The
sizing margin trial below stopped the same way.

What the trials show
--------------------

The kit's estimates alone take 188 repair buffers out. The buffers that
timing-driven placement puts in do not follow from wire resistance: its
repair added 7.1% of cell area with the kit's estimates against 7.45%
with the platform's. Those buffers go only when the placement keeps none
of its own, and with the platform's estimates the design then misses
setup by 1.09 ns in the flow's view, as the trial of release 1.2 that
dropped the placement's buffers did (1.14 ns). With the kit's estimates
the same flow meets setup (+0.079 to +0.185 ns) and keeps 10,092 to
10,312 repair buffers. The estimates are what let the placement drop its
buffers, since the repairs then judge long nets near their real delay.

Every layout whose placement changed drew more clock tree power than the
release layout, by 0.7 to 2.0 mW, and none came under 29.5 mW in all.
The release tree's buffers draw 3.90 mW inside the cells and 6.90 mW in
the nets that they switch; the kit-estimate trial draws 5.32 and 7.10,
with nearly the same cells (6,948 against 6,826) and clock wire (670 mm
against 666 mm), but 409 eight-unit buffers against 226. With no
placement buffers the flops of each clock gate spread further: the
half-perimeters of the gates' sink boxes add up to 279 mm against 232 mm
on the release placement, and the tree grows by about 900 cells, most of
them single-fanout cells that balance the branches. The looser skew bound
did not shorten the tree (7,816 cells). The slew aim of 0.18 ns took
1,163 tree cells out of the release flow's tree, but the tree drew 0.70
mW more, 5.39 mW of it in eight-unit buffers against 2.97 mW, and hold
cells rose to 2,314. The clock tree's power follows the tree builder's
choice of cells on the trunk and upper levels, which each change of
placement draws again, and no setting tried lowered it. On the release
layout the 482 core clock cells of levels 22 to 24, which reach the
2,057 clock gates over 81 mm of wire, draw 4.15 mW of the tree's 10.78,
and the 4,412 cells of the four levels below the gates 3.60 mW (per
instance from ``make own-power``, levels from ``make layout-report``).

One more trial sized cells in the routed recovery against 0.2 ns of
setup slack in place of the buffer removal's 0.5 ns, on the release flow
(clock tree unchanged). The release recovery, whose design starts at
0.354 ns, first repairs toward the 0.5 ns and so sizes 800 cells up and
puts 71 buffers in beside 3,799 sized down. With 0.2 ns it sized 589 up
and 3,905 down and put 64 buffers in, the same 0.8% of area, and its
route then left one violation, on which the stage stops. Its power was
not read, and the margin was left as it was.

So the trade found here is about 750 to 970 fewer repair buffers for 0.9
to 1.6 mW more sustained power. It would not meet the repair target, and
it would move the power target further off, so the flow was left as
released. Open from this record: a way to build the clock tree with less
power on a given placement, which would have to come before the buffer
work can land; and the flow's wire estimates, which stay four times the
extraction's resistance in every stage before routing.

Clock tree cell sizes
---------------------

The tree's power on the release layout sits on its upper levels, and the
tree builder takes cells of every size. Its 121 cells of 16 units drive
67 fF at the median and 143 fF at most (extracted wire plus about 4 fF
a pin), under 6% of even the 8-unit cells' load tables (2.4 pF), and
draw 1.02 of the tree's 10.78 mW; the 8-unit cells drive 51 fF at the
median. Five more trials changed only the tree builder's settings, on
the release flow unless named. Own skew is ``make own-clock-skew`` at
the slow corner, whose limit of 0.6 ns the requirements set for the core
domain.

.. list-table:: Clock tree settings
   :header-rows: 1

   * - layout
     - clock tree cells
     - hold cells
     - repair buffers
     - flow setup (ns)
     - own skew, slow (ns)
     - sustained standard cells (mW)
     - clock tree buffers (mW)
   * - release 1.2
     - 6,826
     - 1,509
     - 11,064
     - +0.395
     - 0.465
     - 28.70
     - 10.78
   * - new cells may load 30% of their capacitance limit
     - 6,826
     - 1,518
     - 11,064
     - +0.393
     - not run
     - 28.94
     - 11.03
   * - tree of sizes 1 to 4 only
     - 9,756
     - 2,150
     - 11,106
     - +0.452
     - 0.707 (shift, capture)
     - 28.17
     - 10.20
   * - tree of sizes 1 to 8 only
     - 6,920
     - 1,404
     - 11,054
     - +0.157
     - 0.611
     - 28.12
     - 10.22
   * - tree of sizes 1 to 8, skew bound 0.30 ns
     - 6,937
     - 2,081
     - 11,049
     - +0.293
     - 0.573
     - 28.46
     - 10.49
   * - kit estimates, no placement buffers, planned after repair, sizes 1 to 4
     - 9,775
     - 3,250
     - 10,222
     - +0.008
     - not run
     - 28.45
     - 10.18
   * - the same with sizes 1 to 8
     - 8,410
     - 2,117
     - 10,106
     - +0.043
     - not run
     - 29.32
     - 11.20

Leaving out the 16-unit cells took the release flow's tree under the
release 1.1 power: 28.12 mW, with 1,404 hold cells. Its internal power
fell from 3.90 to 3.64 mW and its switching power from 6.90 to 6.59 mW.
Sign-off's slack, electrical and clocks checks passed on that layout
(``signoff run signoff/huacho_ccf.toml --only slack,electrical,clocks``
in a folder of its own, after ``make`` wrote the sign-off database from
its final DEF): setup +0.137 ns, hold +0.082 ns. But its own skew at the
slow corner is 0.611 ns in every mode, 11 ps over the limit: the flops
alone span 0.453 ns, and the clock pin of one SRAM (the box memory of
link A's labeler) arrives 158 ps before the earliest flop. With the skew
bound at 0.30 ns the skew passed (0.573 ns, flops alone) but the tree
took 0.27 mW more and the layout drew 28.46 mW, 0.04 over. The tree of
sizes 1 to 4 drew least in the tree but stretched the insertion delay by
about 1.1 ns at the slow corner and broke the skew limit by 107 ps in
the scan modes. On the wire-estimate flow the smaller cells brought the
power to 28.45 and 29.32 mW, with the hold target missed in the first.
A first partial sign-off run on the sizes 1 to 4 layout read the
release's sign-off database, which its copied build folder still held,
so its figures are the release's and are not counted here.

So a tree of cells up to 8 units meets the power target on the release
flow, short only of 11 ps of skew at one SRAM clock pin; a step that
holds the SRAM clock pins within the flops' spread, or a routed ECO on
the tree, would be the next trial. The repair buffer target stays apart
from it: the best layout with the smaller tree keeps 10,106.

.. figure:: routed_wire_estimates.png

   The trial with the kit's estimates, no placement buffers and trees
   planned after repair, after routing (``make picture
   PICTURE_STAGE=6_final`` on that trial's build). Its layout was not
   kept.
