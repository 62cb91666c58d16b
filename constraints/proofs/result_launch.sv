// Result port launch edge: result_valid and result_data change only on the
// core edge at which result_clk falls

module result_launch_check (
  input logic         clk,
  input logic         rst_n,
  input logic         rec_valid,
  input logic [127:0] rec,
  input logic         rec_is_status
);

  logic       result_clk;
  logic       result_valid;
  logic [7:0] result_data;

  // The gated unit clock is taken as the free clock: the output flops
  // and the divider use only the free one.
  ccf_result_tx u_result_tx (
    .free_clk            (clk),
    .clk                 (clk),
    .rst_n               (rst_n),
    .rec_valid           (rec_valid),
    .rec                 (rec),
    .rec_is_status       (rec_is_status),
    .rec_ready           (),
    .result_dropped_event(),
    .busy                (),
    .result_clk          (result_clk),
    .result_valid        (result_valid),
    .result_data         (result_data)
  );

  // Reset at the start, and then only as the pad gives it
  logic       started_q = 1'b0;
  logic       result_clk_q;
  logic       result_valid_q;
  logic [7:0] result_data_q;

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    started_q      <= 1'b1;
    result_clk_q   <= result_clk;
    result_valid_q <= result_valid;
    result_data_q  <= result_data;
  end

  always_ff @(posedge clk) begin
    if (started_q && rst_n && $past(rst_n)) begin
      assert (result_clk == !result_clk_q);
      if (result_valid != result_valid_q || result_data != result_data_q) begin
        assert (result_clk_q && !result_clk);
      end
    end
  end

endmodule

// Function of the kit buffer after the divider
module sg13g2_buf_2 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
