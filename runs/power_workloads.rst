Power workloads by unit
=======================

The sustained, virus and idle runs of the chip testbench give the switching
activity for every power figure of the project. ``make power-workloads`` now
simulates them once on the netlist of the latest layout and leaves their
dumps in ``build/figures/power`` (``sustained.vcd``, ``virus.vcd``,
``idle.vcd``, each with its window in ``*.window``). ``make own-power``
depends on it and no longer simulates. Each run first goes through the RTL
to learn the window that the bench prints. The netlist run then dumps that
window alone, as before, but goes on to the bench's own verdict, so a
netlist that breaks the bench fails the target. The dump must start and end
exactly at the window. The netlist file is rewritten only when it changes,
so a new layout with the same cells does not simulate again. From an empty
folder the three runs and their power took about one minute on four cores.

The sign-off command's static drop check now judges the virus case with
every SRAM charged in its configuration, so the project's own drop check
(``make own-ir``) and its maps were removed.

Power by unit
-------------

``own-power`` also reports each instance's power for every run, and
``scripts/power_by_unit.py`` sums it by unit. SRAMs, pads, clock gates and
the clock tree buffers that the tree builder inserted are groups of their
own. Every other cell belongs to the unit under ``u_core`` in whose
hierarchy its name lies. Synthesis and repair name most gates and buffers
without their unit, so such a cell takes the unit that most of its loads
have, step by step back from the named flops, and what is left takes the
unit of its drivers. On this layout 18,920 cells were placed by their
name, 73,223 by their loads and 926 by their drivers, and none was left
without a unit. The split must add up to the SRAM, pad and standard-cell
power of the same report, or the script fails.

The layout was the flow's final layout (``6_final.odb`` with
``6_final.spef``, written at 10:46 UTC on 24 December 2026), whose
synthesis inputs are those of commit 9fc5681. Power is at the typical
corner with the functional constraints, extracted parasitics and
propagated clocks. Each dump gave the activity of 358,361 of 358,380 pins
(the rest are pad pins).

.. list-table:: Power by unit (mW), final layout, typical corner
   :header-rows: 1

   * - unit
     - cells
     - sustained
     - virus
     - idle
   * - labeler A (``u_labeler_a``)
     - 19,968
     - 5.79
     - 5.72
     - 0.00
   * - labeler B (``u_labeler_b``)
     - 18,925
     - 5.69
     - 5.60
     - 0.00
   * - link receiver B (``u_link_rx_b``)
     - 12,524
     - 4.04
     - 4.33
     - 0.16
   * - link receiver A (``u_link_rx_a``)
     - 12,531
     - 4.00
     - 4.29
     - 0.16
   * - status (``u_status``)
     - 516
     - 0.35
     - 0.36
     - 0.35
   * - matcher (``u_matcher``)
     - 15,118
     - 0.22
     - 0.54
     - 0.00
   * - result port (``u_result_tx``)
     - 1,769
     - 0.12
     - 0.22
     - 0.07
   * - A pending queue (``u_a_pending``)
     - 6,258
     - 0.06
     - 0.32
     - 0.00
   * - test control (``u_test_ctrl``)
     - 97
     - 0.04
     - 0.05
     - 0.03
   * - classifier (``u_classifier``)
     - 1,816
     - 0.04
     - 0.20
     - 0.00
   * - B cluster queue (``u_cluster_queue``)
     - 2,433
     - 0.03
     - 0.22
     - 0.00
   * - memory BIST (``u_mbist``)
     - 1,052
     - 0.02
     - 0.02
     - 0.00
   * - configuration (``u_config``)
     - 62
     - 0.00
     - 0.00
     - 0.00
   * - clock tree buffers
     - 6,270
     - 16.80
     - 17.81
     - 1.69
   * - clock gates
     - 1,924
     - 3.67
     - 4.12
     - 0.06
   * - standard cells
     -
     - 40.86
     - 43.78
     - 2.53
   * - SRAMs
     - 9
     - 16.71
     - 15.42
     - 0.00
   * - pads
     - 70
     - 13.58
     - 19.90
     - 9.13

``make own-power`` prints, among other lines::

   power at the typical corner, 6_final.odb, extracted
   run         cells mW  sequential  combinational   clock  macros    pads
   sustained      40.87       14.43           5.94   20.49   16.71   13.58
   idle            2.53        0.72           0.04    1.77    0.00    9.13
   virus          43.78       15.49           6.34   21.95   15.42   19.90
   virus ratio 1.07 (at least 1.3), idle ratio 0.062 (at most 0.15)
   power: FAIL, virus ratio 1.07 below 1.3

The virus run draws 2.92 mW more standard-cell power than the sustained
run. The clock tree buffers give 1.01 mW of it and the clock gates 0.45 mW.
The matcher, classifier and both cluster queues together give 0.93 mW and
the link receivers 0.58 mW, while the labelers draw slightly less than in
the sustained run. The matcher stays under 0.6 mW in every run, although
the plan expects it to be the hottest region. In the idle run the clock
tree buffers draw 1.69 of the 2.53 mW, and the status unit keeps its
0.35 mW. The ratios equal those of the last whole sign-off run's layout to
two places.

An earlier split in the run record "Virus workload" counted clock gates
with the units and placed cells by the named nets that they touch, so its
rows do not compare one for one with these.

Bad inputs
----------

Each failure below was seen once, with the power folder moved aside
(``POWER_DIR``) so that the good dumps stayed. No dump was left behind in
any of them.

.. list-table::
   :header-rows: 1

   * - bad input
     - what the target printed
   * - ``make power-workloads POWER_RUNS=directed``, a bench run that
       prints no power window
     - ``power workloads: FAIL, no window in the directed run``
   * - the idle run on a copy of the netlist whose ``result_data[0]`` pad is
       driven low (``SIM_NETLIST``)
     - ``BENCH FAIL record 0 differs ...`` and ``power workloads: FAIL, the
       idle run fails on the netlist``
   * - the idle run with its window file changed to end at 99,000 ns,
       after the bench's end
     - ``power workloads: FAIL, no dump of the idle run``
   * - ``power_by_unit.py`` given a virus instance report cut to its first
       50,000 lines
     - ``power by unit: FAIL, 51345 cells are not in the virus run's
       instance report, such as _060355_``

The power script also stops with an error when its dump is missing
(``STA-1453 ... can't be read``), and ``own-power`` fails with it.

Not checked
-----------

- The netlist runs have no delays, so glitch power is not counted.
- The SRAMs run from the kit's behavioural models, so their power is the
  Liberty figure at the measured pin activity. No SRAM is accessed on
  every cycle in the virus run (box and intensity memories 0.85, parent
  tables 0.06).
- The unit of a gate that synthesis named without one is an estimate from
  its neighbours. Gates shared by two units go to the one with more loads.
- Only the typical corner was measured. A later flow run will replace this
  layout, and the table holds for this one alone.
