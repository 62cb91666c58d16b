Power integrity
===============

huacho-ccf runs from one core supply, VDD at 1.20 V against VSS, and a
separate pad supply (IOVDD and IOVSS) that feeds only the pad ring's
drivers. This document describes the core grid, the load that the static
drop is judged at, and the drop maps with what changed between them.

Supply pads
-----------

Each core rail enters through six pads spread over all four sides, so that
no corner of the core is more than about half a side from a feed. The pad
cells join the pad ring's own VDD and VSS rails by abutment, and the core
ring meets those rails at every pad.

.. list-table::
   :header-rows: 1

   * - rail
     - west
     - south
     - east
     - north
   * - VDD
     - 1 (y = 922 um)
     - 2 (x = 462, 1,918 um)
     - 1 (y = 922 um)
     - 2 (x = 419, 2,226 um)
   * - VSS
     - 1 (y = 2,099 um)
     - 2 (x = 826, 2,282 um)
     - 1 (y = 2,099 um)
     - 2 (x = 697, 2,504 um)

Coordinates are bond pad centres on the 2,933.28 um die. The pinout gives
every pad.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
   * - TopMetal1, TopMetal2
     - core ring, both rails, 6 um from the core edge
     - 10 um, 3 um apart
     -
   * - TopMetal2
     - horizontal straps over the whole core
     - 4 um
     - 60 um
   * - TopMetal1
     - vertical straps over the whole core
     - 4 um
     - 60 um
   * - TopMetal1, TopMetal2
     - a second set offset by a quarter pitch over the south slot, and
       TopMetal2 across the middle band between the labelers' SRAMs
     - 4 um
     - 60 um
   * - Metal5
     - straps across each SRAM's Metal4 supply pins, joined to TopMetal1
     - 2 um
     - 12 um
   * - Metal1
     - standard-cell rails
     - 0.44 um
     - one per row

The SRAMs block Metal1 to Metal4, so no strap below Metal5 crosses them,
and their supply pins are reached only by the Metal5 macro grid. The south
slot holds the clock root and its gated buffers and, between the parent
tables and the box memories, the matcher. Both were expected to draw the
densest current, so that slot gets the second set of straps. Standard
cells connect from Metal1 straight up to TopMetal1 through stacked vias.

Load
----

The limit is a static drop of 2% per rail at 1.25 times the virus power,
which sign-off holds to 1.6% at the virus run's own power. The load is the
virus run's activity on the final netlist (sign-off's power check, typical
corner, extracted parasitics), with every SRAM port charged one access on
each cycle, which the specification's virus case asks for and no legal
traffic reaches.

.. list-table:: SRAM charge, datasheet typical energy per access at 115 MHz
   :header-rows: 1

   * - SRAM
     - instances
     - ports
     - energy per access
     - charge per instance
   * - 1P 256x16
     - 2
     - 1
     - 20.31 pJ
     - 2.336 mW
   * - 1P 256x32
     - 2
     - 1
     - 37.73 pJ
     - 4.339 mW
   * - 1P 256x64
     - 3
     - 1
     - 72.56 pJ
     - 8.344 mW
   * - 2P 512x32
     - 2
     - 2
     - 47.61 pJ
     - 10.950 mW

The charge, 60.28 mW for the nine, comes in sign-off's configuration
(``[power] macro_mw``) on top of the macro power that the virus run's own
activity already gives (15.42 mW). Adding rather than replacing counts
the accesses that the run does make twice, which errs on the side of more
drop. The whole load is then 149.44 mW, of which the core rails carry
129.5 mW (about 108 mA at 1.20 V), since the pads' own current is left
out. Both the datasheet figures and the charge are typical values, so the
figure is an estimate.

Drop maps
---------

The maps are drawn by ``make ir-maps`` from the voltage of every pin in
the sign-off run's ir results. Colour runs from blue for no drop to red at
the specification's limit, 1.6% of 1.20 V (19.2 mV) at the virus power,
or to the worst pin where that lies above the limit, so that maps of two
runs can be compared. SRAMs are outlined in white, the rail's own feed
points are filled white, the other rail's are outlined in grey, and the
magenta ring marks the worst pin. The bar at the bottom is the colour
scale, labelled at both ends in mV. The white tick below it marks the
limit and the magenta tick above it the worst pin, with sign-off's figure.

One pad per rail
~~~~~~~~~~~~~~~~

The first run with the SRAM charge read 2.04% on VDD and 1.67% on VSS.
The maps show the drop growing with the distance from a single pad on the
west edge. The flow's final stage merged each port's pins into one, and
for VDD and VSS that kept one of the six bond pads. So nearly all of the
drop lay in the pad ring and the core ring (average 21.4 mV against a
worst of 24.5 mV on VDD), not in the grid over the logic.

.. image:: ir/vdd_one_pad.png
   :width: 45%

.. image:: ir/vss_one_pad.png
   :width: 45%

These two maps are drawn from that run's own ir results.

Six pads per rail
~~~~~~~~~~~~~~~~~

The final stage now leaves the supply ports alone, so each rail is fed at
all six of its bond pads. Nothing else in the layout changed, so timing
and routing were untouched.

.. image:: ir/vdd_six_pads.png
   :width: 45%

.. image:: ir/vss_six_pads.png
   :width: 45%

These two maps are drawn from the ir results of the release run (run
record "Release run"), which read the same figures as the first run with
six pads.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - worst pin, VDD
     - worst pin, VSS
   * - one pad per rail
     - 2.04% (24.5 mV)
     - 1.67% (20.1 mV)
     - labeler B box SRAM (2,148, 2,443 um)
     - labeler B runs SRAM (2,197, 503 um)
   * - six pads per rail
     - 0.64% (7.72 mV)
     - 0.58% (6.95 mV)
     - labeler B box SRAM (2,148, 2,443 um)
     - south slot (1,246, 756 um)

Both rows are sign-off's ir check on the same layout (run record "Static
drop: every core supply pad feeds its rail"). The worst VDD pin is at the
north SRAM strip, where only the Metal5 straps reach the macro, and the
worst VSS pin lies in the south slot between the matcher and the clock
root. These are the hot spots that the requirements name, but neither is
above 0.7%, so no strap, via or buffer was changed for them. At 1.25
times the virus power the drop would scale to 0.80% on VDD, against 2%.

Current density is not judged by sign-off. Its ir results list each
segment's current, and the largest were 22.5 mA on VDD and 27.1 mA on
VSS. No check of them against the technology's limits was made.
