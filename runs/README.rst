Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with the functional constraints, 5% derates and
the setup uncertainty, with wires estimated from the placement and ideal
clocks, since no run has reached the clock tree yet. Overflow is from a
global route of the placement (``make congestion``). No run has been
routed, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (edges)
     - area (um2, cells and macros)
   * - first synthesis, depth 16
     - synthesis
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
     - 2,700,609
   * - matcher fence trial, depth 16
     - detailed placement
     - -2.40 (core clock)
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
     - 2,696,752
   * - depth 8
     - detailed placement
     - -0.87
     - -2.80
     - -0.44
     - 393
     - 2,430,180
   * - depth 8, scan outputs through mux cells, bist_mode free
     - detailed placement
     - -0.30
     - -0.33
     - -0.42
     - 62
     - 2,437,111

The records are ``first_synthesis.rst``, ``first_placement.rst`` and
``placement_scan_mux.rst``. The layout picture is ``placement.png``, made by
``make picture`` from the last row.
