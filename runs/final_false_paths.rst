Final layout with the BIST selection paths cut
==============================================

The first routed pass and the run with the link clock gates both ended with
every failing endpoint on a path from ``bist_mode`` or from the BIST status
flops to the result pads, which the functional constraints timed because
they leave ``bist_mode`` free (held at 0, it closed the BIST unit's clock
gate). In the functional mode ``bist_mode`` is 0 throughout: the interface
now states that it changes only while ``rst_n`` is low, and the testbench
asserts it. With it at 0 the BIST status cannot reach the pads, which the
``mission_select`` proof of ``make check-constraints`` shows for the test
control as written (and which it failed on a copy that ORs the status into
the data). The functional constraints now cut both paths to the result
pads. They stay timed in the bist mode.

This pass ran the whole flow from the RTL to the final layout (``make
final``) at commit 59c76f5 in a separate checkout, on eight threads, in
3 min 18 s. Timing is from our own sessions on ``6_final.odb`` with the
flow's extraction (``6_final.spef``, 51 port nets without parasitics),
the functional constraints, propagated clocks and one corner loaded at a
time.

.. list-table::
   :header-rows: 1

   * - figure
     - link clock gates run
     - this run
   * - setup WNS, slow corner (ns)
     - -2.04
     - +0.12 (``u_a_pending`` storage enable)
   * - setup TNS, slow corner (ns)
     - -17.2
     - 0.0
   * - hold WNS, fast corner (ns)
     - -1.69
     - +0.06 (result FIFO scan input)
   * - result outputs, setup slow / hold fast (ns)
     - fail
     - +0.38 / met
   * - global route overflow, derated (edges)
     - 69
     - 210 on the derated capacity
   * - detailed route violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - design area (um2), utilization
     - 2,548,762
     - 2,548,372, 55%

Only the functional mode was timed here. The shift, capture and bist modes
and the sign-off command's own extraction and timing were not run on this
layout.
