Release run 1.2
===============

The release run of release 1.2 is one ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit c6c0dcd into an empty build folder, then
``runs/signoff.csv`` as the run wrote it, then ``signoff run
signoff/huacho_ccf.toml --release`` on the same build against that file,
then ``make views`` and ``make pinout``, with nothing restored in between.
``signoff lock`` passed on the clone before the start. The run started at
11:52 UTC on a new machine, as its first job, at 8
threads.

An earlier start of the same run, from a clean clone of commit 32f01f3,
reached SIGNOFF PASS with the same figures and committed its
``runs/signoff.csv`` as commit c6c0dcd. The machine was then shut down
while its release bars, its antenna deck and its views were running, and
that build was lost, so the whole run was made again from c6c0dcd, which
differs from 32f01f3 only in that file. This run wrote the same
``runs/signoff.csv`` byte for byte (at 14:07 UTC), so the committed file
already holds its figures and there was nothing new to commit.

The layout
----------

The flow ran from synthesis to the chip GDS in about 10 minutes. Its
``6_final.odb`` has sha256 9c4b51c6559fce36231b3ae8fc69bc629bf9b4d6121b30e9d96d7c8654be434b,
the same as the candidate layout of the run record "Layouts of release
1.2" and as the earlier start, so that record's layout figures, worst
paths and routed picture (``runs/routed_1_2.png``) are those of the
release.

Sign-off
--------

The sign-off command gave SIGNOFF PASS with the kit's extra DRC rules in
the drc check (``[decks] extra_rules = true``, patience 4):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  electrical   37 of 37 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  slack        84 of 84 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 517 s
   PASS  clocks       26 of 26 items passed, 440 s
   PASS  sdc          40 of 40 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  power        5 of 5 items passed, 933 s
   PASS  routing      5 of 5 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1217 s
   PASS  rtl          7 of 7 items passed, 1615 s
   PASS  lvs          27 of 27 items passed, 3649 s
   PASS  drc          3 of 3 items passed, 7476 s
           note: not counted: 869 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huacho_ccf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (design, size, placement, structure, grid, antenna,
crossings, parasitics, macros, corners, exceptions, constrained) passed
too. The drc check ran 863 KLayout rules and the density deck, and found
no marker in the main rules, the extra rules or the density rules. It
took 7,476 s (2 h 05 min), against 11,892 s in the earlier start, when
other jobs shared the machine, and 6,167 s for the same check alone on
the layout of commit 3add77a (run record "Extra DRC rules and the antenna
deck on the chip GDS"). Its longest part, the extra rules' part 0 (well,
diffusion, poly, implant, contact, resistor, pad, seal ring and front-end
fill rules), ran on one core from 12:19 to 14:06 UTC beside the other
parts, which had all ended by 13:07. The patience of 4 covered it.

The drc check notes and does not count 869 Pad.fR markers inside the
kit's pads. ``make pad-markers`` lists them from this run's result
databases in ``doc/pad_markers.rst``: 869 markers at all 70 pads, by
rule 489 on Metal2, 70 each on Metal3, Metal4, Metal5 and TopMetal1 and
100 on TopMetal2; 8 at each input pad, 14 at each output pad, 9 at each
ground pad and 32 at each supply pad; and each inside the
outline of its own pad's bond pad or I/O cell. The kit's text for the
rule is "6.9. Pad.fR_Mn : Min. recommended Mn exit length is 7.0 um".

The RTL check again rests products on random cycles, 171 of 50,946 compare
points (187 on release 1.1).

Release bars
------------

The committed ``runs/signoff.csv`` holds this run's figures (see above),
and ``signoff run signoff/huacho_ccf.toml --release --out
build/signoff/release`` ran on the same build from 14:45 to 16:01 UTC,
beside the own checks, in a sign-off folder of its own so that the
record run's folder stayed as it was:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2215 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 4555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the sign-off run (slack 84 of 84,
electrical 37 of 37, rtl 7 of 7 with the same 171 points on random
cycles, ir 2 of 2). The release bars leave the kit's extra rules out
above 10,000 cells; the sign-off run above carried them. Nothing in the
build or the checkout was restored between the two runs.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout.
All passed but the power check, which fails on the listed virus ratio:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 2296 edges at 40.0 ns
   RESET X PASS: result_clk, result_valid and result_data known at 4001 samples over 2000 core cycles after reset
   good run: bist pads: done after 10252 core cycles, fail pad 0
   fault run: bist pads: done after 10252 core cycles, fail pad 1, high from cycle 1548
   skew func slow: PASS, 0.465 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 2.988 to 3.453 ns
   skew shift fast: PASS, 0.201 ns over 16336 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.252 to 1.454 ns
   utilization: PASS, 51.4% against 52% +- 2
   run         cells mW  sequential  combinational   clock  macros    pads
   sustained      28.70        8.87           5.57   14.26   16.71   13.58
   idle            2.65        0.72           0.03    1.91    0.00    9.13
   virus          33.87       11.55           5.94   16.38   15.42   19.90
   virus ratio 1.18 (at least 1.3), idle ratio 0.092 (at most 0.15)
   power: FAIL, virus ratio 1.18 below 1.3
   current density: PASS
   antenna: build/flow/results/ihp-sg13g2/huacho_ccf/base/huacho_ccf.gds, top cell huacho_ccf
   antenna: run time 3398 s, exit status 0
   antenna: 0 markers, none in 31 of the deck's 31 rules
   antenna: PASS
   own checks failed: own-power

The skew check passed in every mode and corner (0.465 ns slow, 0.293 ns
typical, 0.201 ns fast). The kit's antenna deck, run by the kit's own
runner on the chip GDS that sign-off read, found no marker in any of its
31 rules, in 3,398 s (2,349 s for the candidate's GDS when the machine
was free), and the router's own antenna check on the same layout had
left none after detailed routing and after the ECO. The current density
check found nothing over the technology LEF's limits at 1.25 times the
virus power; the least margin is 58.2%, on a Metal1 rail of VDD. Since
the power check failed, ``make signoff`` drew the drop maps (``make
ir-maps``: 0.600% on VDD, 0.520% on VSS) and then ended with an error, as
in release 1.1. The sustained run draws 28.70 mW of standard cells, above
release 1.1's 28.42 mW, which this release's target does not allow
(section "Misses" below).

Views and pinout
----------------

After the release bars, ``make views`` wrote and read back every view in
47 s:

.. code-block:: text

   views: gds top cells huacho_ccf 2933.28 by 2933.28 um
   views: netlist huacho_ccf.v, 83645 instances, 84068 nets, 51 ports
   views: timing huacho_ccf_func.sdc huacho_ccf.nom.spef slow, setup slack 0.352 ns, hold slack 0.133 ns
   views: timing huacho_ccf_shift.sdc huacho_ccf.nom.spef slow, setup slack 24.343 ns, hold slack 0.133 ns
   views: timing huacho_ccf_capture.sdc huacho_ccf.nom.spef slow, setup slack 24.343 ns, hold slack 0.143 ns
   views: timing huacho_ccf_bist.sdc huacho_ccf.nom.spef slow, setup slack 0.352 ns, hold slack 0.133 ns
   views: core_clk to result_data[0], slow 5.24, typ 3.23, fast 2.27 ns
   views: all views in build/views read back

The views' timing is at the slow corner on the nominal parasitics, with
the views' own constraints (README, section Hand-off views), so its
slack differs from sign-off's. ``make pinout`` then wrote
``doc/pinout.rst`` from the release layout (70 pads, 8 scan chains), and
it equals the committed file byte for byte (``git status`` showed no
change).

Misses
------

Two targets of this release are missed on the release layout. Both are
listed in the release notes; neither has a check of its own, so neither
is a row of ``signoff/pending``:

- Repair buffers: 11,064 by name (11,024 outside the delay gates that the
  layout report counts as hold cells), against at most 10,000. The fanout
  limit of 8 alone asks for 8,455 (run record "Layouts of release 1.2").
- Sustained standard-cell power: 28.70 mW against at most release 1.1's
  28.42 mW.

The hold cells, 1,467 by name and 1,509 with every delay gate, meet the
target of at most 2,500. Trials after the release layout, which are not
in the release, are in the run record "Layouts of release 1.2".
