Idle power: clock gates in the link receivers
=============================================

The project's power check found 19.03 mW of standard-cell power in the idle
run against 48.19 mW sustained, a ratio of 0.395 where the specification
allows 0.15. A report of each instance's power on that run's final layout,
summed by unit, showed where it went:

.. code-block:: text

   4.641 mW  2482 cells  u_core.u_link_rx_a.u_fifo.storage
   4.642 mW  2482 cells  u_core.u_link_rx_b.u_fifo.storage
   3.498 mW   488 cells  link A clock tree below its test clock mux
   3.528 mW   426 cells  link B clock tree below its test clock mux
   1.330 mW   188 cells  core clock tree above the unit gates

The forwarded link clocks keep running while a link is idle, and every
cycle they reach all 2,176 flops of each link FIFO's storage. Synthesis
kept the write enable in the storage flops' data path (``$_DFFE_PP_``) and
inferred no clock gate in front of them, so each storage flop's clock pin
and the whole tree above it toggled at 100 MHz. The decode, staging and error count
registers drew another 0.29 mW in each receiver for the same reason.

Change
------

The FIFO storage now sits behind one clock gate (``u_storage_gate``) whose
enable is the FIFO write. In idle cycles the gate stays closed, so the
storage flops and the tree below the gate are quiet. The write pointer,
full flag and both pointer synchronizers stay on the free link clock. A
read pointer that stopped on a gated clock would hold a stale copy and
make the FIFO look fuller than it is after an idle stretch.

A second gate (``u_decode_gate``) clocks the decode state, the held row
ends and frame marker, and the error counts. It opens while a captured
word is valid, while an event or error pulse has to clear, and while row
ends or a frame marker are held back. In every other cycle all of these
registers would keep their values anyway. The capture flops stay on the
free clock.

Both gates take ``test_enable`` from the unit gates' test enable in
ccf_core, so scan shift opens them. ccf_core passes it to both link
receivers in a change of its own.

Results
-------

Both rows are final layouts of the full flow, each with its own
extracted parasitics, measured by ``make own-power`` at the typical
corner. The first row is the flow rerun from the unchanged checkout, and
it reproduced the figures of the project checks' record exactly.

.. list-table::
   :header-rows: 1

   * - layout
     - sustained (mW)
     - idle (mW)
     - virus (mW)
     - idle ratio (at most 0.15)
     - virus ratio (at least 1.3)
   * - without link gates
     - 48.19
     - 19.03
     - 47.84
     - 0.395
     - 0.99
   * - with link gates
     - 40.58
     - 2.74
     - 38.22
     - 0.067
     - 0.94

Idle power by unit, from the instance report of each idle run:

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - without link gates
     - with link gates
   * - link FIFO storage, A and B
     - 9.28
     - 0.01
   * - other link receiver cells, A and B
     - 0.89
     - 0.31
   * - link clock trees, A and B
     - 7.03
     - 0.40
   * - core clock tree above the unit gates
     - 1.33
     - 1.51
   * - everything else
     - 0.50
     - 0.50

The sustained run also drops by 7.6 mW, because a link writes its FIFO on
at most half of its cycles. The virus run drops by 9.6 mW, so its ratio
to the sustained run falls from 0.99 to 0.94. That ratio missed before
and still misses, and ``make own-power`` fails on it alone now.

Timing and layout
-----------------

Figures from our own timing sessions on the routed and extracted
databases, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS (ns)
     - setup TNS (ns)
     - setup WNS, register to register (ns)
     - hold WNS (ns)
     - hold WNS into registers (ns)
     - overflow (edges, derated)
     - router DRC
   * - without link gates
     - -1.76
     - -14.22
     - +0.66
     - -1.86
     - +0.10
     - 47
     - 0
   * - with link gates
     - -2.04
     - -17.24
     - +0.31
     - -1.69
     - +0.05
     - 69
     - 0

Every failing endpoint is still a result port on the ``bist_mode`` paths
through the result pad muxes. The ``scan_en`` miss into link B's FIFO
(-0.03 ns before) now meets with +0.09 ns. The worst register path moved
to labeler A's ``touch_label``, away from the link logic. The gates' enables
come straight from flops, and the link clocks close at 6.41 ns (A) and
7.21 ns (B) against their 10 ns period. The core clock skew check gave
0.479 ns at the slow corner on this layout (0.798 ns without the gates),
with its extreme pins in the labelers. The tree differs between the two
runs there, and we do not credit that to this change.

Checks run
----------

- Link unit bench, seeds 1 to 4, and seed 1 with the test enable held
  high: pass. The bench now also counts the gated clocks' edges over 100
  idle link cycles, once after the first sync and once after the FIFO-full
  backlog has drained. It saw none, and one edge per link cycle with the
  test enable high.
- The test control unit bench in the same folder: pass, after adding the
  test mux wrapper to its file list.
- Lint of the link receiver with ``verilator --lint-only -Wall``: clean.
- The sign-off command's design, bench and mutants checks on the RTL: pass,
  with 26 of 30 mutants caught (85% needed) and 16 of 20 control mutants
  (70% needed). A mutant that holds the storage gate's enable high was
  proved equivalent, since it only costs power. The unit bench fails on it:
  with the enable tied high in a copy of the RTL, it counted 100 storage
  clock edges in 100 idle link cycles.

Not run here: the scan shift and reset X checks on the new netlist,
equivalence, the clock-domain crossing check (the test enable now reaches
gates in the link domains), the gate-level simulation and the chip GDS.
