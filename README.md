# huacho-ccf

huacho-ccf is a two-channel cluster fuser for a laser wafer inspector. It
takes the thresholded runs of two scatter detectors over two 16-bit links,
joins each channel's runs into clusters by union-find labeling, compares
every closed channel-A cluster with a window of recent channel-B clusters,
and sends one record per A cluster (particle, pattern or unmatched) to the
host. It is a flat IHP SG13G2 chip at 115 MHz with nine SRAMs and a ring of
70 pads.

![Routed chip: pad ring, nine SRAMs and the core cells](runs/routed_1_3.png)

Release 1.3 (`doc/release_notes.rst`) describes this design, with its
figures from the release run of commit 1742fc7 (`runs/release_run_1_3.rst`),
whose figure file is commit 3e8f332. It is release 1.2 with four faults
mended: a cluster closed by a frame marker no longer loses the last run
merged into it, the matcher orders frames by a frame count of each
channel instead of two-bit numbers, a status record counts the drop of
the cluster record just before it, and scan_en is timed into every scan
enable and clock-gate test enable in shift. The design is not signed off.
In the release run, one `make signoff` from a clean checkout into an
empty build folder, the sign-off command gave SIGNOFF PASS on
`huacho_ccf`, with every check passed in all four modes, the kit's extra
DRC rules included, and static IR drop judged at the stated virus power.
The release bars (`signoff run --release`) then ran on the same build
against the committed figure file and gave SIGNOFF PASS on all 30
checks, the record check included, and `make pinout` reproduced the
committed pinout. Two of the project's own items
stay open in `signoff/pending`. The virus power ratio misses (1.18
against 1.3), and the 8-entry window evicts partners above two B closures
a row. Both are listed with their cause. Release 1.2's targets for repair
buffers and sustained power are missed on this layout, and its target for
hold cells is met (release notes, "Release 1.3").

## Targets and results

Figures come from the release 1.3 run of commit 1742fc7
(`runs/release_run_1_3.rst`) unless the last column says otherwise.
`make` builds this layout from main.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup in every mode | 115 MHz (8.696 ns), slack not negative | +0.414 ns (func, slow, at the result port `result_data[6]` and at a scan input of link B's FIFO) (worst over modes and corners); bist +0.470 ns | sign-off slack |
| hold in every mode | not negative | +0.081 ns (every mode, fast) | sign-off slack |
| size | about 31,000 cells estimated; about 70,000 logic cells planned since the first synthesis | 62,087 logic cells at WINDOW_DEPTH 8 | sign-off size; specification, section Cell count |
| SRAMs and pads | 9 SRAMs, 70 pads | 9 SRAMs, 70 pads | `doc/pinout.rst` |
| core utilization | 52% at RTL freeze | 51.6% after placement, 53.4% on the final layout | `make own-checks`, sign-off placement |
| die | square, at most 8,604,200 um2, outline fixed at RTL freeze | 2,933.28 um a side (8,604,131.6 um2), core 2,147.04 um | sign-off `die_area_um2` |
| link throughput | one run every two core cycles (57.0 runs/us or more) | 57.27 runs/us, with the links clocked at the core rate, above their rated 100 MHz, in simulation only | bench `+test=capacity` |
| sustained workload | 50 M runs/s a channel | 49.5 runs/us delivered and processed | bench `+test=sustained` |
| sustained power | at most 31 mW of standard cells (release 1.1); not above release 1.1's 28.42 mW (release 1.2) | 29.01 mW, above the release 1.2 target (release 1.2: 28.17 mW, release 1.1: 28.42 mW, release 1.0: 40.87 mW); the deeper clock tree of the mended RTL draws 0.83 mW more (`runs/repairs_layout.rst`) | `make own-power` |
| hold cells (release 1.2) | at most 2,500 hold buffers and delay gates | 2,076 by name, 2,113 with every delay gate (release 1.2: 1,439, release 1.1: 4,102) | `make layout-report` |
| repair buffers (release 1.2) | at most 10,000 | 11,319 by name outside the delay gates, missed (release 1.2: 10,924, release 1.1: 13,995); trials in `runs/repair_trees_routed.rst` and `runs/wire_estimates.rst` reached 10,092 to 10,878 on release 1.2's RTL and were not kept | `make layout-report` |
| virus power | at least 1.3 times sustained standard-cell power | 1.18 (34.27 against 29.01 mW), missed | `make own-power` |
| idle power | at most 15% of sustained standard-cell power | 8.7% (2.53 against 29.01 mW) | `make own-power` |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 0.60% on VDD (7.22 mV), 0.53% on VSS (6.33 mV), with every SRAM port accessed each cycle (138.25 mW) | sign-off ir, `doc/power_integrity.rst` |
| grid current density | the technology LEF's DC limits at 1.25 times virus power | nothing over its limit, least margin 42.6% (Metal1 rail) | `make own-checks` |
| core clock skew | 0.6 ns | 0.457 ns slow in shift and capture, 0.409 ns in func and bist, 0.197 ns fast | `make own-checks` |
| scan chains | 8, shifting through | 8 chains shift through at 25 MHz | `make own-checks` |
| memory BIST | passes in simulation on the final netlist | March C- on all nine SRAMs passes from four start states | sign-off gatesim, bench `+test=bist` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | sign-off coverage |
| DRC, LVS | clean, with fill and seal ring | 0 DRC markers with the kit's extra rules and density rules (869 Pad.fR markers inside the kit's pads noted and listed in `doc/pad_markers.rst`), LVS clean | sign-off drc and lvs |
| antennas | the kit's antenna deck on the chip GDS, no marker | 0 markers in all 31 rules; the router's own check left none after routing | `make own-checks` |

Open items and misses stand in `signoff/pending`. The run table is
`runs/README.rst`.

## RTL freeze

The RTL is frozen from the link receivers' clock gates on (the run record
"Idle power: clock gates in the link receivers"). A later RTL change needs a
reason from a report, a review or a failing test. The outline is fixed with
it: a square die of 2,933.28 um (8.60 mm2) around a core of 2,147.04 um,
sized by the floorplan script for 52% utilization, which measured 53.1%
after placement at the freeze. Release 1.1 changed the RTL for power (the
run records "Virus power, third attempt" and "Clock gates by load
condition"), and the floorplan setting `FLOORPLAN_CORE_SIDE` keeps the
same outline, with 51.2% after placement and 53.8% on the final layout
as sign-off measures it, clock tree and hold buffers included.

## Hand-off views

`make views` writes the hand-off views of the final layout into
`build/views` and reads each one back. The target fails if a view is
missing or unreadable.

| view | read back against |
|---|---|
| chip GDS (`huacho_ccf.gds`) | KLayout: one top cell, the die's 2,933.28 um outline |
| LEF abstract (`huacho_ccf.lef`) | the router: the macro's size, and as many signal pins as the layout has ports |
| netlists (`huacho_ccf.v` without fill, decap, pad fillers, corners and bond pads; `huacho_ccf_physical.v` with them and the supplies) | the router: instance and port counts equal to the final database's |
| Liberty models (`huacho_ccf_slow.lib`, `_typ`, `_fast`) | the timer: the 51 signal ports, and a path from core_clk to result_data[0] that must be shortest at fast and longest at slow |
| SPEF (`huacho_ccf.nom.spef`) | the timer: netlist, kit libraries and parasitics with each mode's constraints at the slow corner, with setup and hold reported |
| SDC of each mode (`huacho_ccf_func.sdc`, `_shift`, `_capture`, `_bist`) | the timer: each mode on the netlist with the nominal parasitics at the slow corner |

Each Liberty model is written in a session of its own, because a model
written with several corners loaded takes the slow corner's delays. The
models come from the functional constraints without board drivers and
loads, on the nominal parasitics. They leave out the path exceptions that
end at the outputs (the false paths from bist_mode and the BIST status to
the result pads, and the result port's hold multicycle), so a model can
be tighter than the chip.

The kit's reference extraction rules give one corner, the nominal one,
which the flow and sign-off use, and `huacho_ccf.nom.spef` is that
extraction. The kit also ships min, nom and max rules derived with Magic,
and release 1.0 handed off their three extractions as well. They are no
longer delivered, because the rules themselves are wrong for this use.
Their tables give neighbouring wires on Metal2 to Metal5 about four
times the reference coupling (0.45 against 0.12 fF/um at the 0.21 um
minimum spacing). That is twice what Magic itself extracts with the
kit's deck, and four times a field solve of the same wires. On the final
layout their total capacitance came out 2.3 to 2.9 times the reference,
so even their min corner lay above the nominal, and timing on them
missed setup by 6.6 ns and hold by 1.0 ns. Wire resistance agreed with
the reference, within 1% at nom. The run record "Extraction corners of
the hand-off views" traces two nets by hand. The Liberty models of
every corner are built on the nominal parasitics, and no min or max
parasitics are handed off.

Not checked: the GDS against LVS or DRC outside sign-off, the LEF abstract
inside a parent design, the models against flat timing of the netlist, the
physical netlist in simulation, the test modes at the fast corner from
these views, and parasitics at any corner but the nominal.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pinout, bond pad exit markers, power integrity, release notes |
| `rtl/` | SystemVerilog, one module per file; `huacho_ccf` is the chip top with its pads |
| `model/` | reference model and the generator of the test cases |
| `tests/` | chip testbench, test cases, unit benches |
| `constraints/` | timing constraints for the modes func, shift, capture and bist |
| `flow/` | floorplan, pad ring, power grid, scan and flow settings |
| `scripts/` | floorplan, flow and timing checks, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The flow needs the installed design tools (see `tools/README.rst` for the
synthesis, place-and-route, simulation and equivalence tools and which step
each runs), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants, flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, pad ring, power grid, scan and placement |
| `make final`, `make chip-gds` | clock tree, routing, ECO stage and final report; chip GDS with seal ring and fill |
| `make signoff` | rebuilds everything to the chip GDS and runs the sign-off command on every check and mode, then `make own-checks` |
| `make own-checks` | the project's own checks: scan shift, unknown outputs after reset, BIST status pads, core clock skew, utilization, power ratios, grid current density, the kit's antenna deck on the chip GDS |
| `make layout-report` | cells by group, clock tree by level, hold cells and repair buffers by cause, sign-off slack and worst paths, from a named layout |
| `make hold-difference`, `make hold-cells` | the flow's hold slack against sign-off's, end by end; hold cells by stage |
| `make wire-rc` | wire resistance and capacitance a micron of the routed signal nets, from the routed length and the flow's extraction, beside the platform's estimates |
| `make pad-markers` | `doc/pad_markers.rst`: the bond pad exit markers that sign-off's drc run notes inside the kit's pads, by rule and by pad |
| `make power-workloads` | activity of the sustained, virus and idle runs on the final netlist, under `build/figures/power` |
| `make ir-maps` | drop maps of both rails from the sign-off run's ir results |
| `make views`, `make pinout` | hand-off views in `build/views`, each read back; `doc/pinout.rst` from the final layout |
| `make check-constraints` | the proofs behind the timing exceptions |
| `make timing`, `make congestion`, `make picture` | reports and picture of the last stage |
| `python3 model/gen_cases.py` | regenerates the test cases |

`build/` holds every result and is never committed.
