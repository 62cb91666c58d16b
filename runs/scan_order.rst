Scan chains in clock leaf order
===============================

The chip has eight scan chains over its 16,325 scan flops. Chains 0 to 3
enter on ``link_a_data[3:0]``, chains 4 to 7 on ``link_b_data[3:0]``, and
each leaves through its scan-out placeholder onto a result pad. In shift
mode every flop runs on core_clk at 25 MHz, the link domains through their
clock muxes at the die's west and east edges.

Cause
-----

The chains were stitched only by location, after global placement and
before the tree, in rows of 30 um. A row passes flops of many clock leaves
and clock gates, so on the release 1.1 layout only 4,627 of the 16,317
hops from one chain flop to the next stayed under one leaf, 11,160 went
from one gate group to another and 209 went between core_clk's own
branches and a link domain. A hop between two leaves sees the tree's skew
plus the derates on about 3 ns of latency, and the hold repairs of the
tree stage, the global route and the routed ECO put 2,493 hold cells on
2,116 such hops (run record "Clock tree, hold cells and repair buffers"
counted 1,750 on the release 1.0 layout by a looser rule).

Fix
---

The tree stage now stitches the chains again before any of its repairs
(``flow/scan_order.tcl``, sourced at the start of ``flow/post_cts.tcl``).
It walks core_clk's tree depth first from the clock pad, through the tree's
buffers and inverters, the clock gates and the link clock muxes, and lists
the flops leaf by leaf. At each net it takes next the branch whose flops lie
nearest the last flop listed, so that consecutive leaves are siblings and
the hops stay short. A hop whose path would span an SRAM is counted as
2 mm longer, since it must cross the macro on TopMetal1 beside the
functional routes over it. The list is cut into eight segments that are
equal within one flop. The walk starts at link A's pads, so the first four
segments go to the link A pads and the last four to link B, each to the pad
nearest its middle and turned to start at the end nearer that pad. Each
chain still ends on a core_clk flop that is not a synchronizer's first
stage (two chains were turned round for that). The placement's scan
connections are taken apart first, with the repair buffers that served
only them (four on this layout).

Because the stitch comes before the tree stage's design repair, timing
repair and hold repair in every mode, the new hops get their repair there,
on the built tree.

The stitch by location after global placement stays. It gives the placer
and its repair the scan loads, and it keeps the chains in the placed
database, which the flow check reads (chains, balance, ends) and the
equivalence run takes. The
heads and scan-out placeholders are the same pads, so the pinout is
unchanged: ``scripts/pinout.tcl`` run with the tree stage's heads and tails
on the final layout wrote a file identical to ``doc/pinout.rst``.

``make own-scan-shift`` now reads the chain lengths from the tree stage's
log (``scan_order:`` lines of ``4_1_cts.log``) and fails on a layout
without a tree. Given the placement stitch's lengths instead, four of the
eight chains failed the flush (their lengths differ by one), so the check
follows the stitch that is built.

Results
-------

Both columns come from ``make final THREADS=4``. The release 1.1 column is
the release build of commit 2ff5647, the other is commit db44351 with the
tree stage's stitch. A hold cell is a cell of the repair's ``hold*``
names, and it counts on a shift hop when it lies between one chain flop's
Q and the next flop's SCD. The head hops (pad to first flop) and tail hops
(last flop to scan-out) are counted apart. Hop lengths are centre to
centre on the placement. The counts come from an odb script that walks
the chains through buffers and delay cells, kept in the build folder and
not committed.

.. list-table:: Chains and hold cells
   :header-rows: 1

   * - figure
     - release 1.1
     - leaf order
   * - chain lengths
     - 2,040 or 2,041
     - 2,040 or 2,041
   * - hops under one leaf, of 16,317
     - 4,627
     - 13,215
   * - hops across gate groups
     - 11,160
     - 2,109
   * - hops across clock domains in shift
     - 209
     - 4
   * - hold cells on shift hops, tree stage
     - 360
     - 1
   * - hold cells on shift hops, final (hops with one or more)
     - 2,493 (2,116)
     - 89 (44)
   * - hold cells on head and tail hops, final
     - 54
     - 58
   * - hold cells, tree stage
     - 1,273
     - 913
   * - hold cells, global route and routed ECO
     - 693 and 2,136
     - 401 and 1,466
   * - hold cells, final
     - 4,102
     - 2,780
   * - hop length (mm), hops over 200 um, hops across an SRAM
     - 290, 26, 1
     - 547, 307, 21
   * - routed wire (mm), of it TopMetal1
     - 5,369, 50.8
     - 5,639, 60.0

The 44 hops that still carry hold cells mostly join entries of the link
FIFOs, whose entry gates sit apart from each other.

Sign-off's slack check (``signoff run --only slack``) passed 84 of 84
items on this layout, and every mode and corner kept setup and hold
non-negative. The release 1.1 figures are the release run's own.

.. list-table:: Sign-off slack (ns), worst setup and hold
   :header-rows: 1

   * - mode, corner
     - release 1.1
     - leaf order
   * - func, slow
     - 0.321, 0.304
     - 0.312, 0.381
   * - func, typical
     - 0.651, 0.186
     - 0.644, 0.228
   * - func, fast
     - 0.806, 0.086
     - 0.808, 0.129
   * - shift and capture, slow
     - 24.395, 0.291
     - 24.393, 0.238
   * - shift and capture, typical
     - 28.404, 0.186
     - 28.418, 0.213
   * - shift and capture, fast
     - 30.472, 0.093
     - 30.485, 0.133
   * - bist, slow
     - 0.459, 0.304
     - 0.444, 0.381
   * - bist, typical
     - 2.168, 0.186
     - 1.931, 0.228
   * - bist, fast
     - 2.896, 0.086
     - 2.726, 0.129

The worst shift hold at the fast corner is now a hop inside one link FIFO
entry, 0.133 ns::

  hold/shift/fast_1p32V_m40C pass 0.1328 ns (at least 0),
    u_core.u_link_rx_a.u_fifo.g_entry[59].entry_data[4]$_DFF_P_/Q to
    u_core.u_link_rx_a.u_fifo.g_entry[59].entry_data[7]$_DFF_P_/SCD

Sign-off's electrical, structure and equivalence checks passed too (37 of
37, 6 of 6 and 6 of 6 items).

Domain crossings in shift
-------------------------

Four hops cross between core_clk's own branches and a link domain, all
from a link flop to a core flop (two from each link). In shift the link
leaves come through the clock mux at the die's edge, but their mean late
arrival at the slow corner is about the core's (3.567 ns core, 3.568 ns
link A, 3.632 ns link B), so the mux gives these hops no hold margin of
its own. Sign-off read them at +0.160 to +0.241 ns of hold at the fast
corner and +0.493 to +0.787 ns at the slow corner, with at least 37.4 ns
of setup. No lockup latch is needed, since the hops are timed in shift at
the tree stage and in the routed ECO, and their hold comes from the
repair like any other hop's. A hop from a core flop into a link flop would
take hold cells the same way. The walk avoids one only because each link
domain holds more flops than a chain and so meets a cut (design review,
finding 27). One of the four starts at link A's reset synchronizer first
stage, which is in the middle of its chain and not at an end.

Sign-off's crossings check passed (13 of 13). It takes scan_en as 0 and
does not search the chains, so the chain ends were read from the layout:
all eight end on core_clk flops, none on a first stage.

What it costs and what is open
------------------------------

The hops are about 257 mm longer on the placement and the routed wire 270
mm (5%) longer, TopMetal1 9 mm of it. A leaf's flops are spread (on the
release placement, one hop in a hundred under one leaf was over 187 um),
and the walk jumps between subtrees. The same flow without the SRAM charge
(commit 46df288) spanned SRAMs with 25 hops, and the
router took a functional net from a ``nand3b_1`` to ``u_mbist.fail`` round
the queue memory (1,471 um where 544 um serves); its slew broke the limit
(2.70 against 2.51 ns) in sign-off's electrical check. With the charge,
21 hops span SRAMs and that net routes at 543 um, but the check rests on
how the router spreads TopMetal1 over the macros, and a weak driver on a
long net can break it again. A slew repair on the routed wires would cover
it. That layout also read 0.184 ns of setup (func, slow, at
``result_data[1]``) and 0.223 ns on its worst internal path (scan_en to a
scan enable), where this one reads 0.312 and 0.372 ns, so setup moves by about 0.14 ns between
layouts that differ only in the chain order.

Chain heads are up to 2.4 mm from their pads (chains 0 and 7 start in the
matcher and the queue), against up to 1.8 mm before, which puts six to
twelve cells on each head.

The own shift check simulates without delays, so it proves the chains'
connections, not their hold. Hold on the hops rests on sign-off's slack
check in the shift mode.

Not run on this layout: a whole sign-off run, DRC, LVS, IR, power
(``make own-power``), the clock skew check and the reset check.
