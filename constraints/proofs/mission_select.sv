// Result pads in the functional mode: with scan_mode and bist_mode at 0 they
// show the result port's own outputs, whatever the BIST status flops hold

module mission_select_check (
  input logic       core_clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       link_a_clk,
  input logic       link_b_clk,
  input logic       function_result_valid,
  input logic [7:0] function_result_data,
  input logic       bist_done,
  input logic       bist_fail
);

  logic       result_valid;
  logic [7:0] result_data;

  ccf_test_ctrl u_test_ctrl (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_mode             (1'b0),
    .scan_en               (scan_en),
    .bist_mode             (1'b0),
    .link_a_clk            (link_a_clk),
    .link_b_clk            (link_b_clk),
    .function_result_valid (function_result_valid),
    .function_result_data  (function_result_data),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .link_a_domain_clk     (),
    .link_b_domain_clk     (),
    .core_rst_n            (),
    .link_a_rst_n          (),
    .link_b_rst_n          (),
    .clock_gate_test_enable(),
    .bist_run              (),
    .result_valid          (result_valid),
    .result_data           (result_data)
  );

  always_comb begin
    assert (result_valid == function_result_valid);
    assert (result_data == function_result_data);
  end

endmodule

// Kit cells, by their Liberty functions
module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule
