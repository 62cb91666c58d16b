// huacho-ccf chip top: pad ring and core

module huacho_ccf (
  input  wire core_clk,
  input  wire rst_n,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire bist_mode,
  input  wire link_a_clk,
  input  wire link_a_valid,
  input  wire [15:0] link_a_data,
  input  wire link_b_clk,
  input  wire link_b_valid,
  input  wire [15:0] link_b_data,
  output wire result_clk,
  output wire result_valid,
  output wire [7:0] result_data
);

  // core side of the signal pads
  wire core_clk_core;
  wire rst_n_core;
  wire scan_mode_core;
  wire scan_en_core;
  wire bist_mode_core;
  wire link_a_clk_core;
  wire link_a_valid_core;
  wire [15:0] link_a_data_core;
  wire link_b_clk_core;
  wire link_b_valid_core;
  wire [15:0] link_b_data_core;
  wire result_clk_core;
  wire result_valid_core;
  wire [7:0] result_data_core;

  // clock, reset and test pads
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode), .p2c(scan_mode_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_core));

  // link A pads
  (* keep *) sg13g2_IOPadIn u_pad_link_a_clk (.pad(link_a_clk), .p2c(link_a_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_valid (.pad(link_a_valid), .p2c(link_a_valid_core));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_0 (.pad(link_a_data[0]), .p2c(link_a_data_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_1 (.pad(link_a_data[1]), .p2c(link_a_data_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_2 (.pad(link_a_data[2]), .p2c(link_a_data_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_3 (.pad(link_a_data[3]), .p2c(link_a_data_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_4 (.pad(link_a_data[4]), .p2c(link_a_data_core[4]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_5 (.pad(link_a_data[5]), .p2c(link_a_data_core[5]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_6 (.pad(link_a_data[6]), .p2c(link_a_data_core[6]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_7 (.pad(link_a_data[7]), .p2c(link_a_data_core[7]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_8 (.pad(link_a_data[8]), .p2c(link_a_data_core[8]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_9 (.pad(link_a_data[9]), .p2c(link_a_data_core[9]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_10 (.pad(link_a_data[10]), .p2c(link_a_data_core[10]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_11 (.pad(link_a_data[11]), .p2c(link_a_data_core[11]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_12 (.pad(link_a_data[12]), .p2c(link_a_data_core[12]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_13 (.pad(link_a_data[13]), .p2c(link_a_data_core[13]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_14 (.pad(link_a_data[14]), .p2c(link_a_data_core[14]));
  (* keep *) sg13g2_IOPadIn u_pad_link_a_data_15 (.pad(link_a_data[15]), .p2c(link_a_data_core[15]));

  // link B pads
  (* keep *) sg13g2_IOPadIn u_pad_link_b_clk (.pad(link_b_clk), .p2c(link_b_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_valid (.pad(link_b_valid), .p2c(link_b_valid_core));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_0 (.pad(link_b_data[0]), .p2c(link_b_data_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_1 (.pad(link_b_data[1]), .p2c(link_b_data_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_2 (.pad(link_b_data[2]), .p2c(link_b_data_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_3 (.pad(link_b_data[3]), .p2c(link_b_data_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_4 (.pad(link_b_data[4]), .p2c(link_b_data_core[4]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_5 (.pad(link_b_data[5]), .p2c(link_b_data_core[5]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_6 (.pad(link_b_data[6]), .p2c(link_b_data_core[6]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_7 (.pad(link_b_data[7]), .p2c(link_b_data_core[7]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_8 (.pad(link_b_data[8]), .p2c(link_b_data_core[8]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_9 (.pad(link_b_data[9]), .p2c(link_b_data_core[9]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_10 (.pad(link_b_data[10]), .p2c(link_b_data_core[10]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_11 (.pad(link_b_data[11]), .p2c(link_b_data_core[11]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_12 (.pad(link_b_data[12]), .p2c(link_b_data_core[12]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_13 (.pad(link_b_data[13]), .p2c(link_b_data_core[13]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_14 (.pad(link_b_data[14]), .p2c(link_b_data_core[14]));
  (* keep *) sg13g2_IOPadIn u_pad_link_b_data_15 (.pad(link_b_data[15]), .p2c(link_b_data_core[15]));

  // result pads
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_clk (.pad(result_clk), .c2p(result_clk_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_valid (.pad(result_valid), .c2p(result_valid_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_0 (.pad(result_data[0]), .c2p(result_data_core[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_1 (.pad(result_data[1]), .c2p(result_data_core[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_2 (.pad(result_data[2]), .c2p(result_data_core[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_3 (.pad(result_data[3]), .c2p(result_data_core[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_4 (.pad(result_data[4]), .c2p(result_data_core[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_5 (.pad(result_data[5]), .c2p(result_data_core[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_6 (.pad(result_data[6]), .c2p(result_data_core[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_result_data_7 (.pad(result_data[7]), .c2p(result_data_core[7]));

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();

  // pad ring supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();

  ccf_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .scan_mode(scan_mode_core),
    .scan_en(scan_en_core),
    .bist_mode(bist_mode_core),
    .link_a_clk(link_a_clk_core),
    .link_a_valid(link_a_valid_core),
    .link_a_data(link_a_data_core),
    .link_b_clk(link_b_clk_core),
    .link_b_valid(link_b_valid_core),
    .link_b_data(link_b_data_core),
    .result_clk(result_clk_core),
    .result_valid(result_valid_core),
    .result_data(result_data_core)
  );

endmodule
