Release notes
=============

Release 1.0
-----------

Release 1.0 of huacho-ccf is the flat IHP SG13G2 chip of commit 6af50bb
and the commits after it, which change no input of the layout: the RTL, constraints, flow and sign-off configuration from
which ``make`` rebuilds the chip GDS with seal ring and fill, the hand-off
views and the documents. Its figures come from one ``make signoff`` and
one ``make views``, run from a clean checkout of commit 6af50bb into an
empty build folder (run record "Release run").

The chip is not signed off. In the release run the sign-off command gave
SIGNOFF PASS on huacho_ccf, with every check passed in the four modes
func, shift, capture and bist. The project's own power check missed the
virus ratio, and two items stay listed in ``signoff/pending``. The
sign-off command's release bars (``signoff run --release``) then ran on
the same build. All 29 checks passed again, but the run ended SIGNOFF
FAIL on its record check alone: its checkout's ``runs/signoff.csv`` had
been restored to the previous run's figures, so it compared this run's
149.44 mW against 89.16 mW. The committed ``runs/signoff.csv`` holds the
release run's figures, and the release bars were not repeated against it
(run record "Release run").

Passed in the release run
-------------------------

- Setup and hold in every mode at the slow and fast corners with
  extracted parasitics and 5% OCV: worst setup +0.362 ns (func, slow), worst hold
  +0.111 ns (func and bist, fast); shift and capture +0.131 ns.
- Port budgets, clocks, slew, capacitance and fanout, crossings,
  exceptions and the constraints of every mode, including the result
  clock's test-output budget in shift and capture.
- Static IR drop at the stated virus power with every SRAM port accessed
  each cycle, fed from the six core pads of each rail: 0.64% on VDD (7.72 mV) and 0.58% on VSS against 1.6%
  (document "Power integrity").
- Placement, macros, power grid, routing, antennas, DRC with fill and
  seal ring (without the kit's extra rules, as the sign-off command leaves
  them out above 10,000 cells), and LVS.
- Testbench on the RTL and on both netlists (memory BIST included),
  coverage 98.2% of lines and 97.2% of branches, mutants 26 of 30 and 17 of 20, and equivalence.

The project's own checks on the same layout: scan shift through all eight
chains, no unknown control output after reset, core clock skew 0.495 ns slow, 0.192 ns fast, every mode,
utilization 53.0% after placement, idle power 6.2% of sustained.

Listed open
-----------

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - virus power ratio (at least 1.3)
     - 1.07 (43.78 against 40.87 mW)
     - Both runs clock the same registers, and the labelers are at their
       link-rate ceiling in both, so the virus run draws only about 3 mW
       more. Gating by each register group's load condition reached 1.18
       on its own layout, did not land, and still misses (run record
       "Virus power, third attempt: gating by load condition").
   * - window density
     - 8 entries
     - The window holds every partner only up to two B closures a row at
       D = 2. At the result port's ceiling, partners are evicted before
       the compare and counted as window evicted (specification, section
       Window depth).

Not checked
-----------

- The kit's extra DRC rules, and the stricter antenna deck that the
  kit's antenna rules do not cover.
- Current density in the grid, which the sign-off command lists but does
  not judge.
- The hand-off views beyond their read-back (README, section Hand-off
  views).
- Timing on the kit's Magic-derived extraction corners.
- No silicon exists.
