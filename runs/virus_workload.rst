Virus workload
==============

The requirements ask for a power-virus run that draws at least 1.3 times
the standard-cell power of the sustained workload. The chip testbench's
virus run (``+test=virus``) drew 38.22 mW against 40.58 mW sustained on the
layout with the link clock gates, a ratio of 0.94. We rebuilt its traffic
from the huacho-ccf interface and the specification's sections on the
labeler rate and the window, and it now draws 43.45 mW, a ratio of 1.07.
That is the highest of the streams we measured on this layout, and it
still misses.

Traffic
-------

Both links send one word every 10 ns from their frame marker on. Each row
has two parts.

Columns 0 to 175 hold 44 blocks of three columns. Block k is in phase
(row + k) mod 3. In phase 0 it sends one-pixel tops at its first and third
columns, which take two new labels. In phase 1 it sends a three-pixel
bridge under both, which touches two runs of different clusters and merges
them. In phase 2 it sends nothing, so the V closes at that row end with 5
pixels in a 3 by 2 box. One block over three rows:

.. code-block:: text

   row 0   X . X    two new clusters
   row 1   X X X    one merge
   row 2   . . .    the cluster closes

So about 15 blocks merge and 15 clusters close at every row end. Columns
176 to 254 hold 40 one-pixel lines on even columns, each continuing the
cluster above it until the next frame marker. Channel B sends the same rows
with its blocks two columns to the right (43 of them), so an A box can
overlap two B boxes in the window. The
intensity words alternate between ``{6'h2A, 10'h155}`` and
``{6'h15, 10'h2AA}`` from one run to the next. Link A writes row tolerance 0
after its first frame marker, so each A cluster can be compared as soon
as B has ended the same row. A frame marker follows every eighth row, 24
rows in all.

The lines are there because of the link clock gates. A link FIFO's storage
is now clocked only on writes, and a FIFO that overflows is written no
faster than the labeler reads it. A bridge costs the labeler more than
the 2.3 core cycles that its two words take, so rows of 64 blocks lost 170
runs on A by the third status record and drew 42.47 mW. Lines cost the
labeler less than their link time. We traded blocks for lines until the
overflow nearly stopped:

.. list-table:: Virus power by block count, final layout, extracted
   :header-rows: 1

   * - blocks
     - link FIFO overflow on A, third status record
     - standard cells (mW)
     - ratio
   * - 24
     - 0
     - 40.45
     - 1.00
   * - 32
     - 1
     - 42.07
     - 1.04
   * - 40
     - 22
     - 43.34
     - 1.07
   * - 44
     - 41
     - 43.40
     - 1.07
   * - 48
     - 75
     - 43.37
     - 1.07
   * - 64 (no lines)
     - 170
     - 42.47
     - 1.05

The rows with 24 to 48 blocks ran from a scratch copy of the bench with a
block count argument, B's blocks in A's columns and one alternation count
for both links. The row with 64 blocks is an earlier form of this bench
without lines. The committed bench with 44 blocks gave 43.45 mW. Rows of
2-pixel runs that each touch two runs above did worse (42.60 and 42.68 mW
with 32 and 40 blocks), and so did taller Vs on the earlier layout.

The run keeps its checks: no 5 us gap between records in its steady part,
every record well formed, one status record per frame marker of A, no
status count falling, no protocol error or label pool empty count, and a
result dropped count above 0. Link FIFO overflow is legal and counted, 41
runs on A by the last status record. A trial with 52 blocks whose stream
ended in two frame markers got one status record fewer than it expected.
The interface lets a full FIFO drop the second of two held markers as an
overflow, and the same trial ending in one marker passed, so the stream
ends in one marker.

Results
-------

The flow ran to the final layout (``6_final.odb``, extracted parasitics)
from the checkout that holds the link clock gates, before the false paths
to the result pads joined the functional constraints, and
``make own-power`` measured it at the typical corner. Its sustained and
idle figures equal those of the run record "Idle power: clock gates in the
link receivers".

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - sequential
     - combinational
     - clock
     - macros
     - ratio to sustained
   * - sustained
     - 2,555 to 29,140
     - 40.58
     - 14.48
     - 5.44
     - 20.66
     - 16.71
     - 1
   * - idle
     - 7,568 to 27,568
     - 2.74
     - 0.72
     - 0.02
     - 2.00
     - 0.00
     - 0.067
   * - virus, old traffic
     - 7,331 to 17,331
     - 38.22
     - 13.31
     - 3.92
     - 20.99
     - 9.11
     - 0.94
   * - virus, new traffic
     - 7,331 to 17,331
     - 43.45
     - 15.55
     - 5.84
     - 22.05
     - 15.42
     - 1.07

``make own-power`` ends with::

   virus ratio 1.07 (at least 1.3), idle ratio 0.067 (at most 0.15)
   power: FAIL, virus ratio 1.07 below 1.3

A one-off report of each instance's power on the same dumps, summed by
unit, shows where the 5.2 mW came from. Flops are counted by their instance
names, other cells by the named nets they connect to, and the clock tree
buffers as one group.

.. list-table::
   :header-rows: 1

   * - unit (mW)
     - idle
     - sustained
     - virus, old
     - virus, new
   * - clock tree buffers
     - 1.92
     - 17.00
     - 17.05
     - 17.94
   * - labeler A
     - 0.01
     - 6.23
     - 5.21
     - 6.17
   * - labeler B
     - 0.01
     - 6.17
     - 5.22
     - 6.08
   * - link receiver A
     - 0.19
     - 5.50
     - 4.78
     - 5.99
   * - link receiver B
     - 0.17
     - 3.98
     - 3.13
     - 4.28
   * - matcher and classifier
     - 0.00
     - 0.42
     - 0.87
     - 0.95
   * - A pending queue
     - 0.00
     - 0.57
     - 0.82
     - 0.88
   * - B queue
     - 0.00
     - 0.13
     - 0.46
     - 0.39
   * - result port
     - 0.05
     - 0.14
     - 0.21
     - 0.30
   * - status, configuration, test control, BIST
     - 0.37
     - 0.45
     - 0.46
     - 0.47

SRAM access duty over the 1,150 core cycles of the virus window, counted
by ``make own-power`` (both labelers within 0.01):

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - old traffic
     - new traffic
   * - box and pixels, A
     - 0.646
     - 0.850
   * - intensity, A
     - 0.646
     - 0.850
   * - previous-row runs, A
     - 0.164
     - 0.437
   * - previous-row runs, B
     - 0.326
     - 0.383
   * - parent table, A
     - 0.087
     - 0.064
   * - B queue, A
     - 0.204
     - 0.171

Why it still misses
-------------------

The sustained run already keeps both labelers busy on most cycles, and
they draw about 6.2 mW each in both runs. The clock tree, the largest
group, rises by less than 1 mW. The matcher and classifier draw under
1 mW, although the A pending queue overflows (its full count reaches 255
by the third status record). Taking each unit's highest figure from any of
the 11 streams whose instance reports we made on this layout, and from the
sustained run, adds up to 44.25 mW, 1.09 times sustained. The requirement
needs 52.75 mW.

We first measured on the layout before the link clock gates, where the
ratio went from 0.99 to 1.06 (51.05 against 48.19 mW, rows of 64 blocks
with no lines) and the highest figure of each unit over 19 streams added
up to 53.21 mW, 1.10 times sustained. No stream at the 100 MHz link rate
reaches 1.3 on either layout, so the gap has to be closed in the design or
in the requirement. The miss stays listed, and ``make own-power`` fails on
it.

Checks run
----------

- The sign-off command's design, bench, coverage and mutants checks on the
  RTL with the new bench: design 14 of 14, bench 17 of 17 (all twelve runs
  pass), coverage 98.2% of lines and 97.2% of branches, mutants 26 of 30
  and 16 of 20 control mutants. The virus run took under 0.4 s of wall
  time in the bench check, and the whole check 29 s with its compile.
- ``make own-power`` on the final layout: the virus ratio fails as above,
  and the idle ratio passes.

Not checked
-----------

- Merges are not seen at the pins. The bench checks the records' form,
  not that each V was merged, and lost runs change some clusters.
- Glitch power is not counted, because the netlist runs without delays.
- No SRAM is accessed on every cycle, as the requirement's definition of
  the virus run asks. The parent tables came to a duty of 0.064 and the B
  queue to 0.171, and the highest duty is the box and intensity memories'
  0.850.
- The unit split is approximate. Cells with no named net are counted with
  their neighbours' unit.
