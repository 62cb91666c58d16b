# huacho_ccf functional mode

# Core clock
# 115 MHz to the half picosecond, so that the divided result clock stays
# within its 17.391 ns
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clocks
create_clock -name link_a_clk -period 10.0 [get_ports link_a_clk]
create_clock -name link_b_clk -period 10.0 [get_ports link_b_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {link_a_clk link_b_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_a_clk link_b_clk}]

# Result clock
# The divided clock is defined on the buffer after result_clk_q, since the
# tree builder stops on a generated clock at the divider's own output.
create_generated_clock -name result_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_result_tx.u_result_clk_buf/X]
# Forwarded copy at the pad, which the result outputs are timed against
create_generated_clock -name result_clk_pin -source [get_pins u_core.u_result_tx.u_result_clk_buf/X] \
  -combinational [get_ports result_clk]
set_clock_uncertainty -setup 0.522 [get_clocks {result_clk result_clk_pin}]
set_clock_uncertainty -hold 0.05 [get_clocks {result_clk result_clk_pin}]
# Before the tree is built the forwarded clock would reach its pin with no
# delay, while the data pays for the output pad. It gets the delay of the
# divider, buffer and pad as ideal latency instead, which propagated clocks
# ignore.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 4.6 [get_clocks result_clk_pin]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Functional mode is scan_mode low. scan_en stays free, so that the shift
# paths are timed and hold-repaired in the flow that reads this file.
# bist_mode stays free too: held at 0 it would close the BIST unit's clock
# gate and leave the BIST flops and the SRAMs' BIST pins unclocked.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and board load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Link A inputs
set link_a_inputs [get_ports {link_a_valid link_a_data[*]}]
set_input_delay -clock link_a_clk -max 4.5 $link_a_inputs
set_input_delay -clock link_a_clk -min 1.0 $link_a_inputs

# Link B inputs
set link_b_inputs [get_ports {link_b_valid link_b_data[*]}]
set_input_delay -clock link_b_clk -max 4.5 $link_b_inputs
set_input_delay -clock link_b_clk -min 1.0 $link_b_inputs

# Reset and test pins
set test_inputs [get_ports {rst_n scan_mode scan_en bist_mode}]
set_input_delay -clock core_clk -max 4.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# Result outputs
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay -clock result_clk_pin -max 7.0 $result_outputs
set_output_delay -clock result_clk_pin -min 0.0 $result_outputs

# Result port launch edge
# The output flops load only on the core edge at which result_clk falls
# (proved by make check-constraints). Hold is therefore judged against the
# rising edge half a result period earlier, not the one that coincides with
# a core edge at which the outputs never change.
set result_flops [get_cells {u_core.u_result_tx.result_valid* u_core.u_result_tx.result_data*}]
set_multicycle_path -hold 1 -from $result_flops -to $result_outputs

# BIST selection at the result pads
# bist_mode is left free above only to keep the BIST clock gate live. In this
# mode it is 0 throughout, because the tester changes it only while rst_n is
# low (interface, Test modes; the testbench asserts this), so no functional
# path starts at it. With it at 0 the BIST status flops cannot reach the
# result pads (proved by make check-constraints, mission_select). Both paths
# are timed in the bist mode.
set_false_path -from [get_ports bist_mode] -to $result_outputs
set_false_path -from [get_cells {u_core.u_mbist.done* u_core.u_mbist.fail*}] -to $result_outputs

# Link A and core crossings
# The Gray pointers, the synchronized counts, the FIFO words and the reset
# release cross between asynchronous clocks. Each path is held to 8 ns
# without clock latency, under the shorter of the two periods, so that a
# Gray word arrives whole within one cycle of either clock. Hold between
# the two clocks has no meaning and is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_a_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_a_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_a_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_a_clk]

# Link B and core crossings
# Bounded as on link A
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_b_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_b_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_b_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_b_clk]

# Scan inputs at the chain heads
# A link data pad reaches a core_clk flop only at the scan input of the
# first flop of its chain. In functional mode scan_en is 0 (interface, Test
# modes), so that flop never takes it; the shift and capture modes time
# the path against core_clk, and their hold needs some 2.5 ns of delay on
# it at the slow corner, more than the 8 ns bound above leaves behind a
# 4.5 ns input delay. The path keeps a bound of 16 ns, two link periods,
# as a crossing must, and hold stays cut as for every link to core path.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {link_a_data[*]}] -to [get_clocks core_clk]
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {link_b_data[*]}] -to [get_clocks core_clk]


# scan_en into the link domains
# In functional mode scan_en is 0, and its changes are timed in shift, where
# every domain runs on core_clk. There the link domains' scan enables need
# some 2.5 ns of delay behind the pad at the slow corner to hold, which the
# 8 ns crossing bound cannot carry behind a 4 ns input delay and the enable
# tree. The path keeps the 16 ns bound of the scan inputs above.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {link_a_clk link_b_clk}]
