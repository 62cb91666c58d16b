Extraction corners of the hand-off views
========================================

Release 1.0 handed off four SPEF files of the final layout. The nominal
one is the flow's own extraction with the kit's reference rules, which
the flow and sign-off use. The other three came from the kit's min, nom
and max rules derived with Magic, extracted again by ``make views``.
Those three read 2.25, 2.56 and 2.85 times the reference capacitance over
the whole chip, so even their min corner lay above the nominal, and the
views' read-back timed them at setup -6.553 ns and hold -0.976 ns (max
rules, slow libraries). We traced the difference to the Magic-derived
rules themselves and took their three files out of the views.

What was ruled out
------------------

Both extractions read the same ``6_final.odb`` of the release run. It
holds no metal fill: the DEF has no FILLS section, and the fill is added
to the chip GDS after streaming, which no extraction reads. Both extract
the same 101,771 nets, and both drop the same 51 port nets with their
bond pads. Every SPEF header has ``*C_UNIT 1 PF`` and ``*R_UNIT 1 OHM``,
and all four rules files use the same units, layer count (7) and minimum
widths. The resistance shows it: 0.440 ohm per um of Metal2 in the
reference rules against 0.444 in the nom Magic-derived ones, and per net
the nom resistance lies within 1% of the reference on 98% of the nets
(median ratio 1.005, with 0.93 for min and 1.08 for max). Coupling is
written as coupling in all four files, not folded into ground.

We then repeated the views' extraction in our own session on the release
database, with the same options. With the reference rules it gave
``6_final.spef`` again, net for net (850.38 pF in all), and with the nom
Magic-derived rules it gave the released ``huacho_ccf.nom.magic.spef``
byte for byte. The rules file is the only difference between the two.

Two traced nets
---------------

``_000001_`` (SPEF ``*1``) drives three pins over 49.3 um of Metal3 and
29.6 um of Metal2 with seven vias. For 15.36 um its Metal3 runs beside
``_059446_`` on the next track, 0.2 um wide and 0.22 um apart.
``net16121`` (``*74340``) carries B_BIST_DIN[22] of labeler A's run
memory over 230.4 um of Metal5 with nine vias, 172.8 um of it beside
``net15947`` at the same width and spacing. The hand figures take the
kit's 0.088 ohm/sq for Metal2 to Metal5 (0.44 ohm/um at 0.2 um), 2 ohm a
via from the platform's RC settings, and 0.112 fF/um to each neighbour
from the field figures further down.

.. list-table::
   :header-rows: 1

   * - figure
     - by hand
     - reference
     - Magic min
     - Magic nom
     - Magic max
   * - ``_000001_`` total capacitance (fF)
     -
     - 11.36
     - 23.41
     - 26.95
     - 30.13
   * - ``_000001_`` ground capacitance (fF)
     -
     - 7.87
     - 11.75
     - 13.55
     - 15.29
   * - ``_000001_`` coupling to ``_059446_`` (fF)
     - 1.72
     - 1.81
     - 5.85
     - 6.74
     - 7.47
   * - ``_000001_`` resistance (ohm)
     - 48.7
     - 48.47
     - 42.88
     - 48.81
     - 54.75
   * - ``net16121`` total capacitance (fF)
     -
     - 58.39
     - 184.01
     - 198.32
     - 219.46
   * - ``net16121`` ground capacitance (fF)
     -
     - 8.90
     - 7.66
     - 8.98
     - 10.39
   * - ``net16121`` coupling to ``net15947`` (fF)
     - 19.4
     - 20.16
     - 61.49
     - 77.62
     - 82.12
   * - ``net16121`` resistance (ohm)
     - 125.5
     - 125.15
     - 107.78
     - 126.23
     - 144.68

Resistance agrees everywhere, and so does the ground capacitance of
``net16121``. The coupling between neighbours is where the Magic-derived
extraction goes wrong: 0.44 fF/um on ``_000001_`` and 0.45 fF/um on
``net16121``, against 0.118 and 0.117 fF/um in the reference.

The figure per um
-----------------

For two wires 0.2 um wide, 0.49 um thick and 0.22 um apart (the kit's
Metal2 to Metal5), the plates alone give 4.1 x 8.854 aF/um x 0.49 / 0.22
= 0.081 fF/um, and fringing can only add to that. A two-dimensional
finite-difference solve of the same cross-section in oxide, 2.0 um
(Metal2) and 5.1 um (Metal5) over the substrate, which we ran once
outside the repository on a 20 nm grid (the lone pair checked on 10 nm),
gave 0.112 fF/um to each neighbour of a wire between two others on
Metal2 and 0.113 on Metal5, and 0.129 for a lone pair on Metal2. The
tables and Magic at each layer's minimum width and spacing:

.. list-table::
   :header-rows: 1

   * - layer (width and spacing, um)
     - reference rules (fF/um)
     - Magic with the kit's deck (fF/um)
     - Magic-derived nom rules (fF/um)
   * - Metal1 (0.16, 0.18)
     - 0 (all in ground)
     - 0.221
     - 0.447
   * - Metal2 (0.2, 0.21)
     - 0.118
     - 0.228
     - 0.460
   * - Metal3 (0.2, 0.21)
     - 0.118
     - 0.222
     - 0.448
   * - Metal4 (0.2, 0.21)
     - 0.117
     - 0.236
     - 0.476
   * - Metal5 (0.2, 0.21)
     - 0.118
     - 0.231
     - 0.467
   * - TopMetal1 (1.64, 1.64)
     - 0.084
     - 0.082
     - 0.165
   * - TopMetal2 (2.0, 2.0)
     - 0.082
     - 0.058
     - 0.118

The rules columns are the first entry of each layer's table over the
substrate. The Magic column is Magic's own extraction, with the kit's
ngspice style, of two wires 100 um long on each layer. The
Magic-derived tables hold 2.02 times what Magic itself extracts on every
layer, as if the coupling to both neighbours had gone into the one-side
entry. On Metal1 to Metal5 Magic's own figure for a lone pair is already
1.8 times the field solve's, and about twice the reference. The tables'
ground entries at the widest spacing are also 1.04 to 2.34 times the
reference. Over the chip, coupling rose 3.76 times and ground 1.48 times
in the nom file. Their min and max lie about 12% either side of their
nom, so no corner of theirs comes near the reference.

Fix
---

No option of the extraction or of the way the views were written could
mend tables that are wrong in the kit, and scaling them down to the
reference would only hand off the reference under another name. The
views therefore leave the Magic-derived rules out: ``flow/views.mk`` no
longer passes them, ``flow/views_write.tcl`` no longer extracts, and the
read-back times the one SPEF in every mode. The README's section on the
views says why. ``make views`` then ran on copies of the release run's
``6_final.odb``, ``6_final.spef`` and ``huacho_ccf.gds`` in the build
folder and read every view back in 39 s.

.. list-table::
   :header-rows: 1

   * - SPEF handed off, timed in the read-back
     - before, setup / hold (ns)
     - after, setup / hold (ns)
   * - reference, slow libraries, functional mode
     - +0.197 / +0.216
     - +0.197 / +0.216
   * - reference, slow libraries, bist mode
     - +0.197 / +0.216
     - +0.197 / +0.216
   * - reference, slow libraries, shift and capture modes
     - +24.897 / +0.176
     - +24.897 / +0.176
   * - Magic-derived min, fast libraries
     - +0.797 / -0.202
     - not handed off
   * - Magic-derived nom, typical libraries
     - -0.207 / -0.498
     - not handed off
   * - Magic-derived max, slow libraries
     - -6.553 / -0.976
     - not handed off

Not checked: the hand-off now has no min or max parasitics, so nothing
in the views covers the spread of the interconnect. The reference rules'
Metal1 coupling, which they put entirely into ground capacitance, was
not judged. The field solve takes one oxide constant and leaves out the
nitride layers and the wires above and below. Sign-off was not run
again, since it reads its own extraction and nothing it reads changed.
