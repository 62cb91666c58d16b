# huacho-ccf: limits from the requirements (IHP SG13G2 chip, 115 MHz core)
kind = "block"
kit = "ihp-sg13g2"

# the requirements estimate 31,000 cells; the first synthesis counted about
# 70,000 logic cells at the smallest window depth, so synthesis is held
# within 1.5 times this setting
cells = 62000

# 2% (24 mV) at 1.25 times virus power, so 1.6% at the virus run's own power
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[routing]
top_layer = "TopMetal2"

# chip GDS with seal ring and fill
[decks]
density = true

# core clock: 115 MHz in func and bist, 25 MHz in shift and capture
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# link clocks, forwarded with the data
[[timing.clock]]
name = "link_a_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_b_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# result clock, core_clk divided by 2 and forwarded wherever the divider runs
[[timing.clock]]
name = "result_clk"
modes = ["func", "bist"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.522]

# link A and B inputs against their forwarded clocks
[[timing.port]]
name = "link_a_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_a_valid"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_b_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_b_valid"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

# result outputs against the forwarded result clock, into 10 pF
[[timing.port]]
name = "result_data*"
modes = ["func"]
output_ns = [0.0, 7.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "result_valid"
modes = ["func"]
output_ns = [0.0, 7.0]
load_ff = 10000
against = "pin"

# reset and test pins against core_clk, in every mode
[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_mode"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "bist_mode"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

# shared pads as test pins: scan in on the links, scan out and BIST status on the result pads
[[timing.port]]
name = "link_a_data*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_b_data*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "result_data*"
modes = ["shift", "capture", "bist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "result_valid"
modes = ["shift", "capture", "bist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# the result clock pad as a test output in the scan modes
[[timing.port]]
name = "result_clk"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

# board load on the forwarded clock, and drivers on the clock pads
[[timing.port]]
name = "result_clk"
modes = ["func", "bist"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "core_clk"
modes = ["func", "shift", "capture", "bist"]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_a_clk"
modes = ["func"]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "link_b_clk"
modes = ["func"]
driver = "sg13g2_buf_4"
against = "pin"

# one run every two core cycles a channel: the capacity run prints FIGURE runs_per_us
[[goal]]
figure = "bench_runs_per_us"
min = 57.0

# outline fixed at RTL freeze: square die of 2,933.28 um around a core
# sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 8604200
