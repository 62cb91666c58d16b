// Test mode control: clock and reset selection, scan-out placeholders and the result pad mux

module ccf_test_ctrl (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       bist_mode,
  input  logic       link_a_clk,
  input  logic       link_b_clk,
  input  logic       function_result_valid,
  input  logic [7:0] function_result_data,
  input  logic       bist_done,
  input  logic       bist_fail,
  output logic       link_a_domain_clk,
  output logic       link_b_domain_clk,
  output logic       core_rst_n,
  output logic       link_a_rst_n,
  output logic       link_b_rst_n,
  output logic       clock_gate_test_enable,
  output logic       bist_run,
  output logic       result_valid,
  output logic [7:0] result_data
);

  // Mode decode
  assign clock_gate_test_enable = scan_en & scan_mode;
  assign bist_run               = bist_mode & ~scan_mode;

  // Link clocks
  ccf_clock_mux u_link_a_clock_mux (
    .clk0   (link_a_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk_out(link_a_domain_clk)
  );

  ccf_clock_mux u_link_b_clock_mux (
    .clk0   (link_b_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk_out(link_b_domain_clk)
  );

  // Resets
  logic link_release;

  ccf_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .release_in(1'b1),
    .scan_mode (scan_mode),
    .sync_rst_n(core_rst_n)
  );

  // The link domains stay in reset during BIST, so that no link word reaches the core.
  assign link_release = core_rst_n & ~bist_run;

  ccf_reset_sync u_reset_link_a (
    .clk       (link_a_domain_clk),
    .rst_n     (rst_n),
    .release_in(link_release),
    .scan_mode (scan_mode),
    .sync_rst_n(link_a_rst_n)
  );

  ccf_reset_sync u_reset_link_b (
    .clk       (link_b_domain_clk),
    .rst_n     (rst_n),
    .release_in(link_release),
    .scan_mode (scan_mode),
    .sync_rst_n(link_b_rst_n)
  );

  // Scan chain ends, connected by the scan stitching step
  logic [7:0] scan_out;

  sg13g2_buf_1 u_scan_out_0 (.A(1'b0), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_out_1 (.A(1'b0), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_out_2 (.A(1'b0), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_out_3 (.A(1'b0), .X(scan_out[3]));
  sg13g2_buf_1 u_scan_out_4 (.A(1'b0), .X(scan_out[4]));
  sg13g2_buf_1 u_scan_out_5 (.A(1'b0), .X(scan_out[5]));
  sg13g2_buf_1 u_scan_out_6 (.A(1'b0), .X(scan_out[6]));
  sg13g2_buf_1 u_scan_out_7 (.A(1'b0), .X(scan_out[7]));

  // Result pads
  // The scan outputs pass through kit mux cells, so that holding scan_mode at 0
  // blocks every path from a chain end to a result pad.
  logic       mission_valid;
  logic [7:0] mission_data;

  assign mission_valid = bist_mode ? 1'b0 : function_result_valid;
  assign mission_data  = bist_mode ? {6'd0, bist_fail, bist_done} : function_result_data;

  ccf_test_mux u_result_valid_mux (
    .data0   (mission_valid),
    .data1   (1'b0),
    .select  (scan_mode),
    .data_out(result_valid)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_result_mux
    ccf_test_mux u_mux (
      .data0   (mission_data[bit_index]),
      .data1   (scan_out[bit_index]),
      .select  (scan_mode),
      .data_out(result_data[bit_index])
    );
  end

endmodule
