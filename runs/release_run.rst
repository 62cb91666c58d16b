Release run
===========

The release run is one ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit 6af50bb into an empty build folder, followed by
``make own-checks``, ``make views`` and ``make pinout`` on the same build.
It holds the supply pins on all six pads of each rail (run record "Static
drop: every core supply pad feeds its rail") and the renewed limits with
the SRAM charge in sign-off's power model. Commits after 6af50bb up to the
release change only documents, the hand-off view and pinout scripts, the
run records and the pending list, so the layout and every figure here
hold for them.

Sign-off
--------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 285 s
   PASS  sdc          40 of 40 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 609 s
   PASS  routing      5 of 5 items passed, 775 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1875 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 3290 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check of the sign-off command passed. The sdc check, open in the
last whole run on the result clock's test-mode budget, passes on the
renewed limits. The ir check judged the virus run's activity with every
SRAM port charged one access a cycle (149.44 mW in all).

.. list-table::
   :header-rows: 1

   * - figure
     - last whole run ("hold in every mode")
     - release run
   * - worst setup, all modes and corners
     - +0.362 ns
     - +0.362 ns (func, slow)
   * - worst hold, all modes and corners
     - +0.111 ns
     - +0.111 ns (func and bist, fast); shift and capture +0.131 ns
   * - static drop, worst rail
     - 1.08% at the activity alone, one pad per rail
     - 0.64% (7.72 mV, VDD) with the SRAM charge, six pads per rail
   * - power in the ir case
     - 89.16 mW
     - 149.44 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.2%, 97.2%
     - 98.2%, 97.2%
   * - logic cells, utilisation
     - 70,325, 55.6%
     - 70,325, 55.6%
   * - die area
     - 8,604,131.6 um2
     - 8,604,131.6 um2 (goal at most 8,604,200)

Own checks
----------

``make signoff`` did not run the own checks. Its probe, a dry run of
``make own-checks``, stopped at the power workloads' netlist prerequisite,
and the run printed "signoff: no own-checks target, so the project's own
checks did not run" and failed. The probe is gone since (``make signoff``
now runs the checks directly). ``make own-checks`` then ran on the same
build:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 2296 edges at 40.0 ns
   RESET X PASS: result_clk, result_valid and result_data known at 4001 samples over 2000 core cycles after reset
   skew func slow: PASS, 0.495 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns)
   skew func fast: PASS, 0.192 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns)
   utilization: PASS, 53.0% against 52% +- 2
   virus ratio 1.07 (at least 1.3), idle ratio 0.062 (at most 0.15)
   power: FAIL, virus ratio 1.07 below 1.3

Skew is the same in shift, capture and bist. Power at the typical corner:
sustained 40.87 mW, virus 43.78 mW, idle 2.53 mW of standard cells. The
virus ratio stays a listed miss, with the third attempt in the run record
"Virus power, third attempt: gating by load condition".

Views and pinout
----------------

``make views`` wrote and read back every view in 54 s. The functional
constraints on the views' netlist with the nominal parasitics read +0.197
ns setup and +0.216 ns hold at the slow corner, and the Liberty models
give core_clk to result_data[0] in 4.96, 3.06 and 2.15 ns at the slow,
typical and fast corners. ``make pinout`` wrote a table of 70 pads and 8
chains equal to the committed ``doc/pinout.rst``. The views' timing on the
kit's Magic-derived extraction misses (setup -6.553 ns at max), as the
README's section on the views explains.

Release bars
------------

Since the sign-off command passed, ``signoff run --release`` ran on the
same build (58 minutes). It repeated every check, and all 29 passed
again, but it failed its record check:

.. code-block:: text

   FAIL  record       23 of 24 items passed, 0 s
         fail power_mw: 149.44, recorded as 89.159 (within 1.78)
   SIGNOFF FAIL huacho_ccf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The release run's own ``--record`` had written 149.441 into that
checkout's ``runs/signoff.csv``, and the file was then restored to its
committed copy before the release bars started, so they compared against
the previous run's figure (89.159 mW, without the SRAM charge). The
committed ``runs/signoff.csv`` now holds the release run's figures. A
second release run against it did not fit in the time left, so the
release bars stand failed on this one item.

Not checked
-----------

The kit's extra DRC rules, the stricter antenna deck, and current
density, as in every run so far.
