scan_en timed in shift
======================

scan_en changes 0 to 4 ns after a rising edge of core_clk in every mode
(interface, section Test modes), but until now no scan mode timed a path
from it. Shift held it at 1 and capture at 0 by case analysis, the
functional mode cuts hold from core_clk into the link clocks, and there
scan_mode at 0 holds the clock gates' test enable constant. The post-tree
stage had moved the link domains' scan enables and the gate of the clock
gates' test enable onto a branch straight from the pad. In the scan modes
the link domains take core_clk through their clock muxes about 3.5 ns
after its pad, so a change of scan_en soon after the last shift edge, or
after the capture edge, could reach those pins before that edge did. The
scan shift check holds scan_en at 1 throughout and could not show it.

Before
------

The release 1.2 layout (6_final.odb sha256 f982a0f1..., rebuilt by
``make chip-gds`` from main), timed with the shift constraints less the
case analysis on scan_en, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - worst hold from scan_en
     - ends below 0 ns
   * - slow
     - -2.25 ns (``u_link_rx_b.u_fifo`` entry flops, SCE)
     - 4,720, every one a scan enable or clock-gate test enable
   * - fast
     - -0.86 ns (the same flops)
     - 4,720

Fix
---

- ``constraints/shift.sdc`` leaves scan_en free, so it is timed as data
  against its 0.0 ns to 4.0 ns budget at both corners, in sign-off's slack
  check too. Capture keeps it at 0.
- ``constraints/func.sdc`` bounds scan_en into the link clocks at 16 ns,
  as the scan inputs are. The delay that shift hold needs (2.25 ns and a
  margin at the slow corner) does not fit the 8 ns crossing bound behind
  a 4 ns input delay and the enable tree. In the functional mode scan_en
  is 0.
- ``flow/post_cts.tcl`` loads every mode's scenes before the test-mode
  hold repair and puts a chain of delay cells in front of the two branch
  drivers, one cell at a time until hold from scan_en reaches 0.4 ns
  (``SCAN_EN_LINK_HOLD_MARGIN``: the test modes' 0.1 ns and the 0.3 ns by
  which routed link trees came later than their estimates), and stops the
  stage if hold is still negative.

After
-----

A trial of the release flow with only these changes (RTL of release 1.2;
the placement differs from the release's because the functional
constraints changed):

.. code-block:: text

   post_cts: 4 delay cells behind scan_en for the link branches, hold from it 0.630 ns, setup 5.276 ns

On its routed wires the same timing as above gave a worst hold from
scan_en of +0.34 ns at the slow corner (link receiver count flops) and
+0.20 ns at the fast corner (labeler A scan enables), with no end below
0.1 ns. Sign-off's slack check on that layout (``--only
slack,electrical``) passed 84 of 84 items with setup +0.324 ns and hold
+0.094 ns. Its electrical check failed on one pin, ``rebuffer28852/X`` at
301.8 fF against 300 fF in every mode at the slow corner, a repair buffer
of that placement that the routed stages do not judge. The layout of the
mended RTL is recorded in "Repairs in one layout".
