// Reset synchronizer with scan bypass

module ccf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_in,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= release_in;
      stage2_q <= stage1_q;
    end
  end

  // In scan mode the tester drives every reset straight from the pad.
  ccf_clock_mux u_bypass (
    .clk0   (stage2_q),
    .clk1   (rst_n),
    .select (scan_mode),
    .clk_out(sync_rst_n)
  );

endmodule
