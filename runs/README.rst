Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with the functional constraints, 5% derates and
the setup uncertainty. Up to detailed placement, wires are estimated from
the placement and clocks are ideal, and overflow is from a global route of
the placement (``make congestion``). From the clock tree on, clocks are
propagated, hold is at the fast corner, and routed figures use the
extracted wires. Overflow there counts gcell edges over the derated
capacity. DRC counts the markers of sign-off's drc check on the chip GDS,
blank where that check did not run to the end.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (edges)
     - DRC (markers)
     - area (um2, cells and macros)
   * - first synthesis, depth 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,322,000
   * - first placement, depth 16
     - detailed placement
     - -13.31
     - -50.70
     - -0.42
     - 24
     - 
     - 2,700,609
   * - matcher fence trial, depth 16
     - detailed placement
     - -2.40 (core clock)
     - 
     - 
     - 
     - 
     - 
   * - pad-side fences, depth 16
     - detailed placement
     - -9.12
     - 
     - 
     - 1
     - 
     - 2,696,752
   * - depth 8
     - detailed placement
     - -0.87
     - -2.80
     - -0.44
     - 393
     - 
     - 2,430,180
   * - depth 8, scan outputs through mux cells, bist_mode free
     - detailed placement
     - -0.30
     - -0.33
     - -0.42
     - 62
     - 
     - 2,437,111
   * - clock tree, skew bound 0.5 ns
     - clock tree
     - -2.52
     - -21.6
     - 0.10
     - 
     - 
     - 
   * - first routed pass, skew bound 0.35 ns
     - chip GDS
     - -1.77
     - -14.2
     - -1.83
     - 47
     - 
     - 2,552,587
   * - sign-off build, new netlist
     - chip GDS, sign-off run
     - -2.05
     - 
     - -3.44
     - 58
     - 
     - 
   * - clock gates on the link FIFO storage and decode
     - final layout
     - -2.04
     - -17.2
     - -1.69
     - 69
     - 
     - 2,548,762
   * - BIST selection paths cut in the functional constraints
     - final layout
     - +0.12
     - 0.0
     - +0.06
     - 210
     - 
     - 2,548,372
   * - hold repair in every mode, own metal fill, signals below TopMetal2
     - chip GDS, whole sign-off run
     - +0.36 (sign-off, all modes)
     - 0.0
     - +0.11 (sign-off, all modes)
     - 213
     - 0
     - 2,563,698
   * - supply ports pinned on all six pads of each rail
     - final layout, sign-off power and ir
     - +0.36 (layout unchanged)
     - 0.0
     - +0.11 (layout unchanged)
     - 213
     - 
     - 2,563,698
   * - clock gating by load condition, not landed
     - final layout, own power check
     - 
     - 
     - 
     - 
     - 
     - 
   * - release run
     - chip GDS, whole sign-off run
     - +0.362 (sign-off, all modes)
     - 0.0
     - +0.111 (sign-off, all modes)
     - 213
     - 0
     - 2,563,698
   * - clock gates by load condition, released flow with the ECO fix
     - final layout, sign-off slack
     - +0.039 (sign-off, all modes)
     - 0.0
     - +0.093 (sign-off, all modes)
     - 
     - 
     - 
   * - scan enable branches, RTL with the load-condition gates
     - final layout, sign-off slack
     - +0.383 (sign-off, all modes)
     - 0.0
     - +0.083 (sign-off, all modes)
     - 133
     - 
     - 
   * - release 1.1 run
     - chip GDS, whole sign-off run
     - +0.321 (sign-off, all modes)
     - 0.0
     - +0.086 (sign-off, all modes)
     - 126
     - 0
     - 2,478,380
   * - routed ECO hold margin 0.115 ns, only ends under it
     - chip GDS, sign-off slack
     - +0.321 (sign-off, all modes)
     - 0.0
     - +0.059 (sign-off, all modes)
     - 
     - 
     - 2,466,020
   * - scan chains in clock leaf order
     - final layout, sign-off slack
     - +0.312 (sign-off, all modes)
     - 0.0
     - +0.129 (sign-off, all modes)
     - 
     - 
     - 
   * - release 1.2 candidate (350f725): scan order, ECO margin, planned trees, recovery
     - final layout, sign-off slack
     - +0.382 (sign-off, all modes)
     - 0.0
     - +0.064 (sign-off, all modes)
     - 
     - 
     - 2,433,357
   * - release 1.2 run
     - chip GDS, whole sign-off run with the extra rules
     - +0.382 (sign-off, all modes)
     - 0.0
     - +0.064 (sign-off, all modes)
     - 
     - 0
     - 2,433,357
   * - kit wire estimates, no placement buffers, trees planned after repair (trial, not kept)
     - final layout
     - +0.185
     - 0.0
     - +0.115
     - 
     - 
     - 2,448,754
   * - candidate after release 1.2 (db360cf): tree of 1 to 8 units, SRAM clock pins, macro slew and antenna steps
     - chip GDS, sign-off slack, electrical, clocks, antenna, routing, drc without the extra rules, lvs
     - +0.128 (sign-off, all modes)
     - 0.0
     - +0.091 (sign-off, all modes)
     - 
     - 0
     - 2,430,792
   * - repair trees planned again after the routed removal (trial 5, not kept)
     - final layout
     - +0.165
     - 0.0
     - +0.074
     - 
     - 
     - 2,430,561
   * - placement's trees taken out, kit wire resistance from the placement repair on (trial 6, not kept)
     - final layout
     - +0.118
     - 0.0
     - +0.049
     - 
     - 
     - 2,463,502
   * - release 1.2 second run (43b1a30), the candidate after release 1.2 rebuilt exactly
     - chip GDS, whole sign-off run with the extra rules
     - +0.128 (sign-off, all modes)
     - 0.0
     - +0.091 (sign-off, all modes)
     - 
     - 0
     - 2,430,792
   * - scan_en timed in shift, release 1.2 RTL (trial)
     - chip GDS, sign-off slack and electrical
     - +0.324 (sign-off, all modes)
     - 0.0
     - +0.094 (sign-off, all modes)
     - 
     - 
     - 2,440,557
   * - mended RTL, tree limit 0.35 ns (d59d5ef)
     - chip GDS, sign-off slack, electrical, routing, antenna, placement
     - +0.184 (sign-off, all modes)
     - 0.0
     - +0.069 (sign-off, all modes)
     - 
     - 
     - 2,453,824
   * - mended RTL, tree limit 0.40 ns (1742fc7)
     - chip GDS, sign-off slack and electrical
     - +0.414 (sign-off, all modes)
     - 0.0
     - +0.081 (sign-off, all modes)
     - 
     - 
     - 2,461,179
   * - release 1.3 run (1742fc7), the layout of the 0.40 ns tree limit rebuilt exactly
     - chip GDS, whole sign-off run with the extra rules
     - +0.414 (sign-off, all modes)
     - 0.0
     - +0.081 (sign-off, all modes)
     - 
     - 0
     - 2,461,179

The records are ``first_synthesis.rst``, ``first_placement.rst``,
``placement_scan_mux.rst``, ``clock_tree_and_route.rst``,
``idle_gating.rst``, ``virus_workload.rst``, ``final_false_paths.rst``,
``all_modes_signoff.rst``, ``power_workloads.rst``, ``ir_supply_pads.rst``,
``virus_gating.rst``, ``release_run.rst``, ``views_extraction.rst``,
``equivalence_points.rst``, ``load_gating.rst``, ``clock_tree_hold.rst``,
``release_run_1_1.rst``, ``hold_margin.rst``, ``extra_rules_antenna.rst``,
``scan_order.rst``, ``repair_buffers.rst``, ``layouts_1_2.rst``,
``release_run_1_2.rst``, ``wire_estimates.rst``,
``clock_tree_cells.rst``, ``repair_trees_routed.rst``,
``release_run_1_2_second.rst``, ``scan_en_shift.rst``,
``repairs_layout.rst`` and ``release_run_1_3.rst``.
``views_extraction.rst`` ran no flow, only the hand-off views of the release
run's layout, so it has no row. The scan enable row's area was not read. The gating row's timing was
not judged, since that change did not land. The layout pictures are ``placement.png``, made
by ``make picture`` from the depth-8 placement with the scan output muxes,
``routed.png`` from the layout of the release 1.1 run, and
``routed_1_2.png`` from the candidate layout of release 1.2, which the
release 1.2 run rebuilt exactly, and ``routed_wire_estimates.png`` from
the wire estimates trial, whose layout was not kept, and
``routed_candidate.png`` from the candidate after release 1.2, which
the second release 1.2 run rebuilt exactly, and ``routed_1_3.png`` from
the layout of the mended RTL at the 0.40 ns tree limit. The
static drop maps are in the power integrity document. The rows marked
sign-off give sign-off's slack over every mode and corner; the others are
from the flow or our own timing sessions. The hold margin row's overflow
and DRC were not read, nor the overflow of the release 1.2 rows and of the second release 1.2 run, nor the overflow and DRC of the wire estimates trial, whose figures are the flow's own, nor the overflow of the candidate after release 1.2, nor the overflow and DRC of the two repair tree trials, whose figures are the flow's own, nor the overflow and DRC of the scan_en trial and the two layouts of the mended RTL, nor the overflow of the release 1.3 run. ``signoff.csv`` holds the main figures of
the release run, written by ``make signoff
SIGNOFF_ARGS=--record``.

RTL freeze was declared after the run "clock gates on the link FIFO storage
and decode": later RTL changes need a reason from a report, a review or a
failing test. The outline was fixed with it (die 2,933.28 um square, core
2,147.04 um).
