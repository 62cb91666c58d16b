// BIST done and fail at the result pads: once done is set, neither output
// changes until reset, and fail settled before done rose

module bist_status_check (
  input logic             clk,
  input logic             rst_n,
  input logic             bist_run,
  input logic [1:0][31:0] previous_rdata_a,
  input logic [1:0][31:0] previous_rdata_b,
  input logic [1:0][15:0] parent_rdata,
  input logic [1:0][63:0] box_rdata,
  input logic [1:0][31:0] intensity_rdata,
  input logic [63:0]      queue_rdata
);

  logic done;
  logic fail;

  ccf_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .done            (done),
    .fail            (fail),
    .bist_en         (),
    .single_men      (),
    .single_wen      (),
    .single_ren      (),
    .single_addr     (),
    .single_din      (),
    .two_port_a_men  (),
    .two_port_a_wen  (),
    .two_port_a_ren  (),
    .two_port_a_addr (),
    .two_port_a_din  (),
    .two_port_b_men  (),
    .two_port_b_wen  (),
    .two_port_b_ren  (),
    .two_port_b_addr (),
    .two_port_b_din  (),
    .previous_rdata_a(previous_rdata_a),
    .previous_rdata_b(previous_rdata_b),
    .parent_rdata    (parent_rdata),
    .box_rdata       (box_rdata),
    .intensity_rdata (intensity_rdata),
    .queue_rdata     (queue_rdata)
  );

  // Reset at the start, and then only as the pad gives it
  logic started_q = 1'b0;
  logic done_q;
  logic fail_q;

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    done_q    <= done;
    fail_q    <= fail;
  end

  always_ff @(posedge clk) begin
    if (started_q && rst_n && $past(rst_n)) begin
      if (done_q) begin
        assert (done);
        assert (fail == fail_q);
      end
    end
  end

endmodule
