Clock gates by load condition
=============================

The gates of the third virus attempt are now in the RTL (specification,
section Clock gates by load condition): one gate per link FIFO entry below
the storage gate, one on each labeler map register and a window gate in
the matcher, 135 gates in all. This record is the first layout of that RTL
with the release 1.0 flow, at commit aff84be, built by ``make final`` with
8 threads and judged by ``make own-power`` at the typical corner and by
sign-off's slack check.

First layout and the test-mode hold miss
----------------------------------------

The first final layout (commit 2787c37) met setup by 2 ps and missed hold
in shift and capture at the fast corner::

   fail hold/shift/fast_1p32V_m40C: -0.001909 ns (at least 0),
     u_core.u_status.u_link_sync.stage2_q[24]$_DFF_PN0_/Q to
     u_core.u_link_rx_b.overflow_count_q[2]$_DFF_PN0_/SCD; 2 of 34638 endpoints miss

The gated subtrees now arrive about 50 ps later than the ungated leaves in
shift (design review, finding 22). The routed ECO has a 0.1 ns hold margin,
but it ran only when hold was negative in its own extraction, which read
+0.014 ns on this layout. It now repairs whenever hold is short of the
margin. That added 2,318 hold buffers on 360 endpoints and cost 0.08 mW in
the sustained run, and sign-off's slack check then passed 84 of 84 items.

The crossings check failed on the same layout on the FIFO words, whose
entry still named the old storage array. The entry was renamed to
``g_entry[*].entry_data`` and the check passes.

Result
------

.. list-table:: Standard-cell power at the typical corner (mW)
   :header-rows: 1

   * - group
     - release 1.0, sustained
     - this layout, sustained
     - release 1.0, virus
     - this layout, virus
     - release 1.0, idle
     - this layout, idle
   * - labelers A and B
     - 11.48
     - 8.96
     - 11.32
     - 9.34
     - 0.00
     - 0.00
   * - link receivers A and B
     - 8.04
     - 4.63
     - 8.62
     - 6.22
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
     - 0.43
   * - clock tree buffers
     - 16.80
     - 10.51
     - 17.81
     - 12.03
     - 1.69
     - 1.51
   * - clock gates
     - 3.67
     - 3.44
     - 4.12
     - 3.97
     - 0.06
     - 0.06
   * - standard cells
     - 40.86
     - 28.38
     - 43.78
     - 33.45
     - 2.53
     - 2.34

The sustained run fell by 12.5 mW to 28.38 mW, under the 31 mW target,
and the idle run is 8.2% of it. The virus ratio rose from 1.07 to 1.18,
the same figure as the trial layout of the third attempt, and still under
1.3. The prediction from the instance report (specification, section Clock
gates by load condition) was 20.5 to 22.4 mW sustained, so it was again
about twice too optimistic. It counted every edge of a gated flop as saved,
while the gates themselves and the tree below them still switch: the tree
buffers dropped by 6.3 mW, not the 15 to 20 mW that the waste figures
suggested, and the tree grew from 6,270 to 6,938 cells for the new
gates' leaves.

Sign-off's slack check on this layout gave +0.039 ns setup (func, slow)
and +0.093 ns hold. The chip bench, coverage (98.2% of lines, 97.3% of
branches), mutants (26 of 30, 17 of 20 in control, the same survivors as
in release 1.0), gate-level simulation, equivalence and crossings passed on
the first layout of this RTL. Its RTL check again leaves products to
random cycles, 186 of 50,946 compare points, now with five labeler points
beside the matcher's and classifier's products (run record "Equivalence
points of the products").

Not checked here: the whole sign-off run, which the release run makes.
