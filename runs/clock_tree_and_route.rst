Clock tree and routing, first pass
==================================

This is the first run of the flow past detailed placement: clock tree,
timing repair behind the tree, global route, detailed route, the ECO stage
on the routed design, the final report and the chip GDS. It ran on the
depth-8 netlist with the RTL of the time (75,992 cells, 16,325 registers
after synthesis). Every stage ran on eight threads, and the whole flow from
the RTL to the routed database took under four minutes. The layout picture
of the routed chip is ``routed.png``.

Clock tree
----------

The six unit clock gates are moved to the south core edge above the core
clock pad before the tree is built, so an idle unit stops its whole branch.
The two link clock muxes sit beside their clock pads at the capture flop
fences, which gives each link domain a short tree of its own. Leaf clusters
hold at most 8 sinks, because IHP's fanout limit of 8 also holds on clock
nets.

The first tree was bounded at 0.5 ns of skew and came out at 529 ps, with
174 ps more expected from routing and 904 ps between registers by the
timer with derates. That is over the 0.6 ns core limit, so the bound was
tightened to 0.35 ns. The two trees were built minutes apart, each on the
netlist of its time.

.. list-table::
   :header-rows: 1

   * - core_clk tree
     - skew bound 0.5 ns
     - skew bound 0.35 ns
   * - tree skew (ps)
     - 529
     - 323
   * - skew by the timer, derates included (ps)
     - 904
     - 693
   * - insertion delay (ns)
     - 2.98 to 3.51
     - 3.04 to 3.36
   * - clock buffers
     - 6,214
     - 6,118
   * - deepest path (cells)
     - 31
     - 35
   * - slew at a register (ps)
     - 104
     - 91

The tree is deep because every branch starts at a unit gate on the south
edge and then crosses up to 2.1 mm of core, and because synthesis infers
1,924 clock gates of its own, each with a small tree below it. The core
clock's insertion delay of about 3.3 ns costs the enables of the unit
gates 2.2 ns of setup skew (``report_clock_skew``), which they still meet.
Each link tree reaches its capture flops 0.51 ns after the pad.

Global and detailed route
-------------------------

The global route uses 17.9% of the tracks, with 7.43 m of wire. 47 gcell
edges on Metal2 and Metal4 exceed the derated capacity by one track each.
None exceeds the real track count. The tightest gcell lies at (734, 821) um
in labeler A's find band, at 103% of what the router can fill. Antenna
repair with a 30% ratio margin cleared all 79 antenna violations of the
global route.

Detailed route went from 810 violations to none in eight iterations and
24 s. Its own antenna repair then cleared 210 more violations, again to
none.

The router's own lines for these figures stand in the log excerpts, in
their section on this run.

Timing
------

Figures are from our own timing sessions with one corner loaded, setup at
the slow corner and hold at the fast one, with the functional constraints
as they stood at the run. The routed figures use the router's extraction.
The flow's own reports load both corners, and their hold figure for the
result outputs (-3.75 ns) mixes them, as a divided clock gets the slow
corner's latency at the fast one too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, all (ns)
     - setup TNS (ns)
     - setup WNS, register to register (ns)
     - hold WNS, all (ns)
     - hold WNS, core_clk (ns)
     - overflow (edges)
     - DRC
   * - after the tree and its repair (both corners loaded)
     - -2.63
     - -22.7
     - 
     - 
     - 
     - 
     - 
   * - global route
     - -1.88
     - -15.5
     - +0.45
     - -1.75
     - +0.10
     - 47 (derated)
     - 
   * - routed and extracted
     - -1.77
     - -14.2
     - +0.66
     - -1.83
     - +0.10
     - 
     - 0

Every failing endpoint belongs to a mode pin's path through the result pad
multiplexers, which the functional constraints time because they leave
``bist_mode`` and ``scan_en`` free:

- ``bist_mode`` to ``result_data`` and ``result_valid``, a path from an
  input to an output with no register in it. It misses setup by up to
  1.9 ns and hold by 1.83 ns against the forwarded result clock.
- The BIST status flops ``u_mbist.done`` and ``u_mbist.fail`` to
  ``result_data[1:0]`` (-1.76 ns). Hold repair padded this path with 1.9 ns
  of delay cells for the hold check above, and setup then fails.
- ``scan_en`` into link B's FIFO test enables, 0.03 ns over the 8 ns bound
  between the core and link clocks.

No placement or repair can close a hold check that asks an input to reach
an output later than the forwarded clock's whole insertion delay. These
paths need a decision in the functional constraints, not in the layout. All
register-to-register paths, the link inputs and the SRAM inputs meet, with
0.10 ns of hold margin at the SRAMs.

The router's extraction lumps the metal of each bond pad and its pad cell
pin, 1.6 pF, onto the port net. It gave ``core_clk`` and ``scan_en``
1.8 ns of transition delay behind their board drivers, which sign-off's
extraction does not see. The ECO stage and the final report now drop the
51 port nets from the SPEF, so the timer sees pin loads alone there. The
same extraction counts those 51 nets as open where each bond pad only abuts
its pad pin, while the router's own wiring check finds no fault. Its result
is kept despite that.

ECO stage
---------

The ECO stage extracts the routed design and repairs it when a register or
macro input misses, since no change in the core moves a path that ends at a
port. On this run one such miss remained: ``scan_en`` into link B's FIFO
test enables, 0.03 ns over its 8 ns bound. The repair could not close it.
Being free to repair every endpoint, it also added 642 hold buffers on the
BIST paths to the result pads without changing their slack, and touched
1,146 nets. The router took those from 225 violations to none.

.. code-block:: text

   eco: worst internal slack -0.032 ns setup, 0.060 ns hold
   eco: 1146 nets rerouted

GDS
---

The chip GDS is the flow's stream, the kit's seal ring at the die edge,
the kit's metal fill, and our own Activ and GatPoly fill in tiles outside
every cell outline. The kit's Activ fill is left out because it had not
finished after 27 minutes on a die of this size. Our fill found 1.60 mm2
free of cells inside the seal ring and added Activ over 7.9% of the die and
GatPoly over 4.0%. The rows themselves are closed with fill cells, so the
core's Activ is the cells' own. Density is judged by sign-off's DRC.

.. code-block:: text

   fill: free area 1.603 mm2
   fill: Activ 58656 tiles, 7.9% of the die
   fill: GatPoly 49655 tiles, 4.0% of the die

Core clock skew after routing
-----------------------------

The project's own skew check (derates off, every flop and SRAM clock pin
of core_clk, slow corner) read 0.798 ns on the extracted layout of this
run, over the 0.6 ns limit, while the tree had left the clock tree stage
at 0.32 ns. The same check on the global route's estimate read 0.800 ns, so
the spread comes from the global route of the clock nets and can be judged
there. A repair of the tree on that estimate, now a hook of the global
route stage, brought it to 0.51 ns on this netlist by its own estimate.

The netlist changed with the RTL before the sign-off build. On the new one
the tree came out at 0.32 ns again, the global route's estimate read
0.392 ns with and without the repair, and the sign-off build's routed
layout read:

.. list-table::
   :header-rows: 1

   * - core clock skew (ns)
     - first netlist
     - new netlist
   * - global route estimate, slow
     - 0.800
     - 0.392
   * - extracted, slow
     - 0.798
     - 0.479
   * - extracted, fast
     - 0.316
     - 0.170

On the new netlist every register and macro input meets setup (+0.09 ns,
slow) and hold (+0.06 ns at an SRAM data input, fast) on the extracted
layout, so the ECO stage had nothing to repair. The port paths of the
modes miss as before (-2.04 ns setup, -1.67 ns hold).

Sign-off run
------------

``make signoff`` rebuilt the new netlist from synthesis to the chip GDS and
ran the sign-off command on every check and mode. The first attempt stopped
at every layout check, because from a DEF alone the command reads no pad or
bond pad view. Sign-off now reads an OpenROAD database written from the
final DEF with those views. The second attempt gave these results by the
time of this record. DRC, with the kit's extra rules, was still running
after an hour, so it and the verdict are missing.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
       structure, placement, grid, antenna, macros, parasitics, electrical,
       corners, exceptions, clocks, constrained, power, ir, lvs
   * - open (on the pending list)
     - sdc (result_clk has no output budget outside func mode)
   * - fail
     - slack, crossings
   * - error
     - routing

The slack misses, with the worst item of each kind:

.. list-table::
   :header-rows: 1

   * - item
     - worst (ns)
     - path
   * - output_setup/func, slow
     - -2.05
     - bist_mode to result_data[6]
   * - output_hold/func, slow
     - -3.44
     - bist_mode to result_data[3]
   * - output_hold/func, fast
     - -1.65
     - bist_mode to result_data[3]
   * - removal/shift, slow
     - -1.65
     - rst_n to the link B reset synchronizer (291 of 4,793 ends)
   * - hold/shift, slow
     - -2.49
     - link_a_data[3] to a scan input (39 of 34,512 ends)

The functional misses are the mode-pin paths above, which the functional
constraints have since cut (see the record "Final layout with the BIST
selection paths cut"). The shift misses have
the same root: in scan mode ``rst_n`` and the scan inputs reach their flops
straight from the pads with a 0 ns minimum input delay at the pin, while
the core clock arrives about 3 ns later. The link data pins are also the
link capture flops' inputs, whose functional setup slack is only about
3 ns, so hold buffers that cover the whole 3 ns in shift would take
most of it. Timing these ports from the clock's mean arrival, as sign-off
counts port budgets, or a shorter core clock tree would close them. Both
are open.

``crossings`` finds ``bist_mode`` crossing into the two link reset
synchronizers with no listed scheme. ``routing`` stopped because the
router's checker refuses a port with two pins, and every port had one on
its bond pad and one on the pad cell's pin. The final report now keeps the
bond pad's alone, which a trial build confirmed on all 55 ports. No
sign-off run has read a layout with that change.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - clock tree and repair
     - 63 to 91 s
   * - global route and repair
     - 28 to 48 s
   * - detailed route
     - 22 to 24 s
   * - ECO and fill cells
     - 23 to 25 s
   * - final report
     - 13 to 16 s
   * - GDS stream and seal ring
     - 30 s
   * - kit's metal fill
     - 11 min
   * - Activ and GatPoly fill
     - 45 s

Not done or failing
-------------------

- The mode-pin paths above fail setup and hold, and the shift-mode reset
  and scan input paths fail removal and hold.
- The sign-off command's DRC had not finished, and neither its routing
  check nor its decks have judged a layout with one pin per port.
- No ``runs/signoff.csv`` has been recorded for the sign-off record check.
- The global route leaves 47 edges over the derated capacity. Detailed
  route closed without violations, so they were left.
- The ECO stage's repair adds hold buffers on port paths that it cannot
  close, whenever an internal path misses as well.
- The skew repair on the global route was seen to help on the first
  netlist only in a separate session. A trial build of the new netlist ran
  it with nothing to gain, and the sign-off build ran before it was added.
