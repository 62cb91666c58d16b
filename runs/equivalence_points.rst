Equivalence points of the products
==================================

The design holds nine products. The classifier multiplies the column span
(9 bits) by the row span (17 bits) of each A box into ``area``, and each of
the eight window entries multiplies its column and row overlap into
``overlap``, both kept to 25 bits. Sign-off's RTL check of the release run
(``signoff_release``) proved every other register's next state, but left
the upper 19 bits of these nine registers to random simulation:

.. code-block:: text

   registers: 16157 of 16328 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 171 of 50946 compare points rest on 20000 random cycles (u_core.u_classifier.area[10], u_core.u_classifier.area[11], u_core.u_classifier.area[12] and 168 more)

The check's list of points names them as bits 6 to 24 of
``u_core.u_classifier.area`` and of ``u_core.u_matcher.g_window[0]`` to
``[7]`` ``.u_entry.overlap``, 19 bits each, so 152 of the 171 lie in the
matcher and 19 in the classifier. That check belongs to sign-off, so we
neither changed it nor looked into why it stops there.

Our own equivalence step
------------------------

``make equiv`` had no open point. On the release placement it proved all
1,998 compare points of the chip (10 outputs, 1,958 macro pins and 30
sequential cell inputs) with registers free, so the products were covered
through the outputs that they reach, but no product register was proved
on its own. The run also showed that the job dropped the synthesis stages
that it passes as hints, because the pad cells in them had no definition,
and that the checker took all 15 hardware threads.

We changed the step in three ways (see ``tools/README.rst``):

- The pads are cut from the stages as they are from the netlist, and their
  models appended, so the checker now reads the stages. The job is pinned
  to ``THREADS``.
- The classifier and the window entry are synthesized alone by the chip's
  synthesis script at the core clock period (``constraints/unit.sdc``) and
  proved against their RTL with the registers paired one to one. Each
  product bit is then a compare point of its own. Both proofs close in a
  few seconds, with and without the stages as hints, so the products are
  no limit of our checker.
- The step fails unless every compare point of every job is proved. A
  point left open passes only where the checker names it and a written
  entry of the step's exception list covers it. The list is empty.

The unit proofs cover each unit as synthesis builds it alone, not its
instances in the flat chip netlist. Those instances stay covered by the
chip proof at the outputs and macro pins. A register-by-register proof of
the whole chip netlist ended without an answer: the clock gates that the
RTL instantiates lost their partners once the inferred gates were read as
enables (1,936 registers without a partner). We did not pursue it.

Results
-------

Release placement first, then the RTL with the clock gates by load
condition, rebuilt from synthesis through global placement in 53 s. Every
run used 4 threads but the first.

.. list-table::
   :header-rows: 1

   * - run
     - chip compare points proved
     - synthesis stages
     - product registers proved one to one
     - checker time (s)
     - ``make equiv`` (s)
   * - release, old step
     - 1,998 of 1,998
     - dropped
     - none
     - 15 (15 threads)
     - 18
   * - release, new step
     - 1,998 of 1,998
     - read
     - classifier 219 of 219, window entry 116 of 116
     - 33, 4, 3
     - 47
   * - clock gates by load condition, new step
     - 2,403 of 2,403
     - read
     - classifier 219 of 219, window entry 116 of 116
     - 31, 3, 2
     - 45

The clock gates of the new RTL bring 405 more sequential cell inputs into
the chip's compare points. Its
synthesis now reports the core clock missed by 0.52 ns on its layout
estimate, which this run did not look into.

The step fails on bad inputs
----------------------------

We ran it three times on bad input. A wall budget of 4 s on the chip ended
without an answer and failed the step. A classifier netlist with one cell
before ``area[20]`` swapped for another function failed with a difference
at ``rec[112]``, traced to ``area[20]`` to ``area[24]``. A classifier job
cut to one search step left 221 points open. The step named the eight that
the checker gave (``busy``, ``match_ready``, ``rec_valid[0]``, ``rec[0]``
and four more) and failed, because no exception can cover the 213 points
that were not named. A made-up report with three open points passed only
once the exception list held all three. ``tools/log_excerpts.rst`` has the
lines.

Not checked
-----------

Sign-off's RTL check was not rerun, so its note of 171 points on random
cycles stands until that check decides the products. Neither the CI
sequence nor the routed netlist was run through the new step.
