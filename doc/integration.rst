huacho-ccf integration notes
============================

huacho-ccf is a flat IHP SG13G2 chip that fuses the clusters of two scatter
detectors. Each detector drives one 16-bit link with its own forwarded
clock, and the host reads one 16-byte record per channel-A cluster from an
8-bit result port with a forwarded clock. The die is a square of
2,933.28 um with 70 pads. These notes give what the package, the board and
the host need. The pins, words and records are defined in the huacho-ccf
interface, the pad positions, bond pads and test uses in the huacho-ccf
pinout, which is generated from the final layout, and the reasons behind
the figures in the huacho-ccf specification.

Supplies and pads
-----------------

The core runs from VDD and VSS, and the pad ring and the I/O cells from
IOVDD and IOVSS. Each core rail has six pads spread over all four sides,
so that the core ring is fed from every edge.

.. list-table::
   :header-rows: 1

   * - rail
     - pad cell
     - pads
     - north
     - south
     - west
     - east
     - voltage
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 6
     - 2
     - 2
     - 1
     - 1
     - 1.2 V (timed from 1.08 V to 1.32 V)
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - 2
     - 2
     - 1
     - 1
     - 0 V
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4
     - 1
     - 2
     - 1
     -
     - 3.3 V (timed from 3.0 V to 3.6 V)
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 3
     - 1
     - 1
     -
     - 1
     - 0 V

The 51 signal pads are 18 on the west (link A), 18 on the east (link B),
10 on the north (result port) and 5 on the south (core_clk, rst_n and the
three test pins). With the supply pads that makes 21 pads on the west and
on the east, 16 on the north and 12 on the south. Inputs use
``sg13g2_IOPadIn``, and all ten result outputs use ``sg13g2_IOPadOut30mA``.
The result outputs drive their 10 pF board loads from IOVDD.

The supply figures below are for the static IR case, which is the virus
run's activity with every SRAM port charged for one access a cycle
(60.28 mW for the nine SRAMs). They come from sign-off's power and ir
checks on the final layout (run record "Static drop: every core supply pad
feeds its rail"). The SRAM charge rests on the datasheets' typical energy
per access, so the figures are estimates.

.. list-table:: Figures for the supply design
   :header-rows: 1

   * - figure
     - value
   * - power at the IR load, pads included
     - 149.44 mW
   * - power through the core rails
     - 129.5 mW
   * - current per core rail
     - about 108 mA at 1.20 V, shared by the six pads of the rail
   * - static IR drop, VDD
     - 0.64% (7.72 mV)
   * - static IR drop, VSS
     - 0.58% (6.95 mV)

The limit is 1.6% at the virus run's own power, which is 2% at 1.25 times
that power. No order is specified in which the core and I/O supplies
ramp.

Clocks
------

The three input clocks are asynchronous to each other, and none has to be
derived from another.

.. list-table::
   :header-rows: 1

   * - clock
     - direction, side
     - frequency
     - notes
   * - ``core_clk``
     - in, south
     - 115 MHz in func and bist, 25 MHz in shift and capture
     - the only clock in the test modes
   * - ``link_a_clk``
     - in, west, between the data pads
     - 100 MHz
     - forwarded by detector A with its data
   * - ``link_b_clk``
     - in, east, between the data pads
     - 100 MHz
     - forwarded by detector B with its data
   * - ``result_clk``
     - out, north, between the data pads
     - 57.5 MHz (core_clk divided by 2)
     - forwarded with the result bytes in func and bist

Link data and valid must arrive between 1.0 ns and 4.5 ns after the rising
edge of their forwarded clock at the pins. A detector may assert valid on
every link clock cycle.

Power-up and reset
------------------

Hold ``rst_n`` low while the supplies come up and the clocks start. The
reset length counts cycles of the clocks that run in the mode, four of
each, and ``rst_n`` must be low for at least the time in the last row.

.. list-table::
   :header-rows: 1

   * - clock
     - four cycles in func and bist
     - four cycles in shift and capture
   * - core_clk
     - 34.8 ns
     - 160 ns
   * - link_a_clk, link_b_clk
     - 40 ns
     - replaced by core_clk
   * - result_clk
     - 69.6 ns
     - not a clock
   * - minimum rst_n low time
     - 100 ns
     - 200 ns

The core leaves reset two core_clk cycles after ``rst_n`` rises, and each
link two of its own cycles after that. A link takes its first word on the
third rising edge of its clock after the core leaves reset, or on the
fourth where that release falls close to a link edge.
After reset each link receiver discards every word until it sees a row end
(``16'hFF00``) directly followed by a frame marker, so each detector must
send a row end directly before its first frame marker after reset. The
matcher compares nothing until both channels have started this way, and
by the order of the links the second starts at most one frame after the
first. The first frame marker after reset sends no
status record. The configuration registers start at their reset values, and
writes on link A take effect at the next row end or frame marker of link
A. A host that needs a change to apply exactly writes between frames, with
both links idle and every record of the last frame received.

Result port at the board
------------------------

The host samples ``result_valid`` and ``result_data`` on the rising edge of
``result_clk``. A record is 16 bytes back to back, one a result_clk cycle,
with result_valid high on each. At the chip's pins, into 10 pF each, the
outputs are valid at least 7.0 ns before that rising edge of result_clk and
hold until after it (0.0 ns). The bytes change near the falling edge of
result_clk, so a receiver has about half a result period on each side. The
difference between the board's clock and data traces comes out of the
host's own budget, since the chip's figures are at its pins. Sign-off met
these budgets at every corner on the last whole sign-off run.

Ceilings and drops
------------------

Nothing inside the chip waits for the host or for the other channel. Where
a resource is full, the item is dropped and counted, and the host reads the
counts in the status record that follows each frame marker of link A.

.. list-table::
   :header-rows: 1

   * - resource
     - ceiling
     - when it is passed
     - count (status byte)
   * - link, rated
     - 100 M words (50 M runs) a second a channel
     - no loss up to this rate for rows of 7 runs or more, after the
       longest legal stall (a bar under 128 teeth)
     -
   * - labeler
     - one run every two core cycles, 57.5 M runs a second (57.27 runs/us
       measured by the capacity run, which clocks the links at the core
       rate, above their rated 100 MHz, in simulation only)
     - the 64-entry link FIFO fills, runs and configuration writes are
       dropped, row ends are kept
     - link FIFO overflow (1 for A, 2 for B)
   * - result port
     - 57.5 M bytes, so 3.59 M records a second, one for every 13.9 runs
       at 50 M runs a second
     - cluster records that find the 4-record result FIFO full are
       dropped, status records wait
     - result dropped (9)
   * - matcher
     - one A cluster every 15 core cycles, 7.7 M a second
     - a row end or frame marker that closes k A clusters keeps about
       32 + k / 15 of them, even with channel B ahead, and drops the rest
     - A pending full (8)
   * - A pending queue, 34 entries, 32 of them for clusters
     - channel B may lag A by 32 / c - D rows at c A closures a row
     - closing A clusters are dropped, and status tokens once all 34 are
       held
     - A pending full (8)
   * - B queue, 256 entries
     - channel B may lead A by 256 / c + D rows at c B closures a row
     - closing B clusters are dropped
     - queue full (7)

Every count runs from reset and saturates at 255. Counts of channel B events
and the window evicted count are exact only when link B is idle at A's frame
marker. A's clusters need B's progress, so with link B silent 32 A clusters
wait and every later one is dropped. Both detectors must therefore keep
sending rows and frame markers together, with the two links within one frame
of each other: a link sends its marker of frame g only after the other link
has sent its marker of frame g - 1. A detector's frame numbers count up by
one from marker to marker, and each link sends its frame markers at least 12
us apart, from the last word of one marker to that of the next. Frames may
be empty, but not shorter than that. The specification derives the time in
its section Lag of channel B. Under this rule no frame marker is dropped in
a link receiver, at most two status tokens wait in the A pending queue, and
the frame counts that order the two channels' frames are exact. With markers
closer together, the chip may drop markers and status records and pair the
channels' frames four apart, as the interface describes in its sections
Matching and Link FIFOs and overflow.

Window envelope
---------------

Each closed A cluster is compared with a window of the 8 most recent B
clusters that may still match it. The window holds every partner of a
one-row A cluster while the B closures per row stay within these figures:

.. list-table::
   :header-rows: 1

   * - row tolerance D
     - 0
     - 1
     - 2 (reset value)
   * - B closures a row that the window holds
     - 8
     - 4
     - 2

At the result port's ceiling, about nine closures a row with rows of 128
runs, partners are evicted before the compare, and the A cluster may come
out unmatched. The record itself shows nothing. The host sees the loss as a
rise of the window evicted count (status byte 10), which counts every entry
that leaves the window while it could still be the oldest pending A
cluster's partner. Footprints that match row for row can be compared with
D = 0.

Test modes
----------

The mode pins select the mode as in the huacho-ccf interface, section Test
modes. In every test mode the tester holds ``link_a_clk``, ``link_b_clk``,
``link_a_valid`` and ``link_b_valid`` low, and in bist every link pin.

Scan. Stop both link clocks low and change ``scan_mode`` only while
``core_clk`` is low, since the link clocks pass through plain clock
multiplexers that would otherwise make an edge. In scan mode ``rst_n``
reaches every flop straight from its pad, so it stays high during shift and
capture. Run core_clk at 25 MHz, with ``scan_en`` high to shift and low to
capture. The chains are stitched in the order of the core clock tree's
leaves, walked from the clock pad. The walk is cut into eight chains of
equal length, and chains 0 to 3 enter on link A, 4 to 7 on link B.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
   * - 0 to 3
     - ``link_a_data[0]`` to ``link_a_data[3]``
     - ``result_data[0]`` to ``result_data[3]``
   * - 4 to 7
     - ``link_b_data[0]`` to ``link_b_data[3]``
     - ``result_data[4]`` to ``result_data[7]``

Every chain holds 2,048 or 2,049 flops (16,385 in the layout of release
1.3) and ends on a core_clk flop. The order of the flops in
each chain follows the clock tree, so it is read from the scan stitching
log of the tree stage of the build under test, and the test program is made from that log.
In shift and capture ``result_valid`` is 0, and ``result_clk`` shows the
result clock divider, which is a flop of one chain. Pad positions are in
the huacho-ccf pinout.

BIST. With ``rst_n`` low, set ``scan_mode`` low and ``bist_mode`` high,
then release ``rst_n`` after at least 100 ns with core_clk at 115 MHz. The
March C- test then runs on all nine SRAMs. ``result_data[0]`` (done) is 1
from the 10,252nd rising edge of core_clk after ``rst_n`` rises (89 us),
and ``result_data[1]`` (fail) is 1 if any read differed. Both hold until
the next reset. ``result_valid`` and ``result_data[7:2]`` stay 0, and
``result_clk`` runs as in func. To
leave BIST, assert ``rst_n``, set ``bist_mode`` low and release ``rst_n``
again. ``bist_mode`` changes only while ``rst_n`` is low, and so does
``scan_mode`` while ``bist_mode`` is high.

Open items
----------

The chip is not signed off. In the release 1.1 run (run record "Release
run 1.1") the sign-off command passed every check in all four modes, the
result clock's test-mode budgets and the static drop with the SRAM charge
included. The following items stay open as listed misses of the
project's own checks.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - virus power ratio
     - 1.18 against the required 1.3 (33.61 mW virus, 28.42 mW sustained),
       missed. No traffic at the link rate was found that reaches it. The
       clock gates by load condition of release 1.1 lowered both runs by
       about the same amount and raised the ratio from 1.07 (run record
       "Clock gates by load condition").
   * - window density
     - the 8-entry window holds every partner only up to two B closures a
       row at D = 2, as above
