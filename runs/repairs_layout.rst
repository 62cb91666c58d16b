Repairs in one layout
=====================

Four faults of release 1.2 are mended in one new layout run: a closed
cluster that lost the last run merged into it, frame numbers compared
modulo 4 with nothing keeping the compared frames close, a status count
one cycle late, and scan_en untimed into the link domains' scan enables
and the clock gates' test enables. This record follows the layouts that
led to the release run; the release run itself is recorded in "Release
run 1.3".

What changed
------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test that fails before and passes after
   * - closure read before a pending write (labeler record unit)
     - every record read, closures included, waits until a pending write
       goes out in the next cycle at the latest, and reads and writes are
       told apart by the parity of the writes loaded, so a run discarded
       for want of a label no longer makes two runs share a tag
     - model case ``closure`` in ``+test=directed`` (on the old RTL pixels
       38, peak 15, sum 2557 for 43, 63, 3190, and a matched B sum of 2557
       for 3190); labeler bench cases ``closure``, ``discard`` and
       ``frames0`` to ``frames19``
   * - frame numbers modulo 4 (matcher)
     - each channel keeps a frame count from one origin, the B queue's
       number is read against channel B's count, a window entry takes part
       only while it is of the reference's frame, and the links' rule
       bounds what can be present at once (interface, sections Link words
       and Matching; review findings 29 to 44)
     - model cases ``aged``, ``frames`` (one record changed by the rule),
       ``sync_b_ahead``, ``sync_a_ahead`` and ``sync_lag`` in
       ``+test=directed``, ``behind`` and ``skip`` in ``+test=overload``;
       matcher bench cases for each
   * - status count one cycle late (status unit)
     - the record's counts add the events of the cycle before it is
       formed, for all six core counts
     - model case ``burst`` in ``+test=overload`` (on the old RTL 42
       dropped where 43 are missing); bench ``tb_status_record``
   * - scan_en untimed in the scan modes
     - shift times scan_en as data, and the link branches of scan_en get
       a delay chain sized in shift (run record "scan_en timed in shift")
     - sign-off's slack check in shift: 4,720 ends missed hold by up to
       2.25 ns on the release 1.2 layout
   * - the routed stages' violation report
     - a violation place written with spaces inside its brackets is read
     - the recovery stage stopped on such a line on the first layout of
       the mended RTL

Two reviews of the frame count rule, by reviewers who had no part in it,
found nine and then three faults (design review, findings 33 to 44). The
first origin of the counts, the progress order, the lost status token and
the marker spacing came from the first review, and the rule that each
link's first marker after reset follows a row end from the second. Every
finding has its fix in the documents, and the one that needed the RTL, the
shared origin of the counts, has matcher bench cases and the three
``sync`` model cases.

On main before the layout, ``signoff run --only
lock,design,bench,coverage,mutants`` passed: bench 17 of 17, coverage 3 of
3, mutants 26 of 30 in the whole draw and 17 of 20 in control, the bar
exactly. One survivor sits in the mended labeler record unit
(``u_core.u_labeler_b.u_record.last_held`` inverted). Read cycle by cycle,
its register only chooses between the accumulator and the memory word for
a first read or a closure read, and under the interface's rules both hold
the same record whenever the choice differs: a shadow of the mutant's
choice on the real RTL differed 342 times on channel B over all twelve
runs, every time with the same word. Only a change of bist_mode while
rst_n is high, which the interface forbids, separated the two words, and
even then the records at the pins were the same. No test was added, since
a test that kills it would have to break the interface.

Layouts
-------

Each layout is a whole flow from synthesis at 8 threads; figures are from
``make layout-report``, sign-off ``--only slack,electrical`` and the own
skew and power checks.

.. list-table::
   :header-rows: 1

   * - 
     - release 1.2
     - mended RTL, tree limit 0.35 ns
     - mended RTL, tree limit 0.40 ns
   * - setup / hold slack (ns)
     - +0.128 / +0.091
     - +0.184 / +0.069
     - +0.414 / +0.081
   * - core clock skew, own check, slow (ns)
     - 0.478
     - 0.605, over the 0.6 limit
     - 0.457 (shift), 0.409 (func)
   * - clock tree buffers and inverters
     - 6,932
     - 8,062
     - 8,196
   * - hold cells, every delay gate included
     - 1,439
     - 2,225
     - 2,113
   * - repair buffers
     - 10,924
     - 11,245
     - 11,319
   * - sustained standard-cell power (mW)
     - 28.17 (clock 13.74)
     - 29.20 (clock 14.77)
     - 29.01 (clock 14.57)
   * - utilization of the final layout
     - 52.73%
     - 53.23%
     - 53.39%

The first layout of the mended RTL (commit d59d5ef) passed sign-off's
slack, electrical, routing, antenna and placement checks, but the own skew
check read 0.605 ns at the slow corner in every mode, between labeler A's
box SRAM clock pin (3.804 ns) and the cluster queue's read data flops
(4.408 ns). The tree builder had reported that its 346 ps reserve for
legalizing and routing took up the whole 0.35 ns limit, built the core
tree at 425 ps with branches of up to 38 cells (28 on release 1.2), and
the global route spread it to 501 ps, which the tree repair could not
bring down. Labeler A's map gates stood 29 to 31 cells below the pad,
where release 1.2 had them at 20 and 21, behind chains of single-fanout
cells. At a limit of 0.40 ns the builder reported no such reserve, the tree came out at 380 ps and the global route at 376 ps,
and the own check read 0.457 ns. That limit was kept (``tools/tools.mk``).

The deeper tree costs power and hold cells. Sustained power rose by
0.84 mW over release 1.2, all but 0.03 mW of it in the clock, and the
hold repair at the global route took 447 cells on other data paths
against 101 on release 1.2. The tree is deeper on both limits, and the
cause of its larger latency (3.9 to 4.3 ns at the tree stage, against 3.5
to 3.9) was not found: the same flow on release 1.2's RTL with the scan_en
changes built a tree of 7,027 cells at 3.5 to 3.9 ns, so it follows the
mended RTL's netlist and placement. Release 1.2's targets for sustained
power (at most 28.42 mW) and hold cells (at most 2,500) were set for that
release; the first is no longer met and the second still is.

Not run on these trial layouts: the whole sign-off command (its drc and
lvs among them), the antenna deck, IR drop and current density. The
release run covers them.

.. figure:: routed_1_3.png
   :width: 400

   The layout of the mended RTL at the 0.40 ns tree limit (6_final.odb
   sha256 da45d585...), drawn by ``make picture``.
