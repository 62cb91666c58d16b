Placement with the scan outputs behind mux cells
================================================

After the first placement at depth 8, the worst four setup paths (down to
-0.87 ns) all ended at result pads and started at scan chain ends.
Synthesis had folded the scan-out placeholders and the mode selection into
one AND-OR term per pad, so holding ``scan_mode`` at 0 did not block the
path from a chain's last flop to the pad. The result pads now take their
scan outputs through a kit mux cell each, selected by ``scan_mode``, and
case analysis stops at the select pin.

The same run showed 1,218 unconstrained endpoints in the functional mode.
They were the BIST controller's flops and the SRAMs' BIST pins: the
functional constraints held ``bist_mode`` at 0, which closed the BIST
unit's clock gate. ``bist_mode`` is now left free in the functional
constraints, so that logic is timed on core_clk. One unconstrained
endpoint remains, the ``result_clk`` output port.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks, estimated wires)
     - depth 8, first placement
     - this run
   * - worst setup slack (ns)
     - -0.87
     - -0.30
   * - total negative slack (ns)
     - -2.80
     - -0.33
   * - core_clk worst setup slack (ns)
     - 0.57
     - 0.53
   * - worst hold slack (ns)
     - -0.44
     - -0.42
   * - unconstrained endpoints
     - 1,224
     - 1
   * - global route overflow, derated (edges)
     - 393
     - 62

The two failing paths now end at ``result_data[1]`` (-0.30 ns) and
``result_data[2]`` (-0.02 ns), from the result output flops in their fence
at the pads. With ideal clocks the forwarded result clock gets no credit
for its own pad and buffer delay, which the clock tree stage gives it, so
these are expected to move once the tree is built. Hold is not repaired
before the clock tree. The placement picture is ``placement.png``.

Logic cells at synthesis are 69,024 (all cells 75,002 with 5,908 buffers
and ties and 70 pads), of which 16,331 are flops.

The flow check (``make check-flow``) now leaves out the ``result_clk``
port, because it is the source of the forwarded generated clock against
which the data outputs are timed, and prints a note naming it. It counts
every other listed endpoint. With the link A input delays deleted from a
copy of the functional constraints, it failed with 21 unconstrained
endpoints; with the committed constraints it passes.
