// Result port: record FIFO, byte serializer and forwarded result clock.
// result_clk_q toggles on every core edge, and the output flops change on the edge at which
// it falls, so the host samples each byte on the rising edge of result_clk. The output flops
// and result_clk_q run on the free core clock, the FIFO and byte counter on the unit's gated
// clock. Cluster records that find the FIFO full are dropped; status records wait.
module ccf_result_tx (
  input  logic         free_clk,
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [127:0] rec,
  input  logic         rec_is_status,
  output logic         rec_ready,
  output logic         result_dropped_event,
  output logic         busy,

  output logic         result_clk,
  output logic         result_valid,
  output logic [7:0]   result_data
);

  logic         result_clk_q;
  logic         push_valid;
  logic         record_valid;
  logic [127:0] record;
  logic         fifo_full;
  logic         last_byte;
  logic         record_done;
  logic [3:0]   byte_index;
  logic [7:0]   next_byte;

  // Record FIFO
  assign push_valid = rec_valid && (!rec_is_status || !fifo_full);
  assign rec_ready = !fifo_full;

  ccf_fifo #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_record_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (push_valid),
    .push_priority  (1'b0),
    .push_data      (rec),
    .pop            (record_done),
    .head_valid     (record_valid),
    .head_data      (record),
    .full           (fifo_full),
    .overflow_event (result_dropped_event)
  );

  // Byte counter
  assign last_byte = (byte_index == 4'd15);
  assign record_done = result_clk_q && record_valid && last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
    end else if (result_clk_q && record_valid) begin
      byte_index <= byte_index + 1'b1;
    end
  end

  assign next_byte = record[8 * (15 - byte_index) +: 8];

  // Forwarded clock and output flops
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_clk_q <= 1'b0;
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      result_clk_q <= !result_clk_q;
      if (result_clk_q) begin
        result_valid <= record_valid;
        result_data <= record_valid ? next_byte : 8'd0;
      end
    end
  end

  sg13g2_buf_2 u_result_clk_buf (
    .A (result_clk_q),
    .X (result_clk)
  );

  assign busy = record_valid || result_dropped_event;

endmodule
