First placement
===============

The first full flow ran from the depth-16 netlist through detailed
placement. The die and core come from the netlist: cells with every flop
counted as a scan flop, plus the macros, over 52% gives the core side,
rounded up to 30.24 um so that both the site and the row grid meet the
corners. The pad ring, bond pads and seal ring take 320 um on each side and
the core ring 60 um more.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 16
     - depth 8
   * - core side (um)
     - 2,237.76
     - 2,147.04
   * - die side (um)
     - 3,024.00
     - 2,933.28
   * - utilization at the floorplan
     - 51.8%
     - 50.6%
   * - utilization after placement
     - 53.9%
     - 52.7%
   * - scan flops in 8 chains
     - 18,747
     - 16,289

At both depths the core is set by area. The macro rows alone would need
1,749 um (two 256x64 memories and a 180 um slot).

Checking the sketch
-------------------

The first placement kept the macros where the plan puts them and met the
core clock with 0.59 ns at ideal clocks. Three things in it did not follow
the data flow:

- The link capture flops (``link_data_q``, ``link_valid_q``) landed 0.7 mm
  (A) and 1.1 mm (B) from their pads on average. Link receiver A filled
  labeler A's find band, and receiver B sat in the middle of the south
  half. The forwarded link clock then needs a deep tree to reach them,
  and the fast-corner hold of the link inputs depends on that tree.
- The result output flops and the result clock divider sat in the middle
  of the core, 1.3 mm from the result pads. The outputs are timed against
  the forwarded result clock, so data and clock must leave from the same
  place.
- The matcher settled north of the middle, around the B queue and next to
  the A pending queue, while the dense straps covered only the rows
  between the parent tables and the intensity memories.

The fix puts the 17 capture flops of each link into a 60 um by 400 um fence
at the core edge beside its clock pad, and the result output flops with the
divider into a 400 um by 120 um fence at the result pads. The dense
TopMetal2 rows now run from the parent tables up to the box memories, so
they cover the matcher where the placer puts it. A fence for the whole
matcher was tried and dropped: fences here keep every other cell out, so
only the matcher's flops went in and its logic stayed outside, and the core
clock fell to -2.40 ns.

.. list-table::
   :header-rows: 1

   * - figure (depth 16)
     - plan sketch
     - matcher fence
     - pad-side fences
   * - core clock WNS (ns)
     - 0.59
     - -2.40
     - 0.44
   * - capture flop to pad, mean A / B (um)
     - 727 / 1,126
     - 
     - 776 / 639
   * - global route overflow (edges)
     - 24
     - 
     - 1
   * - global route wirelength (m)
     - 7.98
     - 
     - 7.86

The capture flops stay far from the end pads of each row, because 16 data
pads span most of an edge. What the fence gains is one place for all of
them next to the clock pad.

Scan
----

Two faults of the scan stitching were found on this run and fixed:

- Synthesis ties the test enable of the 2,176 clock gates that it infers
  low. Their registers would have held still in shift. The swap now gives
  them the test enable of the unit clock gates (scan_en and scan_mode).
- Chains could end on a link-domain flop, whose path through the scan
  output buffer to ``result_data`` showed up as a link-clock path to the
  result outputs (-9.12 ns). Chains now end on a core-clock flop, and never
  on a ``stage1_q``.

``make check-floorplan`` was shown to fail on a bad input: a copy of the
placement with labeler A's box memory turned to MX and chain 3's scan
output buffer cut from its chain, checked against a copy of the flow
settings with the top routing layer set to Metal5, gave four failures
(orientation, 1,706 cells inside the moved macro's halo, chain 3 ending
nowhere, routing layers).

Depth 8
-------

The last run is at depth 8 with the RTL at the time of this record.

.. code-block:: text

   max_delay/setup group core_clk
   u_core.u_labeler_a.u_box.rdata[6]$_DFFE_PN0P_/SCE   8.00    7.43    0.57 (MET)
   max_delay/setup group result_clk_pin
   result_data[4] (output)                            14.47   15.34   -0.87 (VIOLATED)
     -0.873   11 levels  u_core.u_labeler_b.item_scan_from[3][1]$_DFFE_PP_/Q -> result_data[4]
     -0.815    7 levels  u_core.u_link_rx_b.u_fifo.u_sync_write_pointer.stage2_q[3]$_DFF_PN0_/Q -> result_data[5]
     -0.523    9 levels  u_core.u_a_pending.storage[33][95]$_DFFE_PP_/Q -> result_data[2]
     -0.453   10 levels  u_core.u_labeler_b.u_record.queue[1][35]$_DFFE_PP_/Q -> result_data[6]

Every failing path starts at a chain's last flop and runs through its scan
output buffer into ``result_data``. Synthesis built the result pad mux with
a term that ANDs the functional and the scan bit, which scan_mode at 0
does not block, so these paths are timed in functional mode although they
cannot change an output there. With them cut (``set_false_path -through``
the scan output buffers, in a timing session only) the worst slack is
+0.09 ns, on ``result_data[7]``. Neither figure includes the result clock
tree, which the output budget depends on.

Hold before any hold repair is -0.44 ns, into the SRAM data inputs (library
hold 0.93 ns on ``A_DIN``).

The global route uses 15.9% of the tracks. 393 gcell edges exceed the
derated capacity by one or two tracks, none the raw capacity. They lie on
Metal2 and Metal4 in the south slot, where labeler A's 256-bit maps are
placed.

Not done or failing
-------------------

- ``make ci-flow`` fails on 1,224 unconstrained endpoints. In functional
  mode the BIST controller's clock gate is closed by case analysis, so its
  206 flops, the SRAM BIST pins and the chain links that leave BIST flops
  are unclocked.
- No clock tree, routing or extraction was run, so the slack above is at
  ideal clocks and estimated wires.
- The scan chains were not simulated.
