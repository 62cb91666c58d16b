Static drop: every core supply pad feeds its rail
==================================================

Sign-off's power model now charges every SRAM with one access a cycle on
each port, which the specification's virus case asks for and no legal
traffic reaches (60.28 mW for the nine, from the datasheets' energy per
access at the typical corner). With that load on the final layout of the
previous whole run, sign-off's ir check failed both rails.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 446 s
         fail drop/VDD: 2.0413 % (at most 1.6), 24.5 mV at u_core.u_labeler_b.u_box.u_macro (2147.6, 2443.06)
         fail drop/VSS: 1.673 % (at most 1.6), 20.1 mV at u_core.u_labeler_b.u_runs.u_macro (2196.99, 503.005)
         note: static, with ideal supplies: VDD over its 1 pin shapes on TopMetal2, at pads; VSS over its 1 pin shapes on TopMetal2, at pads

Cause
-----

The last note gives it away. Each rail has six core supply pads, but the
check fed each rail from a single pad, and the map of VDD shows the drop
rising steadily with the distance from the one pad on the west edge
(``doc/ir/vdd_one_pad.png``). The average drop on VDD was 21.4 mV against
a worst of 24.5 mV, so nearly all of it was in the pad ring's rails and
the core ring between that pad and the rest of the die, not in the grid
over the logic.

The final stage of the flow merges the two pins that each signal port gets
(one on the bond pad and one on the pad cell) into the bond pad's pin,
because the router's checker refuses ports with two pins. The same loop
also ran over the supply ports, whose six pins are the six bond pads of
their rail, and kept only the first. Every earlier sign-off figure of
static drop, 1.08% in the run record "hold in every mode", was therefore
also measured from one pad per rail.

Fix
---

``flow/final.tcl`` now leaves the supply and ground ports alone, so VDD
and VSS keep a pin on each of their six bond pads. Nothing else in the
layout changed: the rerun redid only the final stage, which neither
places nor routes, so setup, hold and routing are those of the previous
layout. The whole sign-off run that follows checks them again.

Results
-------

Both rows come from ``signoff run --only power,ir`` on the virus workload
(149.44 mW in all, 129.5 mW of it through the core rails, since the pads'
own current is left out).

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
     - worst VDD pin
     - worst VSS pin
   * - one pad per rail
     - 2.04% (24.5 mV)
     - 1.67% (20.1 mV)
     - labeler B box SRAM, north-east
     - labeler B runs SRAM, south-east
   * - six pads per rail
     - 0.64% (7.72 mV)
     - 0.58% (6.95 mV)
     - labeler B box SRAM, north-east
     - south slot, at the matcher and the clock root

The specification allows 1.6% at the virus run's own power. At 1.25
times that power the drop would scale to 0.80% on VDD, against the
requirements' 2%. The maps are ``doc/ir/vdd_one_pad.png``,
``doc/ir/vss_one_pad.png``, ``doc/ir/vdd_six_pads.png`` and
``doc/ir/vss_six_pads.png``, drawn by ``make ir-maps`` from the runs'
own voltage files. With six pads the worst VDD pin is still at the north
SRAM strip, and the worst VSS pin lies between the matcher and the clock
root in the south slot, the two regions that the requirements name as
likely hot spots. Neither is above 0.7%, so no strap or buffer was moved
for them.

Not checked in this run: the other sign-off checks, and the routing and
LVS checks with six pins on each supply port. The next whole run covers
them.
