Clock tree, hold cells and repair buffers
=========================================

Release 1.0 spent 40.86 mW in standard cells in the sustained run, and a
quarter of the logic cells were clock tree cells, hold cells and repair
buffers. We read the release layout by level and by cause, then judged
changes of the tree stage at the clock tree and on the final layout. The
RTL with the load-condition gates (about 130 new gates below the unit
gates) landed during this work, so the figures after the change are on
that RTL.

The tree
--------

The tree builder made 6,266 cells for core_clk on the release layout, 31
levels deep, with 417 mm of wire. Five inverters take the clock from its
pad to the middle of the core. From there about ten more stages reach the
unit gates, whose place the builder chose itself, and up to sixteen stages
below each unit gate reach its load-condition gates. The upper levels
branch in twos (mean fanout 1.1 to 1.7 on levels 8 to 20), and 2,080 cells
drive exactly one other tree cell. The deepest branches set the latency,
3.15 to 3.48 ns at the slow corner, and every shallower branch is padded up
to it. The core reset synchronizer is the plainest case: its two flops sit
behind no gate, and their clock passes 24 stages, the last 14 of them a
single-fanout chain of small buffers in one spot. On the new RTL the link
FIFO entries have a gate below the storage gate, and the link branch,
which in the scan modes takes core_clk through the clock mux at the die's
edge, is now the deepest (up to 32 stages). The tree grew to 6,934 cells
and 615 mm of wire, with the same latency.

Per level and group, the power of the sustained run lies above the
load-condition gates. On the release layout the 1,134 cells between the unit
gates and the load-condition gates drew 11.2 mW, the 980 above the unit
gates 4.5 mW, and the 4,089 below the load-condition gates only 0.74 mW,
since those switch only while their registers load. Single-fanout chains
drew 1.8 mW of the 16.8. The free-running wire (pad to the load-condition
gates) was 252 mm of the 417.

We tried the tree builder's settings on the new RTL's placement, each to
the tree stage with the power of all three runs on placement estimates
(``make own-power`` on ``4_cts.odb``). None lowered the tree's power.

.. list-table:: Tree settings on the new RTL, tree stage, sustained run
   :header-rows: 1

   * - setting
     - tree cells
     - latency (ns)
     - skew (ns)
     - tree (mW)
     - standard cells (mW)
   * - as released
     - 6,934
     - 3.04 to 3.36
     - 0.32
     - 11.62
     - 29.64
   * - insertion delays left out of balancing
     - 6,870
     - 1.91 to 5.01
     - 3.10
     - 9.83
     - 28.13
   * - skew bound 0.5 ns
     - 6,940
     - 3.09 to 3.60
     - 0.51
     - 12.32
     - 30.34
   * - slew aim 150 ps
     - 5,875
     - 4.27 to 4.66
     - 0.39
     - 10.85
     - 29.01
   * - 300 um between tree cells
     - 6,728
     - 2.93 to 3.28
     - 0.35
     - 11.77
     - 29.79
   * - load-condition gates drawn together in 150 um tiles
     - 8,177
     - 3.30 to 3.65
     - 0.35
     - 12.68
     - 30.78
   * - link clock muxes at their FIFO's storage gate
     - 7,127
     - 3.12 to 3.46
     - 0.33
     - 12.17
     - 30.21
   * - placement without timing
     - 6,999
     - 3.12 to 3.50
     - 0.38
     - 12.52
     - 30.76

Balancing the shallow branches against the deepest costs about 1.8 mW
(the tree with insertion delays left out of balancing), but that tree's
skew of 3.1 ns is far past the 0.6 ns limit. The other settings moved the
tree's power by less than the spread between two runs of the same tree:
the global route's repair of the tree changed 1,830 clock cells and
connections, and one built tree gave 10.51 and 11.39 mW on two final
layouts. So the released tree settings stay.

Hold cells
----------

Of the 5,395 hold cells on the release layout, 2,185 came from the routed
ECO, 2,490 from the tree stage and 758 from the global route. By source and
end, the scan enables took 1,351 cells in 400 chains of three or four delay
cells, the shift paths from one chain flop to the next 1,750 single buffers,
data paths 650, the SRAM inputs about 1,000, the link data pads into the
receivers (scan modes) about 270, and rst_n into the reset synchronizers 15
(the five delay gates hold37682 to hold37686 among them). The hold cells
drew 0.43 mW, since most of them sit on pins that are static in the
functional runs.

scan_en has a minimum input delay of 0 ns against core_clk's pin, and the
scan enables it reaches are clocked 3 ns later, so in the functional mode,
where scan_en is free, each leaf of its buffer tree needed 2 to 3 ns of
delay. A chain at the pad cannot serve them, because the 4,721 scan enables
of the link domains share the tree and keep the 8 ns crossing bound from
core_clk, met with 0.00 ns to spare. The tree stage now moves those loads
to branches of their own straight from the pad and puts one chain of delay
cells at the root of the rest (``flow/post_cts.tcl``). The chain stops at
four cells, where setup from scan_en keeps 1 ns. The scan enables'
1,061 leaf cells on the new RTL were replaced by those four, and the tree
stage's hold repair took 1,267 cells in place of 2,308.

The routed ECO is the larger cause. It repairs only when some end misses
hold, and then keeps 0.1 ns in hand at every end: on our final layouts one
shift end at -0.08 or -0.32 ns brought in 2,097 and 2,270 cells, while the
new RTL's run with the released flow met hold at 0.014 ns and added none.
The ECO now repairs whenever hold is short of the margin (commit aff84be),
since the layout without an ECO read -0.002 ns at sign-off, so it pads on
every layout. We tried an ECO that mends only the ends that miss and aims
those 0.1 ns past 0, with the router's own option for it: on the layout
whose ECO had taken 2,270 cells it took 315, and sign-off's hold slack
stayed at 0.062 ns or more in every mode and corner. It leaves the ends
between 0 and 0.1 ns as they are, which is what failed by 2 ps on the
other layout, so it is not part of this change (see Open points).

The shift paths' cells follow from the chain order. The chains are walked
in rows of 30 um after global placement, before the tree, and a hop between
two flops on different leaves takes up to the tree's skew plus the
derates on 3 ns of latency. A chain order by clock leaf needs the stitch
after the tree and was not tried.

Repair buffers
--------------

The timing-driven global placement put in 14,417 rebuffer cells (6.9% of
the cell area), and repair_design after placement 1,240 fanout buffers.
Of the rebuffers, 3,310 form scan_en's tree and some 2,900 the trees of
register outputs with many loads (reset and enables), which the fanout
limit of 8 asks for; in the functional runs these are static. The repair
buffers drew 2.62 mW on the release layout. Placement without timing took
13,159 buffers in repair_design instead and more power, so this stays too.

Results
-------

Each new-RTL run went from synthesis to the final layout with ``make final
THREADS=4``, then ``make own-power`` and ``signoff run
signoff/huacho_ccf.toml --only slack``; the release columns are the release
run's own figures. The groups split the instance reports of ``make
own-power`` (typical corner, extracted final layout) by cell name: tree
cells ``clkbuf_*``, hold cells ``hold*``, repair buffers ``rebuffer*``,
``fanout*``, ``load_slew*`` and ``max_cap*``. The four delay cells of the
scan enable count under other logic. The middle column is the released
flow on commit 2787c37, whose ECO found no negative hold and added none.
The last column is the scan enable change on the same RTL; its ECO ran (a
shift end at -0.32 ns) and padded every end under 0.1 ns, as the ECO of
commit aff84be does on every layout. On that commit the released flow's
layout took 2,318 hold buffers in the ECO and drew 28.38 mW (run record of
the clock gates by load condition).

.. list-table:: Standard-cell power in the sustained run (mW) and cells, final layouts
   :header-rows: 1

   * - group
     - release 1.0
     - new RTL, released flow
     - new RTL, this flow
   * - clock tree
     - 16.80 (6,270)
     - 10.51 (6,938)
     - 10.49 (6,938)
   * - clock gates
     - 3.67 (1,924)
     - 3.44 (2,057)
     - 3.44 (2,057)
   * - hold buffers
     - 0.14 (3,372)
     - 0.04 (1,257)
     - 0.09 (3,322)
   * - hold delay gates
     - 0.29 (2,023)
     - 0.30 (1,813)
     - 0.33 (996)
   * - repair buffers
     - 2.62 (17,030)
     - 2.34 (15,270)
     - 2.22 (14,072)
   * - registers
     - 14.43 (16,325)
     - 8.82 (16,325)
     - 8.80 (16,325)
   * - other logic
     - 2.92
     - 2.85
     - 2.84
   * - standard cells
     - 40.86
     - 28.30
     - 28.22

.. list-table:: Timing of the same layouts
   :header-rows: 1

   * - figure
     - release 1.0
     - new RTL, released flow
     - new RTL, this flow
   * - core insertion delay at the tree stage, slow (ns)
     - 3.15 to 3.48
     - 3.04 to 3.36
     - 3.04 to 3.36
   * - core skew at the tree stage (ns)
     - 0.33
     - 0.32
     - 0.32
   * - hold cells: tree stage, global route, ECO
     - 2,490, 758, 2,185
     - 2,308, 776, 0
     - 1,271, 781, 2,270
   * - core skew and insertion delay, func slow, routed (ns)
     - 0.495, 2.98 to 3.48
     - not run
     - 0.508, 3.04 to 3.55
   * - core skew, shift and capture slow, routed (ns)
     - not read
     - not run
     - 0.526
   * - setup slack, sign-off, func slow (ns)
     - 0.362
     - not run
     - 0.383
   * - setup slack, sign-off, bist slow (ns)
     - 0.531
     - not run
     - 0.383
   * - hold slack, sign-off, func and bist, fast, slow (ns)
     - 0.111, 0.368
     - not run
     - 0.083, 0.302
   * - hold slack, sign-off, shift and capture, fast, slow (ns)
     - 0.131, 0.212
     - not run
     - 0.083, 0.256

The standard cells' power fell from 40.86 to 28.30 mW with the new RTL,
through the registers (14.43 to 8.82 mW) and the tree (16.80 to 10.51 mW),
whose branches below the new gates now switch only while their registers
load. With the ECO padding on both, the scan enable change leaves 4,322
hold cells against about 5,390 (3,070 and the ECO's 2,318), and the power
where it was (28.22 against 28.38 mW); hold cells on static pins draw next
to nothing. The skew and insertion delay come from ``make
own-clock-skew``; every mode and corner passed the 0.6 ns limit, the scan
modes at 0.526 ns (slow corner) the closest.

``make own-scan-shift`` shifted 256 bits through each of the eight chains
on the layout of the ECO trial, whose tree stage is the same as the last
column's, and sign-off's electrical check passed there (37 of 37 items),
with the link domains' new scan enable branches under the fanout and slew
limits. The equivalence check, the reset check and a whole sign-off run
were not run on these layouts.

Release layout
--------------

The layouts above were placed in a core that the floorplan had sized again
from the smaller cell area (2,116.80 um a side). The release 1.1 layout
keeps the frozen core of 2,147.04 um (run record "Release run 1.1"), and
with the same flow it has 6,639 tree cells (10.79 mW), 2,057 clock gates
(3.46 mW), 4,102 hold cells (3,256 buffers and 846 delay gates, 2,136 of
them from the routed ECO) with five delay cells on scan_en, and 13,995
repair buffers. Its standard cells draw 28.42 mW in the sustained run.

Open points
-----------

The routed ECO is now the largest single source of hold cells (2,270 and
2,318 on two layouts). Padding every end under 0.1 ns costs about 2,000
cells; mending only the ends that miss left the one layout we judged at
0.062 ns, but would leave the ends that read 2 ps short on the other. A
margin between the two needs sign-off's slack check on both layouts and
was not tried.

The scan enables of the link domains sit under the 8 ns crossing bound
from core_clk, in the functional mode where scan_en is held low. That bound
is what kept the delay away from scan_en's pad, and it made the repair
build their tree of inverters of size 8 with 0.00 ns to spare. We did not
change the constraints; a bound on scan_en's paths in the scan modes alone
would let a single chain serve the whole tree.

The tree's depth is set by the builder, which branches its upper levels in
twos and pads the shallow branches to the deepest. Balancing costs about
1.8 mW, and the 3 ns of latency causes the hold cells at the test pins, the
link data pads and the reset synchronizers. A tree of our own above the
unit gates (built with -clk_nets below them) was not tried, nor a chain
order by clock leaf for the shift paths.

``make own-power`` fails on the new RTL with the released flow as with
ours: the virus run draws 1.18 times the sustained run, where the check
asks for 1.3. The new gates lowered the sustained run more than the virus
run; the check's bar is not ours to move.

The scripts that read the tree, the hold cells and the repair buffers by
level and cause, and split the power by group, stand in the build folder
and are not committed.
