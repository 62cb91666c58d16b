Project checks beside sign-off
==============================

The sign-off command does not measure the scan shift, the unknown state of
the control outputs after reset, the core clock skew against the
specification's 0.6 ns, the core utilization against the plan's 52%, the
idle and virus power ratios, or the current density of the supply grid.
``make own-checks`` runs one script for each,
and every one of them fails when it cannot run (a missing database, log,
report line or tool, an unparsed line or a time-out) as well as when its
figure misses its limit.

``own-antenna`` runs the kit's antenna deck with the kit's own runner
(``run_drc.py --antenna_only``) on the chip GDS that sign-off reads, and
prints the markers by rule into ``build/figures/antenna``. It fails on any
marker, on a report that is missing, does not parse, lacks one of the
deck's 31 rules or names another top cell, and on a run that did not end
(a time-out of 3 hours, a runner log without its closing lines, or an exit
status that does not match the markers). A cell of one gate with a 400 um
Metal1 wire and no diode gave 7 markers (Ant.b on Metal1 to TopMetal2)
and failed it, as did a report cut short and a time-out of 1 s. On the
release 1.1 chip GDS it passed with no marker in 41 minutes on an idle
machine, and a first run beside other jobs was killed for memory after 89
minutes (run record "Extra DRC rules and the antenna deck on the chip
GDS").

The checks first copy the flow's latest stage database, its placement and
its scan stitching log into ``build/figures/layout``, so that a flow run
beside them cannot mix two placements. A later stage counts only if it was
written after the placement that it continues. The simulations run on a
netlist that the router writes from that copy, with the kit's cell and SRAM
models and no timing.

Figures
-------

Two ``make own-checks`` runs made the figures below. The first found the
flow at detailed routing (``5_2_route.odb``), with no extracted parasitics,
so its skew and power figures use wires estimated from the placement and
are placement estimates. The second found the final layout
(``6_final.odb``) of a later flow run, in which the clock tree had been
rebuilt, and read its extracted parasitics (``6_final.spef``). Utilization
is read from ``3_place.odb`` of each run's own flow run, and the scan chains
from that run's stitching log.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - limit
     - 5_2_route, placement estimate
     - 6_final, extracted
   * - scan shift (``own-scan-shift``)
     - every chain as stitched
     - pass
     - pass
   * - reset X (``own-reset-x``)
     - no unknown value
     - pass
     - pass
   * - core clock skew, slow corner (``own-clock-skew``)
     - 0.6 ns
     - 0.396 ns, pass
     - 0.798 ns, fail
   * - core utilization (``own-utilization``)
     - 52% within 2 points
     - 53.1%, pass
     - 53.1%, pass
   * - virus power ratio (``own-power``)
     - at least 1.3
     - 0.99, fail
     - 0.99, fail
   * - idle power ratio (``own-power``)
     - at most 0.15
     - 0.395, fail
     - 0.395, fail

Both runs had 8 chains of 2,040 and 2,041 flops (16,325 in all). Each chain
shifted 256 or 257 bits out in order after exactly its stitched length, at
25 MHz. After a 100 ns reset from an unknown start, result_clk,
result_valid and result_data were known at all 4,001 samples over 2,000
core cycles.

Clock skew is the spread of the core clock's arrival over every flop and SRAM
clock pin that core_clk reaches in the mode. The SDC's 5% derates are taken
off for it, since the limit is on the tree and not on the timing margin.
Insertion delay is counted from the core_clk pad. On the final layout:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ns)
     - skew (ns)
     - skew over flops alone (ns)
   * - slow
     - 2.859 to 3.657
     - 0.798
     - 0.654 (0.668 in shift and capture)
   * - typical
     - 1.816 to 2.305
     - 0.489
     - 0.404 (0.422 in shift and capture)
   * - fast
     - 1.223 to 1.538
     - 0.316
     - 0.276 to 0.279

The functional and BIST modes reach 11,616 clock pins, capture 16,130 and
shift 16,336, 11 of them on SRAMs in each. The skew misses at the slow
corner in every mode. The earliest pin is the clock pin of labeler B's
intensity memory (2.859 ns) and the latest a matcher window flop
(``g_window[2].u_entry.entry_data[13]``, 3.657 ns). In the functional mode
the SRAM clock pins arrive 0.14 ns before the earliest flop, and the flops
alone still spread over 0.654 ns, so the tree must be balanced again at the
slow corner with the SRAM clock pins among its sinks. On the routed
database of the first run (an earlier tree) the estimate gave 0.396 ns,
0.261 ns and 0.200 ns.

The utilization counts 1,712,396 um2 of standard cells (88,096 instances)
and 736,073 um2 of macros over a core of 4,609,781 um2.

Power
-----

``own-power`` runs the bench's sustained, idle and virus runs on the RTL to
learn the window that each prints (``FIGURE *_from_ns`` and ``*_to_ns``),
then runs them on the netlist and dumps the netlist's nets inside that
window. Power is read at the typical corner with the functional constraints
and propagated clocks. On the final layout the dump gave the activity of
351,647 of 351,666 pins (the rest are pad pins). Standard-cell power is
the total less macros and pads. Glitches are not counted, because the netlist runs without delays.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - sequential
     - combinational
     - clock
     - macros
     - pads
   * - sustained
     - 2,555 to 29,140
     - 48.19
     - 19.14
     - 5.55
     - 23.49
     - 16.71
     - 13.57
   * - idle
     - 7,568 to 27,568
     - 19.03
     - 10.58
     - 0.02
     - 8.44
     - 0.00
     - 9.13
   * - virus
     - 7,331 to 17,331
     - 47.84
     - 19.11
     - 4.05
     - 24.68
     - 9.11
     - 14.81

The table is the final layout's, with extracted parasitics. The first run's
placement estimate differed by less than 2% (48.94, 19.32 and 48.49 mW of
standard cells) and gave the same ratios to two places.

Both ratios miss. A one-off report of each instance's power in the first
run's three dumps, summed by unit where the cell names keep the unit, shows
why:

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - sustained
     - idle
     - virus
   * - labeler A
     - 12.20
     - 0.00
     - 7.94
   * - labeler B
     - 12.10
     - 0.00
     - 7.85
   * - link receiver A
     - 5.47
     - 5.08
     - 5.41
   * - link receiver B
     - 5.48
     - 5.08
     - 5.42
   * - both link clock trees (after the test clock muxes)
     - 7.31
     - 7.31
     - 7.31
   * - matcher
     - 0.16
     - 0.00
     - 0.46
   * - cells named without their unit
     - 5.74
     - 0.02
     - 4.18

In the idle run the labelers and the matcher are gated off, but the link
receivers and their clock trees still draw 17.5 of the 19.3 mW, because the
forwarded link clocks keep running while the links are idle and nothing
gates the link domain. The idle limit needs a clock gate on each link
domain, enabled while words arrive or the receiver still holds state.

The virus run draws no more than the sustained run. Its labelers draw less
than under wafer-like traffic (7.9 mW each against 12.2 mW), and the
matcher, which the plan expects to be the highest-toggle region, draws
0.46 mW. The virus workload has to be rebuilt so that the window turns over
and the comparators switch on every closure.

Access duty in the virus run is the share of its 1,150 core cycles in which
an SRAM port's clock rose with the port enabled for a read or a write. Both
runs gave the same counts. The requirement asks for an access every cycle,
and the IR run charges each SRAM with that load instead.

.. list-table::
   :header-rows: 1

   * - SRAM
     - port
     - accesses
     - duty
   * - labeler A box, labeler B box
     - A
     - 743 each
     - 0.646
   * - labeler A intensity, labeler B intensity
     - A
     - 743 each
     - 0.646
   * - labeler A previous-row runs
     - A, B
     - 189, 375
     - 0.164, 0.326
   * - labeler B previous-row runs
     - A, B
     - 183, 376
     - 0.159, 0.327
   * - labeler A parent table
     - A
     - 100
     - 0.087
   * - labeler B parent table
     - A
     - 97
     - 0.084
   * - channel B cluster queue
     - A
     - 235
     - 0.204

Bad inputs
----------

Each check was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - scan shift
     - ``make own-scan-shift STITCH_LOG=tests/cases/own/stitch_wrong_length.log``,
       a stitching log that gives chain 3 as 1,999 flops
     - ``chain 3: 1999 flops, 142 of 298 bits wrong (41 unknown), first after
       edge 1999, outputs fit a shift of 2041`` and ``SCAN SHIFT FAIL: 1 of 8
       chains``
   * - scan shift
     - the same log without chain 5
     - ``scan chains: no length for chain 5``
   * - reset X
     - the netlist with the reset pin of ``u_result_tx.result_clk_q`` tied
       high (an awk edit into ``build/figures/bad/reset_cut.v``), run with
       ``make own-reset-x SIM_NETLIST=build/figures/bad/reset_cut.v``
     - ``RESET X FAIL: unknown control output at 4001 of 4001 samples``
   * - clock skew
     - ``make own-clock-skew RESULTS=build/figures/bad/floorplan``, a
       results folder whose ``3_place.odb`` is the floorplan database
     - ``clock skew: FAIL, no clock tree yet``
   * - clock skew
     - the same, with ``TREE_BUILT=1`` to force the measurement on the
       untreed floorplan
     - ``skew func slow: FAIL, 24.406 ns over 11616 pins``
   * - utilization
     - ``make own-utilization RESULTS=build/figures/bad/floorplan``
     - ``utilization: FAIL, 82412 cells are not placed``
   * - utilization
     - the script run by hand on the synthesized database (``UTIL_DB``),
       which has no core
     - ``utilization: FAIL, ... has no core area``
   * - power
     - ``scripts/own_power_figures.py`` given a virus report whose power run
       read a dump of another placement's netlist
     - ``power: FAIL, the dump gives the activity of only 285716 of 331870
       pins``
   * - power
     - the present reports, whose ratios miss
     - ``power: FAIL, virus ratio 0.99 below 1.3, idle ratio 0.395 above 0.15``
   * - current density
     - ``make own-current-density SIGNOFF_DIR=build/bad/scaled``, a copy of
       the release run's ``VDD.current.csv`` with the TopMetal2 strap
       segment from (409.12, 633.12) to (419.12, 633.12) carrying 15 times
       its current (an awk edit)
     - ``(409.120, 633.120)-(419.120, 633.120)  71.006 mA over 4.00 um,
       17.752 mA/um, margin -10.9%`` and ``current density: FAIL, over
       their limit: 1 segments, 0 via arrays``
   * - current density
     - the same with 30 times the current of the TopVia2 via at (369.12,
       633.12) instead
     - ``via6_7_10000_4000_2_5_1960_1960 at (369.120, 633.120)  142.012 mA
       over 10 cuts, 14.201 mA/cut, margin -42.0%`` and ``current density:
       FAIL, over their limit: 0 segments, 1 via arrays``
   * - current density
     - a copy of ``VSS.current.csv`` whose line 300001 is cut short and has
       the letter O for a zero
     - ``current density: FAIL, build/bad/garbled/ir/VSS.current.csv: line
       300001 does not parse: Metal1,1203.4050,7O7.2600,Metal1,1205.8650``
   * - current density
     - an ir folder without ``VSS.current.csv``
     - ``current density: FAIL, missing input
       build/bad/missing/ir/VSS.current.csv``
   * - current density
     - ``TECH_LEF=`` a copy of the technology LEF in the build folder without
       Metal5's DCCURRENTDENSITY line
     - ``current density: FAIL, Metal5 carries current and the technology
       LEF gives it no limit``

Not measured
------------

- A trial extraction of the first run's routed database was refused,
  because it still had 51 open nets (rst_n, scan_en and scan_mode among
  them), so that run's skew and power are placement estimates. The final layout's SPEF
  also leaves 51 nets without parasitics, which were not looked at.
- The scan shift runs without delays, so it proves the order and length of
  every chain but not their hold timing, which the shift mode's timing
  covers.
- Power windows come from the RTL runs of the bench, whose stimulus does not
  depend on the design's timing. The netlist runs stop at the end of their
  window, so they do not reach the bench's own verdict.
- The netlist runs use the kit's behavioural SRAM models, so the macros'
  power is the Liberty figure at the measured pin activity.
- Each check takes its own snapshot when run alone. Only ``own-checks``
  holds the five that read the layout to one snapshot.
- The current density check takes no snapshot. It reads the ir results of
  the last sign-off run (``build/signoff/huacho_ccf/ir``) with the flow's
  final DEF, so it must run before the flow writes another final layout.
  A layout that no longer matches the ir results is likely to leave
  segments on no metal or vias far from every array, which fail the check.
