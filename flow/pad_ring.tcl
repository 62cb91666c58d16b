# Pad ring

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows, inside the seal ring and bond pads
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Each link clock pad sits in the middle of its data pads, so the capture
# flops of both halves see the same clock delay. Rows run bottom to top on
# west and east and left to right on north and south.
place_pads -row IO_WEST \
  u_pad_iovdd_0 \
  u_pad_link_a_data_0 u_pad_link_a_data_1 u_pad_link_a_data_2 u_pad_link_a_data_3 \
  u_pad_vdd_west_0 \
  u_pad_link_a_data_4 u_pad_link_a_data_5 u_pad_link_a_data_6 u_pad_link_a_data_7 \
  u_pad_link_a_clk u_pad_link_a_valid \
  u_pad_link_a_data_8 u_pad_link_a_data_9 u_pad_link_a_data_10 u_pad_link_a_data_11 \
  u_pad_vss_west_0 \
  u_pad_link_a_data_12 u_pad_link_a_data_13 u_pad_link_a_data_14 u_pad_link_a_data_15

place_pads -row IO_EAST \
  u_pad_iovss_0 \
  u_pad_link_b_data_0 u_pad_link_b_data_1 u_pad_link_b_data_2 u_pad_link_b_data_3 \
  u_pad_vdd_east_0 \
  u_pad_link_b_data_4 u_pad_link_b_data_5 u_pad_link_b_data_6 u_pad_link_b_data_7 \
  u_pad_link_b_clk u_pad_link_b_valid \
  u_pad_link_b_data_8 u_pad_link_b_data_9 u_pad_link_b_data_10 u_pad_link_b_data_11 \
  u_pad_vss_east_0 \
  u_pad_link_b_data_12 u_pad_link_b_data_13 u_pad_link_b_data_14 u_pad_link_b_data_15

place_pads -row IO_NORTH \
  u_pad_vdd_north_0 u_pad_iovss_1 u_pad_vss_north_0 \
  u_pad_result_data_7 u_pad_result_data_6 u_pad_result_data_5 u_pad_result_data_4 \
  u_pad_result_clk u_pad_result_valid \
  u_pad_result_data_3 u_pad_result_data_2 u_pad_result_data_1 u_pad_result_data_0 \
  u_pad_vdd_north_1 u_pad_iovdd_1 u_pad_vss_north_1

place_pads -row IO_SOUTH \
  u_pad_vdd_south_0 u_pad_iovdd_2 u_pad_vss_south_0 \
  u_pad_scan_mode u_pad_rst_n u_pad_core_clk u_pad_scan_en u_pad_bist_mode \
  u_pad_vdd_south_1 u_pad_iovss_2 u_pad_vss_south_1 u_pad_iovdd_3

# corners and filler
place_corners sg13g2_Corner
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads and the chip's pins on them
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
place_io_terminals u_pad_*/pad

remove_io_rows
