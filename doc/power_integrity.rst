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

Release 1.1
~~~~~~~~~~~

The gates by load condition lowered the virus run's own power, so the ir
case of release 1.1 draws 137.61 mW with the same SRAM charge (149.44 mW in
release 1.0). The grid and the pads are unchanged.

.. image:: ir/vdd_release_1_1.png
   :width: 45%

.. image:: ir/vss_release_1_1.png
   :width: 45%

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst pin, VDD
     - worst pin, VSS
   * - release 1.1 (run record "Release run 1.1")
     - 0.60% (7.20 mV)
     - 0.52% (6.19 mV)
     - labeler B box SRAM (2,148, 2,443 um)
     - labeler A runs SRAM (736, 503 um)

The worst VSS pin moved from the south slot to the south-west SRAM, since
the tree and the repair buffers in the slot draw less.

Release 1.3
~~~~~~~~~~~

The mended RTL's virus run draws a little more in its deeper clock tree,
so the ir case of release 1.3 draws 138.25 mW with the same SRAM charge.
The grid and the pads are unchanged. The maps are drawn by ``make
ir-maps`` from the ir results of the release 1.3 run.

.. image:: ir/vdd_release_1_3.png
   :width: 45%

.. image:: ir/vss_release_1_3.png
   :width: 45%

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst pin, VDD
     - worst pin, VSS
   * - release 1.3 (run record "Release run 1.3")
     - 0.60% (7.22 mV)
     - 0.53% (6.33 mV)
     - (2,148, 2,443 um), as in release 1.1
     - (672, 990 um)

Current density
---------------

Sign-off's ir check writes the current of every segment and via of both
rails at the virus load (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``,
in amperes) but does not judge it. ``make own-current-density``, one of
``make own-checks``, multiplies every current by 1.25 for the
specification's 1.25 times the virus power, since the grid and its load
are linear, and compares it with the DC current density that the
technology LEF gives the layer (``DCCURRENTDENSITY AVERAGE``).

.. list-table::
   :header-rows: 1

   * - layers
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um of width
   * - TopMetal1
     - 15 mA per um of width
   * - TopMetal2
     - 16 mA per um of width
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The kit's process specification (section Maximum Current Densities)
gives the same figures, per via for the cut layers, for 11 years at
105 C.

The ir file gives a segment's two ends but not its width, so the check
takes the width from the final layout. It builds each rail's metal from
the DEF's special wiring with the enclosures of its vias, and from the
supply pins of every cell, pad, bond pad and SRAM in their LEFs. A
segment's width is that of the narrowest rectangle of its layer that
holds both of its ends, measured across the segment. Where no rectangle
holds both, the narrowest that holds either end is used. This errs toward
the narrower shape where a strap runs into a ring or a via enclosure.

The solver splits a large via array into single cuts and merges grid
nodes that lie closer than its node pitch, so one via of the ir file can
stand for one cut or several, and its ends can lie a few microns from the
array. Each via is given to the array of its cut layer that lies nearest
to its two ends. The array's current is the sum of its vias, and the
current per cut is that sum over the array's cut count (rows times
columns of the DEF via), which assumes that the cuts share the current
equally. Every one of the layout's via arrays received current in the
release run, so none was left without its vias.

The check fails on any segment or via array over its limit, and also
when an input is missing, a line of the ir file does not parse, a layer
that carries current has no limit, a segment lies on no metal of the
layout, or a via lies within 10 um of no array (or equally near two).

On the release run (run record "Release run") nothing is over its limit.
The worst of each layer at 1.25 times the virus power:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD
     - margin
     - VSS
     - margin
   * - Metal1
     - 0.479 mA/um (0.26 um)
     - 52.1%
     - 0.477 mA/um (0.44 um)
     - 52.3%
   * - Metal2
     - 0.068 mA/um (0.29 um)
     - 96.6%
     - 0.071 mA/um (0.29 um)
     - 96.5%
   * - Metal3
     - 0.260 mA/um (18 um)
     - 87.0%
     - 0.219 mA/um (18 um)
     - 89.1%
   * - Metal4
     - 0.260 mA/um (15.8 um)
     - 87.0%
     - 0.223 mA/um (2.81 um)
     - 88.9%
   * - Metal5
     - 0.260 mA/um (18 um)
     - 87.0%
     - 0.219 mA/um (18 um)
     - 89.1%
   * - TopMetal1
     - 1.126 mA/um (20 um)
     - 92.5%
     - 1.414 mA/um (13.33 um)
     - 90.6%
   * - TopMetal2
     - 1.183 mA/um (4 um)
     - 92.6%
     - 1.044 mA/um (4 um)
     - 93.5%
   * - Via1 to Via3
     - 0.008 mA/cut (24 cuts)
     - 97.9%
     - 0.011 mA/cut (10 cuts)
     - 97.1%
   * - Via4
     - 0.009 mA/cut (24 cuts)
     - 97.9%
     - 0.011 mA/cut (10 cuts)
     - 97.1%
   * - TopVia1
     - 0.133 mA/cut (4 cuts)
     - 90.5%
     - 0.128 mA/cut (4 cuts)
     - 90.8%
   * - TopVia2
     - 0.473 mA/cut (10 cuts)
     - 95.3%
     - 0.418 mA/cut (10 cuts)
     - 95.8%

Margin is the share of the limit left over. The least margin is on
Metal1, about half the limit, where the cell rails at the east edge of
the core take their current from the core ring (0.21 mA on a 0.44 um
rail) and where a buffer's own 0.26 um supply pin meets its rail. The
largest currents, 22.5 mA on VDD and 27.1 mA on VSS (28.2 mA and 33.8 mA
scaled), pass from the west bond pads into their pad cells on
TopMetal2, which is 70 um wide there (0.48 mA/um at most). Metal3 to
Metal5 carry the most in the pad cells' rails, and TopMetal2 in the 4 um
straps next to the core ring. No strap, via or pad needs changing
for current density.

The release 1.1 run (run record "Release run 1.1") passed the same check
at its lower load. Its least margins were 56.6% on VDD and 54.1% on VSS,
both on Metal1 cell rails, 91.0% on TopVia1 and 93.2% on TopMetal1, and
its largest currents were 20.4 mA on VDD and 24.7 mA on VSS (25.5 mA and
30.9 mA scaled), again from the west bond pads.

The release 1.3 run passed it too. Its least margins were 42.6% on VDD
and 56.8% on VSS, both on Metal1 cell rails, and its largest currents
were 20.5 mA on VDD and 24.8 mA on VSS (25.7 mA and 31.1 mA scaled), from
the west bond pads.

The pads' own current is left out of sign-off's load, so IOVDD and
IOVSS were not checked, and neither was the metal inside the pad cells
that their LEF views leave out. Only the average DC limit was compared,
not peak or RMS current.
