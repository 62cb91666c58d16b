# huacho-ccf

huacho-ccf is a two-channel cluster fuser for a laser wafer inspector. It
takes the thresholded runs of two scatter detectors over two 16-bit links,
joins each channel's runs into clusters by union-find labeling, compares
every closed channel-A cluster with a window of recent channel-B clusters,
and sends one record per A cluster (particle, pattern or unmatched) to the
host. It is a flat IHP SG13G2 chip at 115 MHz with nine SRAMs and a ring of
70 pads.

![Placed chip: pad ring, nine SRAMs and the core cells](runs/layout.png)

The design is not signed off. It has been synthesized at full size and
placed; the clock tree, routing, GDS and the whole sign-off run have not
been completed yet, so several targets below are still unmeasured.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.696 ns) | core_clk setup slack +0.53 ns at placement, ideal clocks | `runs/placement_scan_mux.rst` |
| worst placed setup slack | no worse than -0.43 ns (5% of the period) | -0.30 ns (result outputs against the forwarded clock, before its tree) | `runs/placement_scan_mux.rst` |
| size | about 31,000 cells | 69,024 logic cells at WINDOW_DEPTH 8 (80,360 at 16); missed | `runs/first_synthesis.rst`, `runs/placement_scan_mux.rst` |
| SRAMs and pads | 9 SRAMs, 70 pads | 9 SRAMs, 70 pads | `runs/first_placement.rst` |
| core utilization | 52% | 50.6% at the floorplan, 53% after placement | `runs/first_placement.rst` |
| link throughput | one run every two core cycles a channel (57.0 runs/us or more) | 57.27 runs/us | bench `+test=capacity` |
| sustained workload | 50 M runs/s a channel | 49.5 runs/us delivered and processed | bench `+test=sustained` |
| virus power | at least 1.3 times sustained standard-cell power | not measured yet | |
| idle power | at most 15% of sustained standard-cell power | not measured yet | |
| static IR drop | 24 mV (2%) at 1.25 times virus power | not measured yet | |
| core clock skew | 0.6 ns | not measured yet (no clock tree) | |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.2% lines, 98.2% branches | `signoff run --only coverage` |

Open items and misses stand in `signoff/pending`. The run table is
`runs/README.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review |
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
| `make timing`, `make congestion`, `make picture` | reports and picture of the last stage |
| `python3 model/gen_cases.py` | regenerates the test cases |

`build/` holds every result and is never committed.
