Release run 1.1
===============

The release run of release 1.1 is one ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit 2ff5647 into an empty build folder, then
the committed ``runs/signoff.csv``, then ``signoff run
signoff/huacho_ccf.toml --release`` on the same build against that file,
with nothing restored in between, then ``make views``. Two earlier starts
failed, and they are recorded first.

Two failed starts
-----------------

The first start, at commit 9c6d588, stopped in the sign-off
command's netlist reader::

   ERROR rtl  0 of 1 items passed, 17 s
     error run: yosys exited with 1: .../layout/final.v:307774: ERROR: Cannot add
     cell `\scan_en_link_0' because a signal with the same name was already
     created at .../layout/final.v:73556.7-73556.21!

The new clock tree stage named the driver of the link domains' scan enable
branch and its net alike. The layout tools allow that and the flow's own
slack runs read the database, so only the checks that read the Verilog
netlist (rtl, structure, equivalence, crossings) saw it. The driver is now
``scan_en_branch_*`` (commit 4f7d7dc), and those checks passed on a scratch
run before the next start.

The second start, at commit 4f7d7dc, gave SIGNOFF PASS with 29 checks
passed, but its die was 2,903.04 um a side instead of the 2,933.28 um fixed
at RTL freeze. The floorplan script sized the core again from the cell
area, which the FIFO entries without their enable multiplexers had lowered
from 1,622,890 to 1,533,121 um2. Its die-area goal (at most 8,604,200 um2)
passed, so nothing in the sign-off command flagged it. Its release bars were
stopped, and the floorplan script now keeps the core side at 2,147.04 um
(commit 2ff5647), with 51.2% utilization after placement. It stops the
floorplan on a side off the site and row grid or too short for the macro
rows, as it did for 2,147.05 um::

   Error: floorplan.tcl, 5 init_floorplan: fixed core side 2147.05 um is off
   the site and row grid or too short for the macro rows

Sign-off
--------

The third start ran from 23:06 to 00:12 UTC (66 minutes) and gave
SIGNOFF PASS:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 210 s
   PASS  slack        84 of 84 items passed, 273 s
   PASS  sdc          40 of 40 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  routing      5 of 5 items passed, 842 s
   PASS  power        5 of 5 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 2074 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 3213 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst setup, all modes and corners
     - +0.362 ns (func, slow)
     - +0.321 ns (func, slow); bist +0.459 ns
   * - worst hold, all modes and corners
     - +0.111 ns (func and bist, fast)
     - +0.086 ns (func and bist, fast); shift and capture +0.093 ns
   * - static drop, worst rail
     - 0.64% (7.72 mV, VDD)
     - 0.60% (7.20 mV, VDD); VSS 0.52% (6.19 mV)
   * - power in the ir case
     - 149.44 mW
     - 137.61 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.2%, 97.2%
     - 98.2%, 97.3%
   * - logic cells, placed cells, sign-off utilisation
     - 70,325, 101,267, 55.6%
     - 61,994, 88,837, 53.8%
   * - die
     - 2,933.28 um a side
     - 2,933.28 um a side
   * - clock skew (sign-off), port skew
     -
     - 0.417 ns, 0.250 ns

The RTL check again rests products on 20,000 random cycles, 187 of 50,946
compare points here: the 25-bit products of the classifier and the eight
window entries, and six labeler points (the parent SRAM's A_REN and the
registers ``touch_read_ptr[0]``, ``winner[0]`` and ``held_label[0]`` and
``scan_position[0]``). The labeler points change from run to run (five
to seven in the runs of this release). The project's equivalence step
proves the two product units alone (run record "Equivalence points of
the products").

Release bars
------------

``runs/signoff.csv`` from the run's ``--record`` was committed in the
release checkout, and ``signoff run signoff/huacho_ccf.toml --release``
ran on the same build from 00:13 to 01:07 UTC:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 3000 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS huacho_ccf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check gave the same figures as the sign-off run. The release bars
write into the same sign-off folder, so that run's ``report.json`` was
copied aside first. Nothing in the build or the checkout was restored.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command,
and failed only on the listed virus ratio:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 2296 edges at 40.0 ns
   RESET X PASS: result_clk, result_valid and result_data known at 4001 samples over 2000 core cycles after reset
   skew func slow: PASS, 0.554 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 3.053 to 3.606 ns
   skew func fast: PASS, 0.222 ns over 11616 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 1.273 to 1.495 ns
   skew shift slow: PASS, 0.554 ns over 16336 pins, 11 of them on SRAMs (limit 0.6 ns), insertion delay 3.053 to 3.606 ns
   utilization: PASS, 51.2% against 52% +- 2
   current density: PASS
   run         cells mW  sequential  combinational   clock  macros    pads
   sustained      28.42        8.82           5.34   14.27   16.71   13.58
   idle            2.55        0.72           0.03    1.80    0.00    9.13
   virus          33.61       11.51           5.62   16.48   15.42   19.91
   virus ratio 1.18 (at least 1.3), idle ratio 0.090 (at most 0.15)
   power: FAIL, virus ratio 1.18 below 1.3

The sustained run's 28.42 mW meets the 31 mW target of this release.
Skew is closer to the limit than in release 1.0 (0.495 ns), since the
deepest branches now run through the FIFO entry gates. The scratch build of
the same commit gave the same final DEF (equal SHA-256) and the same power,
so the layout repeats at 8 threads.

Views
-----

``make views`` wrote and read back every view in 36 s, without the
Magic-derived SPEF corners (run record "Extraction corners of the
hand-off views"):

.. code-block:: text

   views: timing huacho_ccf_func.sdc huacho_ccf.nom.spef slow, setup slack 0.264 ns, hold slack 0.171 ns
   views: timing huacho_ccf_bist.sdc huacho_ccf.nom.spef slow, setup slack 0.503 ns, hold slack 0.171 ns
   views: core_clk to result_data[0], slow 5.23, typ 3.22, fast 2.26 ns
   views: all views in build/views read back

``make pinout`` then wrote the pinout from the release layout, with the
same 70 pads and 8 chains. It differed from the committed
``doc/pinout.rst`` in one line: ``result_data[7]`` gained "BIST done".
The script finds the BIST status by a six-level cone behind each output
pad, and on this layout that cone reaches ``u_mbist.done`` through the
logic of the result mux, although the interface keeps that pad at 0 in
bist. Whether the bench checks that pad in bist was not looked at. The committed pinout keeps the release
1.0 table, which this layout otherwise repeats, and the script's cone
test is a listed weakness.
