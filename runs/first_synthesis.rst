First synthesis
===============

The first synthesis of the whole RTL ran at the default window depth of 16,
with the functional constraints, the slow Liberty of the cells, pads and
SRAMs, registers kept by name and polarity, and clock gates inferred on
``sg13g2_slgcp_1``. Logic cells are all cells but pads, macros, buffers and
ties, as the sign-off figure ``logic_cells`` counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 16
     - depth 8 (final RTL of this record)
   * - all cells
     - 86,227
     - 73,891
   * - logic cells
     - 80,360
     - 69,245
   * - flops
     - 18,747
     - 16,289
   * - clock gates
     - 2,259
     - 1,926
   * - buffers
     - 5,786
     - 4,565
   * - standard-cell area (um2)
     - 1,586,000
     - 1,461,000

The plan expects about 31,000 cells. No window depth between 8 and 32 comes
near it. Two extra builds of the core alone, without constraints and so for
area only, gave 87,396 logic cells at depth 8, 97,800 at 16 and 119,806 at
32, which is about 1,370 logic cells for each window entry. The nearest
depth is therefore 8, and the design is still more than twice the planned
size. The first placement shows where the area goes (flops are 40 to 60%
of each unit):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - matcher, depth 16
     - 25,572
     - 379,266
   * - labeler A
     - 18,412
     - 353,481
   * - labeler B
     - 17,919
     - 343,070
   * - A pending queue
     - 6,439
     - 256,291
   * - link receiver A
     - 11,988
     - 235,057
   * - link receiver B
     - 11,968
     - 234,874
   * - everything else
     - 7,200
     - 149,473

The two 64-entry link FIFOs (2,176 flops each) and the 32-entry A pending
queue (3,168 flops) hold 40% of all flops in registers. Comb cells carry no
unit name in the flat netlist, so each was counted with the unit of the
cells that it drives.

Synthesis reports ``MAP-008`` (a choice before the first register of a
possible synchronizer built of gates) and ``SV-265`` races on ``scan_mode``
in the link receiver; neither was followed up here.
