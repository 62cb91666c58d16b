# huacho_ccf scan shift mode

# Core clock
# In scan mode the link domains take core_clk through their clock muxes, so
# this is the only clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Scan mode selects core_clk for every domain and the raw reset
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free and timed as data. It changes 0 to 4 ns after the
# last shift edge and after the capture edge, so its paths into every scan
# enable and clock-gate test enable must hold against the same edge at the
# leaves, which the link domains see some 3.5 ns after the pin through
# their clock muxes. With scan_en free the functional paths are timed at
# the shift period too, as in capture.

# Link clocks and valid pins
# The tester holds the link clocks and valid pins low in scan modes. The
# clock muxes then pass core_clk alone, and the receivers take no word
# during capture.
set_case_analysis 0 [get_ports link_a_clk]
set_case_analysis 0 [get_ports link_b_clk]
set_case_analysis 0 [get_ports link_a_valid]
set_case_analysis 0 [get_ports link_b_valid]

# Drivers and tester load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
  [get_ports {core_clk rst_n scan_mode scan_en bist_mode link_a_data[*] link_b_data[*]}]
set_load 10.0 [all_outputs]

# Scan inputs and link data pads
set link_inputs [get_ports {link_a_data[*] link_b_data[*]}]
set_input_delay -clock core_clk -max 4.0 $link_inputs
set_input_delay -clock core_clk -min 0.0 $link_inputs

# Reset and test pins
set test_inputs [get_ports {rst_n scan_mode scan_en bist_mode}]
set_input_delay -clock core_clk -max 4.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs

# Scan outputs and result pads
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay -clock core_clk -max 4.0 $result_outputs
set_output_delay -clock core_clk -min 0.0 $result_outputs

# Forwarded clock pad, timed as the other result pads
set_output_delay -clock core_clk -max 4.0 [get_ports result_clk]
set_output_delay -clock core_clk -min 0.0 [get_ports result_clk]
