Virus power, third attempt: gating by load condition
=====================================================

Two rounds of virus traffic reached a ratio of 1.07 (43.78 mW against
40.87 mW sustained), and the run record "Power workloads by unit" shows
why. The clock tree buffers (16.80 mW) and the clock gates (3.67 mW) are
half of the sustained run's standard-cell power, both runs pay them, and
the labelers draw nearly the same in both. This attempt looked at the
clock power first, before any run.

Measurement
-----------

We simulated the sustained, virus and idle runs on the netlist of the
final layout (the one sign-off's power check judged), counted every
net's edges, and traced each flop back to its nearest clock gate. A fit
to sign-off's instance report gave 0.038 pJ per clock edge and 0.050 pJ
per output toggle for a scan flop (r² 0.93), and 0.016 and 0.022 pJ for a
clock gate (r² 0.72). Tree buffers were charged their own energy per input
edge. The table gives the clock power spent on edges that load nothing,
over the sustained run's 3,057 core cycles. These figures are in the
instance report's units, in which the virus run's standard cells draw
53.8 mW where the project's power check reads 43.78 mW.

.. list-table:: Clock power on edges that load nothing, sustained run
   :header-rows: 1

   * - gate group
     - gate open
     - flops behind it, share of edges that load
     - waste (mW)
   * - labeler A
     - 1.00
     - 973, 0.04
     - 9.10
   * - labeler B
     - 1.00
     - 961, 0.04
     - 8.57
   * - matcher
     - 0.92
     - 49 direct and 993 inferred gates, gates open 0.4%
     - 5.55
   * - link A FIFO storage
     - 0.44
     - 2,176, 0.01
     - 5.52
   * - link B FIFO storage
     - 0.44
     - 2,176, 0.01
     - 5.52
   * - link decode, A and B
     - 0.87
     - 136 each, 0.09
     - 1.31
   * - flops on no gate
     -
     - 296
     - 1.14
   * - total, sustained
     -
     -
     - 36.9
   * - total, virus
     -
     -
     - 38.6

Three groups stand out. In each labeler, 768 of the flops behind the unit
gate are the map registers (``cur_map``, ``root_map``, ``cur_used``),
for which synthesis inferred no enable. They take every edge and change
on about 0.2% of cycles. A link FIFO write loads one 34-bit entry of 64,
but all 2,176 storage flops take the edge. The matcher's unit gate is
open 92% to 100% of the time, while the gates that synthesis inferred
below it open on 0.4% (sustained) and 2.6% (virus) of cycles.

The waste is a large share of both runs, but nearly the same in each.
Removing it lowers both by about the same amount, which raises the ratio
only because the sustained run is the smaller.

Prediction
----------

Per-entry gates on the FIFO storage save about 10.9 mW, gates on the
labelers' maps 6.7 to 9 mW, and a window gate in the matcher up to 5.1 mW
sustained and 5.4 mW virus. With both runs about 24 mW lower, the ratio
comes to about (53.8 - 24) / (50.3 - 24) = 1.13 in the report's units.
The virus run stays only about 3.5 mW above the sustained run, so 1.3
would need the sustained run near 12 mW. This attempt cannot reach 1.3.

Change and result
-----------------

The change put a ``ccf_clock_gate`` per FIFO entry below the storage gate
(enable: the write and the entry's address), one gate on each of the
labelers' three map registers (enable: each map's own update condition),
and a window gate in the matcher (enable: a load, an issue or a valid
stage of the maximum tree). Every gate takes the unit gates' test enable.
The flow ran it to a final layout in a folder of its own, and ``make
own-power`` measured it at the typical corner with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - layout
     - sustained (mW)
     - virus (mW)
     - idle (mW)
     - virus ratio (at least 1.3)
     - idle ratio (at most 0.15)
   * - landed design
     - 40.86
     - 43.78
     - 2.53
     - 1.07
     - 0.062
   * - with gating by load condition
     - 29.73
     - 35.00
     - 2.68
     - 1.18
     - 0.090

The measured ratio, 1.18, is above the prediction and still misses. The
labelers dropped from 5.7 to 4.5 mW, the link receivers from 4.0 to 2.3
mW sustained, and the clock tree buffers from 16.8 to 12.0 mW.

The change did not land. Its mutants, equivalence, coverage and timing
after layout were not checked in the time left, and the unit benches of
the labeler and the matcher would need the new test enable port. An
earlier check of the bench with the change in place also showed that
sign-off's mutant prover could no longer model the design ("Cannot find
the model for subcircuit $mem_v2"), which cost one proved-equivalent
control mutant. The design keeps the unit gates of the landed RTL, and
``own_power_virus_ratio`` stays listed at 1.07.

What limits the virus
---------------------

Both runs clock the same registers at the same link rate, and the
labelers are at their link-rate ceiling in both. The matcher is not the
highest-toggle region (0.54 mW virus against 5.7 mW per labeler): its
gates open on 2.6% of virus cycles, and its window and tree registers
change on 13% of their clocked edges. It waits while the A pending queue
is full, most likely for channel B to pass row m + 1 + D before an A
cluster may issue, since records are dropped rather than held at the
result port. A count of issue, B-passed and queue-settled cycles in the
virus window would settle this, and was not made.
