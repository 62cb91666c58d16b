Routed ECO hold margin
======================

The routed ECO (``flow/eco.tcl``) extracts the routed layout once, at the
nominal corner with the flow's rules, and repairs hold in all four modes at
the slow and the fast corner (``flow/scan_hold.tcl``). Sign-off extracts
with its own rules and scales them per corner, minimum RC at the fast
corner. On the release 1.1 layout the ECO kept 0.1 ns in hand and put in
2,136 of the 4,102 hold cells. This run measured the difference between
the two views end by end and set the margin from it.

Measurement
-----------

``make hold-difference`` loads a stage database in the router the way
the ECO does (its own extraction ``5_2_eco.spef``, every mode's scenes)
and takes each endpoint's worst hold slack per mode and corner. It pairs
them with the endpoint tables that sign-off's slack check writes for the
same layout (``timing/MODE/CORNER/sta.tsv``, one line per endpoint) and
writes the difference, flow minus sign-off, so a positive value is an end
that the flow reads better than sign-off. ``5_2_eco.odb`` is the final
layout without its fill cells. Every sign-off endpoint found its pair. In
shift the flow also times 1,228 MBIST ends (``u_mbist`` registers and the
SRAMs' BIST inputs) that sign-off leaves untimed in that mode.

The first table is the release 1.1 layout (build of commit 2ff5647, its
whole sign-off run). The ends that matter for a margin are those the flow
reads under 0.3 ns, since only these can be brought near it by a repair.

.. list-table:: Hold slack, flow minus sign-off (ns), release 1.1 layout
   :header-rows: 1

   * - mode, corner
     - ends
     - mean
     - median
     - 99%
     - 99.9%
     - worst
     - ends under 0.3 ns, worst
   * - func, fast
     - 52,005
     - +0.006
     - +0.004
     - +0.093
     - +0.110
     - +0.172
     - 22,223, +0.093
   * - bist, fast
     - 42,174
     - +0.002
     - +0.003
     - +0.096
     - +0.111
     - +0.172
     - 17,343, +0.093
   * - shift, fast
     - 39,443
     - +0.017
     - +0.008
     - +0.072
     - +0.083
     - +0.089
     - 21,648, +0.066
   * - capture, fast
     - 39,443
     - +0.017
     - +0.008
     - +0.072
     - +0.083
     - +0.089
     - 21,648, +0.066
   * - func, slow
     - 52,005
     - -0.012
     - -0.004
     - +0.056
     - +0.072
     - +0.085
     - 1, -0.010
   * - bist, slow
     - 42,174
     - -0.011
     - -0.004
     - +0.057
     - +0.072
     - +0.085
     - 1, -0.010
   * - shift, slow
     - 39,443
     - -0.016
     - -0.006
     - +0.043
     - +0.089
     - +0.128
     - 1, -0.010
   * - capture, slow
     - 39,443
     - -0.016
     - -0.006
     - +0.043
     - +0.089
     - +0.128
     - 1, -0.010

The largest differences are on long nets. At the fast corner they are the
MBIST data into the SRAMs' BIST inputs (``u_mbist.single_din[11]`` into
``u_labeler_a.u_box.u_macro/A_BIST_DIN[11]``, +0.172 ns at 1.46 ns of
flow slack) and, in the test modes, the link FIFO entries loaded from
``event_data_q`` (+0.089 ns at 1.1 ns). At the slow corner they are the
link data pads into ``link_data_q`` in shift and capture (+0.128 ns at
0.53 ns) and scan_en into the labelers' map flops (+0.085 ns at 0.56 ns).
None of these is near a margin.

Among the ends under 0.3 ns the worst is
``u_labeler_b.u_intensity.u_macro/A_BIST_DIN[6]`` from
``u_mbist.single_din[6]``, 0.188 ns in the flow and 0.095 ns at sign-off.
We timed that path again in a session of our own on sign-off's fast
parasitics and got sign-off's figure. The launch clock reaches the flop
0.037 ns earlier at sign-off, and the flop and the two inverters behind it
0.049 ns faster, because the inverter's net carries 0.081 pF there against
0.102 pF in the flow's extraction. The capture side moves by 7 ps. In the
test modes the worst end under 0.3 ns is
``u_labeler_b.u_record.run_fields[12]`` (0.249 against 0.184 ns). No end
of the slow corner comes within 0.29 ns of a margin in the flow's view.

Margin
------

An end that the ECO leaves at its margin M ends at sign-off with M minus
its difference. We take the worst difference at the fast corner over the
ends under 0.3 ns in every mode, +0.093 ns, and add 0.02 ns for the change
between layouts, which gives 0.113 ns, rounded up to 0.115 ns
(``ECO_HOLD_MARGIN`` in ``flow/config.mk``). The test modes alone would
allow 0.09 ns, but the repair works on all scenes at once with one margin,
so the functional and BIST figure binds. The slow corner needs no margin of
its own.

The router's hold repair did more than the margin asks. On the release 1.1
route 153 ends were under 0.1 ns, all of them at the fast corner, and the
2,136 buffers it put in fed 2,166 further ends that already met the margin.
The ECO now passes the router's option that buffers only the ends under
the margin (``ECO_HOLD_TOOL_ARGS`` in ``tools/tools.mk``). The ECO's
trigger, its worst internal hold slack, already covers every mode and
corner, since a path search that names no scene takes them all (checked
against each scene alone on this layout).

.. list-table:: Hold repair alone on the release 1.1 route (no new routing)
   :header-rows: 1

   * - margin (ns)
     - padding of other ends
     - ends under the margin
     - hold buffers
   * - 0.10
     - yes (as released)
     - 153
     - 2,136
   * - 0.10
     - no
     - 153
     - 153
   * - 0.11
     - no
     - 306
     - 306
   * - 0.12
     - no
     - 633
     - 631

Result
------

The layout was made with ``make chip-gds THREADS=4`` on commit 1dbe988,
starting from the release 1.1 build. The stages before the ECO
gave the same hold cells as release 1.1. The ECO found 448 ends under
0.115 ns, put in 443 cells and rerouted 883 nets, against 4,187 before.
Sign-off's slack check (``signoff run signoff/huacho_ccf.toml --only
slack``) passed 84 of 84 items.

.. list-table:: Hold cells (``hold*``) by stage
   :header-rows: 1

   * - stage
     - release 1.1
     - this change
   * - clock tree stage, every mode
     - 1,273 (568 buffers, 705 delay gates)
     - 1,273 (568, 705)
   * - global route
     - 693
     - 693
   * - routed ECO
     - 2,136 (2,101 buffers, 35 delay gates)
     - 443 (415, 28)
   * - final layout
     - 4,102 (3,256 buffers, 846 delay gates)
     - 2,409 (1,570, 839)

.. list-table:: Sign-off worst slack (ns), setup and hold
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.1
     - setup, this change
     - hold, release 1.1
     - hold, this change
   * - func
     - slow
     - 0.321
     - 0.321
     - 0.304
     - 0.277
   * - func
     - typical
     - 0.651
     - 0.651
     - 0.186
     - 0.168
   * - func
     - fast
     - 0.806
     - 0.806
     - 0.086
     - 0.059
   * - shift
     - slow
     - 24.395
     - 24.393
     - 0.291
     - 0.265
   * - shift
     - typical
     - 28.404
     - 28.403
     - 0.186
     - 0.157
   * - shift
     - fast
     - 30.472
     - 30.471
     - 0.093
     - 0.085
   * - capture
     - slow
     - 24.395
     - 24.393
     - 0.291
     - 0.265
   * - capture
     - typical
     - 28.404
     - 28.403
     - 0.186
     - 0.157
   * - capture
     - fast
     - 30.472
     - 30.471
     - 0.093
     - 0.085
   * - bist
     - slow
     - 0.459
     - 0.459
     - 0.304
     - 0.277
   * - bist
     - typical
     - 2.168
     - 2.165
     - 0.186
     - 0.168
   * - bist
     - fast
     - 2.896
     - 2.894
     - 0.086
     - 0.059

The worst hold end at sign-off is now
``u_labeler_b.u_intensity.u_macro/A_BIST_DIN[31]`` in func and bist at the
fast corner, which the ECO left at 0.126 ns and sign-off reads at
0.059 ns. We measured the difference again on this layout against its own
sign-off run: the worst over the ends under 0.3 ns is again +0.093 ns
(func and bist) and +0.066 ns (shift and capture), so the 0.02 ns
allowance was not used. The cell area fell from 2,478,380 to
2,466,020 um2.

Clock tree stage margins
------------------------

``make hold-difference HOLD_STAGE_DB=4_cts.odb HOLD_STAGE_SDC=4_cts.sdc
HOLD_SPEF=`` reads the tree stage's view on placement estimates. Against
the final sign-off of this change, the ends that it reads under 0.3 ns at
the fast corner were up to 0.158 ns better there than at sign-off (func
and bist, 99% of them within +0.072 and +0.080 ns) and 0.148 ns in the
test modes (99% within +0.067 ns), while other such ends were up to
0.21 ns worse. The global
route and the ECO repair what the estimate misses (693 and 443 cells), so
the tree stage's 0.1 ns margins (``HOLD_SLACK_MARGIN``,
``TEST_MODE_HOLD_MARGIN``) stay. Covering the worst estimate error there
would pad many ends that the estimate reads too low, and a smaller margin
moves cells into the ECO, whose every cell costs new routing. Neither was
tried.

Open points
-----------

The margin comes from one layout and was checked on a second that shares
everything up to the ECO, so the allowance has not met a different
placement or tree. The whole sign-off run, the equivalence check, the gate
level BIST run and the scan shift simulation were not run on this layout,
only sign-off's slack check. The typical corner is not in the flow's
scenes, and sign-off's typical hold (0.157 ns at worst) was not compared
end by end.

One margin serves every mode, because the repair takes all scenes at once.
A repair per mode could keep about 0.09 ns in shift and capture. The 1,228
MBIST ends that the flow times in shift, and sign-off does not, may take
ECO cells for that mode alone. They are timed in func and bist in both
views.
