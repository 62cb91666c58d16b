Release run 1.3
===============

Release 1.3 mends four faults of release 1.2 (run records "scan_en timed
in shift" and "Repairs in one layout"). Its release run is one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1742fc7 into
an empty build folder, then ``runs/signoff.csv`` as the run wrote it
(commit 3e8f332), then ``signoff run signoff/huacho_ccf.toml --release``
on the same build against that file, then ``make views`` and ``make
pinout``, with nothing restored in between. The run started at 12:57 UTC
at 8 threads; the release bars ran beside the own checks, and no other
deck run shared the machine.

The layout
----------

The flow ran from synthesis to the chip GDS by 13:03 UTC. Its
``6_final.odb`` has sha256
da45d585874e7e989c6af923b97a4965010cfc3fe864056b2f3ee10fe141ab99, byte
for byte the layout of the tree limit trial in "Repairs in one layout",
whose routed picture is ``runs/routed_1_3.png``. ``make layout-report``
on the release build:

.. code-block:: text

   clock tree buffers and inverters   8,196
   clock gates                        2,092
   hold buffers                       1,026
   hold delay gates                   1,050
   delay gates under repair names        27
   scan enable delay chain               10
   repair buffers                    11,319
   registers                         16,385
   logic                             43,112
   tie cells                          2,549
   utilization (cells and macros)    53.39% of the core

Sign-off
--------

The sign-off command gave SIGNOFF PASS with the kit's extra DRC rules in
the drc check (``[decks] extra_rules = true``, patience 4):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        17 of 17 items passed, 27 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  grid         11 of 11 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  crossings    15 of 15 items passed, 220 s
   PASS  electrical   37 of 37 items passed, 222 s
   PASS  corners      18 of 18 items passed, 233 s
   PASS  slack        84 of 84 items passed, 236 s
   PASS  macros       19 of 19 items passed, 329 s
   PASS  clocks       26 of 26 items passed, 351 s
   PASS  sdc          40 of 40 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  constrained  33 of 33 items passed, 398 s
   PASS  routing      5 of 5 items passed, 748 s
   PASS  power        5 of 5 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  rtl          7 of 7 items passed, 1091 s
   PASS  lvs          27 of 27 items passed, 2716 s
   PASS  drc          3 of 3 items passed, 5804 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup slack over every mode and corner is +0.414 ns (func,
slow), bist +0.470 ns, shift and capture +23.268 ns, and the worst hold
slack +0.081 ns in every mode at the fast corner. Static IR drop at the
virus load with the SRAM charge (138.25 mW) is 0.60% on VDD (7.22 mV) and
0.53% on VSS (6.33 mV). The sign-off clock skew is 0.506 ns, the port
skew 0.294 ns. Coverage is 99.2% of lines and 98.2% of branches, and the
mutants 26 of 30 and 17 of 20 in control, the bar exactly; survivor 3 is
the labeler record unit's register that "Repairs in one layout" shows to
be equivalent under the interface's rules.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 2304 edges at 40.0 ns
   RESET X PASS: result_clk, result_valid and result_data known at 4001 samples over 2000 core cycles after reset
   good run: bist pads: done after 10252 core cycles, fail pad 0
   fault run: bist pads: done after 10252 core cycles, fail pad 1, high from cycle 1548
   skew func slow: PASS, 0.409 ns over 11676 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 4.128 to 4.537 ns
   skew func fast: PASS, 0.170 ns over 11676 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.683 to 1.852 ns
   skew shift slow: PASS, 0.457 ns over 16396 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 4.128 to 4.585 ns
   skew shift fast: PASS, 0.197 ns over 16396 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.683 to 1.879 ns
   skew capture slow: PASS, 0.457 ns over 16190 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 4.128 to 4.585 ns
   skew capture fast: PASS, 0.197 ns over 16190 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.683 to 1.879 ns
   skew bist slow: PASS, 0.409 ns over 11676 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 4.128 to 4.537 ns
   skew bist fast: PASS, 0.170 ns over 11676 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.683 to 1.852 ns
   utilization: PASS, 51.6% against 52% +- 2
   run         cells mW  sequential  combinational   clock  macros    pads
   sustained      29.01        8.90           5.53   14.57   16.71   13.57
   idle            2.53        0.72           0.03    1.78    0.00    9.13
   virus          34.27       11.61           5.93   16.74   15.42   19.89
   virus ratio 1.18 (at least 1.3), idle ratio 0.087 (at most 0.15)
   power: FAIL, virus ratio 1.18 below 1.3
   current density: PASS
   antenna: run time 2326 s, exit status 0
   antenna: 0 markers, none in 31 of the deck's 31 rules
   antenna: PASS

The power check fails only on the listed virus ratio, so ``make signoff``
ended with an error after the own checks, as in every release.

Release bars
------------

``signoff run signoff/huacho_ccf.toml --release`` ran on the same build
against the committed ``runs/signoff.csv`` (14:55 to 15:49 UTC, beside
the own checks) and gave SIGNOFF PASS on all 30 checks, the record check
included. The release bars leave the extra DRC rules out above 10,000
cells:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1625 s
   PASS  lvs          27 of 27 items passed, 2845 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views and pinout
----------------

``make views`` wrote and read back every view in 32 s. The Liberty
models give core_clk to ``result_data[0]`` at 5.12 ns slow, 3.16 typical
and 2.24 fast, and the SDC of each mode timed on the nominal SPEF at the
slow corner has setup slack +0.319 ns (func), +23.454 (shift), +23.520
(capture) and +0.329 (bist), and hold slack +0.063 to +0.122 ns; these
views leave out the output exceptions, as the README says. ``make
pinout`` reproduced ``doc/pinout.rst`` byte for byte, and ``make
pad-markers`` listed the same 869 Pad.fR markers as in release 1.2, at
all 70 bond pads (``doc/pad_markers.rst``).
