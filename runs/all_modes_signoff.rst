Hold in every mode, metal fill and the first whole sign-off verdict
===================================================================

The last whole sign-off run of the first pass judged every check but DRC
before it was stopped, and failed slack in the scan modes and in BIST.
Shift and capture missed hold by up to 2.49 ns at the slow corner (the link
data pads into the chain heads and the link receivers) and removal by
1.65 ns (rst_n into the link reset synchronizers). In scan mode core_clk
reaches the link domains through their clock muxes about 3.5 ns after its
pin, and the test pins count from that pin with a minimum input delay of
0 ns. The flow read only the functional constraints, in which these paths
are crossings with hold cut, so nothing repaired them. BIST missed setup
by 4.10 ns on result_clk, which its constraints timed as data at 4 ns to
core_clk. The partial DRC found the metal fill short of the kit's density
on Metal2 to Metal5 (12 to 22% on Metal2 in the core's 800 um windows,
against 25%) and one TM2.bR marker, a result pad net routed on TopMetal2
3.84 um beside the 10 um core ring.

Fixes
-----

Hold in every mode. Behind the clock tree and again in the routed ECO the
flow loads the shift, capture and BIST constraints beside the functional
ones, at the slow and the fast corner, and repairs hold across all of them
(``flow/scan_hold.tcl``). A buffer is then taken only where it keeps setup
in every mode. The first layout with the repair at the tree alone read
-0.24 ns at sign-off, because the routed link trees arrive later than the
placement estimate, so the routed ECO repeats it on the extracted wires.
With a hold margin of 0.05 ns there one end still read -0.028 ns at
sign-off's slow corner with maximum RC, so the ECO keeps 0.1 ns.

Crossing bounds. The repair needs about 2.5 ns of delay into the chain
heads and 2 ns into the link reset synchronizers. The 8 ns bound between
the link clocks and core_clk left no room for it behind the 4.5 and 4.0 ns
input delays, so those two paths now keep 16 ns. In functional mode no
chain head takes its scan input (scan_en is 0), and rst_n reaches a link
domain only through its synchronizer. With the reset's bound in the
functional constraints, synthesis inferred no clock gate at all (10 gates
against 1,914), so it stands in ``constraints/func_reset.sdc``, which
sign-off and the flow's stages behind the tree read and synthesis does
not.

BIST result clock. The divider runs in BIST as in functional mode, so
result_clk is now the same forwarded clock there, with the functional
period and uncertainty in the sign-off configuration.

Fill and routing. Signals stop at TopMetal1, which keeps them off the
core ring's layer. The kit's metal fill is replaced by our own: the free
area 0.45 um clear of each layer's shapes, cut by a grid of 4 um squares at
a 5 um pitch. The kit's script now fills TopMetal only.

DRC runs without the kit's extra rules, as a release run does above
10,000 cells; the sign-off run prints this on every run.

Results
-------

The flow ran from the RTL to the chip GDS (``make final``, ``make
chip-gds``) on eight threads, and ``make signoff SIGNOFF_ARGS=--record``
judged it. A clean clone at the commit that set BIST's core period to
8.6955 ns rebuilt the same DEF and database byte for byte, so both whole
runs below judge one layout; the second has the fill without the 45 degree
pieces.

Flow figures of the final layout (functional constraints, the flow's own
extraction):

.. list-table::
   :header-rows: 1

   * - step
     - ends repaired
     - buffers
     - worst hold after
   * - hold in every mode, behind the tree
     - 259
     - 311
     - +0.100 ns
   * - hold in every mode, routed ECO (0.1 ns margin)
     - 97
     - 2,185
     - +0.135 ns

Global route left 238 tracks over on 213 derated gcell edges, detailed
route and antenna repair ended clean, and the final report read setup
+0.369 ns and hold +0.133 ns. Synthesis inferred 1,914 clock gates.

Sign-off slack on this layout, worst over each mode's corners (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast
     - hold slow / typ / fast
   * - func
     - +0.362 / +0.674 / +0.840
     - +0.368 / +0.221 / +0.111
   * - shift
     - +24.78 / +28.58 / +30.55
     - +0.212 / +0.154 / +0.131
   * - capture
     - +24.78 / +28.58 / +30.55
     - +0.212 / +0.154 / +0.131
   * - bist
     - +0.531 / +1.978 / +2.794
     - +0.368 / +0.221 / +0.111

Before this pass the same table read -2.49 ns hold (shift and capture,
slow), -4.10 ns setup (bist, slow) and -3.44 ns hold (func, slow, on the
older netlist).

Other figures of the first whole run: IR drop 1.08% (12.96 mV on VDD) at
the virus run's activity, power 89.2 mW with pads, skew at the ports
0.165 ns, utilization 55.6% of the core, 70,325 logic cells, 26 of 30 and
17 of 20 mutants caught, 98.2% of lines and 97.2% of branches covered.
Its DRC found the fill's off-grid pieces and nothing else (the kit's
Pad.fR markers where a bond pad meets its I/O cell are noted and not
counted); metal density and TM2.bR were clean.

The project's own checks on this layout (``make own-checks``): scan shift
through all 8 chains, no unknown result output after reset, core skew
0.495 ns slow and 0.192 ns fast (limit 0.6), utilization 53.0% after
placement. Power at the typical corner: sustained 40.87 mW, idle 2.53 mW
(6.2%), virus 43.78 mW (1.07, under the 1.3 that the requirement asks).
``make own-ir`` charges each SRAM with one access a cycle (60.3 mW for the
nine) and reads 2.56% on VDD and 1.66% on VSS, against 1.6%. Its maps
were removed with that check, once sign-off's own ir check took over the
SRAM load. On the activity load alone the same analysis reads
1.93% where sign-off reads 1.08%, since it takes the supply from the
rails' own pin shapes, so its figure is likely high. It stays a listed
miss.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed
   * - first, fill with 45 degree pieces
     - SIGNOFF FAIL, 27 passed
     - drc (Offgrid on the Metal1, Metal3, Metal4 and Metal5 fill, about
       1,200 markers each, all in the die's corners), sdc (BIST's result
       clock at 17.392 ns, and the two pending result_clk budgets)
   * - second, upright fill pieces and BIST core_clk at 8.6955 ns
     - SIGNOFF OPEN, 28 passed
     - none; sdc is open on the two pending result_clk budgets in shift
       and capture

The second run (74 minutes with the own checks, ``runs/signoff.csv`` written
by ``--record``) ended::

   PASS  slack        84 of 84 items passed
   OPEN  sdc          38 of 40 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   SIGNOFF OPEN huacho_ccf (not signed off): 28 passed; open: sdc; not
   applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's above, with no DRC marker. The two open
items are ``output_delay/shift`` and ``output_delay/capture`` for
result_clk, which the locked limits give a load but no output budget
outside functional mode. The own checks that followed failed own-power
(virus ratio 1.07) and own-ir (2.56% and 1.66%), both listed in
``signoff/pending``.

Not checked
-----------

- The hold repair in the scan and BIST modes is judged by sign-off only;
  the flow's final report reads the functional constraints alone.
- The kit's extra DRC rules did not run.
- The own IR check's supply model is not the sign-off's, as above.
- The chip testbench's scan run drives valid link words during capture,
  which the interface says the tester never does. The run was left as it
  is.
