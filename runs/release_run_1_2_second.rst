Release run 1.2, second record
==============================

Release 1.2 was first recorded at commit c6c0dcd (run record "Release run
1.2") with two of its targets missed: repair buffers and sustained power.
The flow then changed (run records "Wire estimates, the placement's
buffers and the clock tree's power" and "Clock tree cells, SRAM clock
pins and slew into the macros"), and this second release run records the
layout that it builds. It is one ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit 43b1a30 into an empty build folder, then
``runs/signoff.csv`` as the run wrote it (commit 31f28d4), then ``signoff
run signoff/huacho_ccf.toml --release`` on the same build against that
file, then ``make views`` and ``make pinout``, with nothing restored in
between. The run started at 21:30 UTC at 8 threads, as the session's
first job; no other deck run shared the machine with the sign-off
command's drc.

The layout
----------

The flow ran from synthesis to the chip GDS by 21:41 UTC. Its
``6_final.odb`` has sha256
f982a0f15f90624ead1d90a027812da06b5f5fcab1937d6e843e028f07971077 and is
byte for byte the candidate layout of commit db360cf that the run record
"Clock tree cells, SRAM clock pins and slew into the macros" reads, so
that record's figures, worst paths and routed picture
(``runs/routed_candidate.png``) are those of the release. ``make
layout-report`` on the release build, with this run's sign-off results:

.. code-block:: text

   clock tree buffers and inverters   6,932
   clock gates                        2,057
   hold buffers                         631
   hold delay gates                     786
   delay gates under repair names        19
   scan enable delay chain                3
   repair buffers                    10,924
   registers                         16,325
   logic                             43,225
   tie cells                          2,572
   utilization (cells and macros)    52.73% of the core

Sign-off
--------

The sign-off command gave SIGNOFF PASS with the kit's extra DRC rules in
the drc check (``[decks] extra_rules = true``, patience 4):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   37 of 37 items passed, 259 s
   PASS  slack        84 of 84 items passed, 274 s
   PASS  clocks       26 of 26 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  routing      5 of 5 items passed, 784 s
   PASS  power        5 of 5 items passed, 849 s
   PASS  ir           2 of 2 items passed, 1009 s
   PASS  rtl          7 of 7 items passed, 1240 s
   PASS  lvs          27 of 27 items passed, 3462 s
   PASS  drc          3 of 3 items passed, 6819 s
           note: not counted: 869 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huacho_ccf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (design, size, placement, structure, grid, antenna,
crossings, parasitics, macros, corners, exceptions, sdc, constrained)
passed too. The drc check with the extra rules took 6,819 s (1 h 54 min),
against 7,476 s in the first record. Worst slack over the corners, by
mode: setup +0.128 ns in func (at the result port ``result_data[4]``),
+0.214 ns in bist, +23.987 ns in shift and capture; hold +0.091 ns in
every mode, at the fast corner. Static drop at the virus load with the
SRAM charge: 0.598% of VDD (7.18 mV) at 137.23 mW. Sign-off's clock
skew: 0.400 ns. The RTL check again rests 171 of 50,946 compare points on
random cycles. Against the first record, ``runs/signoff.csv`` changed in
cell area (1.69728e+06 to 1.69472e+06 um2), hold slack (0.064479 to
0.091017 ns), power (137.872 to 137.227 mW), setup slack (0.381513 to
0.127887 ns) and wire length (5.94859e+06 to 5.93847e+06 um); the 17
other figures are the same.

Release bars
------------

The committed ``runs/signoff.csv`` (commit 31f28d4) holds this run's
figures, and ``signoff run signoff/huacho_ccf.toml --release --out
build/signoff/release`` ran on the same build from 00:06 to 01:04 UTC,
beside the own checks, in a sign-off folder of its own so that the
record run's folder stayed as it was:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1719 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 3144 s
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
   skew func slow: PASS, 0.478 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 3.460 to 3.938 ns
   skew shift fast: PASS, 0.195 ns over 16336 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.422 to 1.617 ns
   utilization: PASS, 51.4% against 52% +- 2
   run         cells mW  sequential  combinational   clock  macros    pads
   sustained      28.17        8.86           5.57   13.74   16.71   13.58
   idle            2.26        0.72           0.03    1.52    0.00    9.13
   virus          33.23       11.55           5.92   15.76   15.42   19.90
   virus ratio 1.18 (at least 1.3), idle ratio 0.080 (at most 0.15)
   power: FAIL, virus ratio 1.18 below 1.3
   current density: PASS
   antenna: build/flow/results/ihp-sg13g2/huacho_ccf/base/huacho_ccf.gds, top cell huacho_ccf
   antenna: run time 2454 s, exit status 0
   antenna: 0 markers, none in 31 of the deck's 31 rules
   antenna: PASS
   own checks failed: own-power

The skew check passed in every mode and corner (0.478 ns slow, 0.303 ns
typical, 0.192 to 0.195 ns fast). The kit's antenna deck, run by the
kit's own runner on the chip GDS that sign-off read, found no marker in
any of its 31 rules, in 2,454 s. The current density check found nothing
over the technology LEF's limits at 1.25 times the virus power; the least
margin is 58.4%, on a Metal1 rail of VDD. Since the power check failed,
``make signoff`` drew the drop maps (``make ir-maps``: 0.600% (7.18 mV) on
VDD, 0.520% (6.18 mV) on VSS) and then ended with an error, as in the
first record. The sustained run draws 28.17 mW of standard cells, under
release 1.1's 28.42 mW; the clock tree draws 10.26 mW of it and the
clock gates 3.46 mW (``make layout-report``, power by group).

Views and pinout
----------------

After the release bars, ``make views`` wrote and read back every view in
37 s:

.. code-block:: text

   views: gds top cells huacho_ccf 2933.28 by 2933.28 um
   views: netlist huacho_ccf.v, 83586 instances, 84005 nets, 51 ports
   views: timing huacho_ccf_func.sdc huacho_ccf.nom.spef slow, setup slack 0.120 ns, hold slack 0.123 ns
   views: timing huacho_ccf_shift.sdc huacho_ccf.nom.spef slow, setup slack 24.160 ns, hold slack 0.119 ns
   views: timing huacho_ccf_capture.sdc huacho_ccf.nom.spef slow, setup slack 24.160 ns, hold slack 0.119 ns
   views: timing huacho_ccf_bist.sdc huacho_ccf.nom.spef slow, setup slack 0.285 ns, hold slack 0.123 ns
   views: core_clk to result_data[0], slow 5.28, typ 3.26, fast 2.29 ns
   views: all views in build/views read back

The views' timing is at the slow corner on the nominal parasitics, with
the views' own constraints (README, section Hand-off views), so its
slack differs from sign-off's. ``make pinout`` then wrote
``doc/pinout.rst`` from the release layout (70 pads, 8 scan chains), and
it equals the committed file byte for byte (``git status`` showed no
change). ``make pad-markers`` on this run's drc results lists the same
869 Pad.fR markers at the same places as the first record; only the
run named in the file's header changed.

After the release
-----------------

The route retry of the routed ECO and the recovery changed after this
run (commit 2ac168f: from the second retry on, a violation's
neighbouring nets are routed again too). The release layout's recovery
route cleared in its first retry and its ECO route left none, so the
change does not reach it: in a copy of the candidate's build folder, the
flow of commit 80e048a redid the stages from the global route on and
wrote a ``5_2_route.odb`` and a ``6_final.odb`` with the same md5 as this
run's (ddd6deab... and 9e639223...).

Targets
-------

- Hold cells: 1,417 by name (631 buffers, 786 delay gates), 1,439 with
  every delay gate, against at most 2,500: met.
- Sustained standard-cell power: 28.17 mW against at most release 1.1's
  28.42 mW: met.
- Repair buffers: 10,924 by name outside the delay gates (10,943 with
  the 19 delay gates under repair names), against at most 10,000:
  missed. The run record "Repair trees after routing" reads them against
  the fanout floor (7,870) and the SRAM input nets, with six trials that
  kept the placement; none reached the target.
