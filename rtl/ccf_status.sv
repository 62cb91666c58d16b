// Saturating event counts for the status record
module ccf_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  link_a_overflow_gray,
  input  logic [7:0]  link_b_overflow_gray,
  input  logic [7:0]  link_a_error_gray,
  input  logic [7:0]  link_b_error_gray,

  input  logic        pool_empty_a_event,
  input  logic        pool_empty_b_event,
  input  logic        queue_full_event,
  input  logic        a_pending_full_event,
  input  logic        result_dropped_event,
  input  logic        window_evicted_event,

  output logic [79:0] snapshot
);

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Link domain counts
  logic [31:0] link_gray;
  logic [31:0] link_gray_sync;
  logic [7:0]  link_a_overflow;
  logic [7:0]  link_b_overflow;
  logic [7:0]  link_a_error;
  logic [7:0]  link_b_error;

  assign link_gray = {link_a_overflow_gray, link_b_overflow_gray, link_a_error_gray, link_b_error_gray};

  ccf_sync #(
    .WIDTH (32)
  ) u_link_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (link_gray),
    .data_out (link_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_a_overflow <= '0;
      link_b_overflow <= '0;
      link_a_error <= '0;
      link_b_error <= '0;
    end else begin
      link_a_overflow <= gray_to_binary(link_gray_sync[31:24]);
      link_b_overflow <= gray_to_binary(link_gray_sync[23:16]);
      link_a_error <= gray_to_binary(link_gray_sync[15:8]);
      link_b_error <= gray_to_binary(link_gray_sync[7:0]);
    end
  end

  // Core domain counts
  // The snapshot adds this cycle's events to the counts. Every event arrives from a flop one
  // cycle late, and the classifier can form a status record in the cycle after a drop.
  logic [5:0] events;
  logic [7:0] count [6];
  logic [7:0] count_next [6];

  assign events = {pool_empty_a_event, pool_empty_b_event, queue_full_event, a_pending_full_event, result_dropped_event, window_evicted_event};

  for (genvar index = 0; index < 6; index++) begin : g_count
    assign count_next[index] = (events[5 - index] && (count[index] != 8'hff)) ? count[index] + 1'b1 : count[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (events[5 - index]) begin
        count[index] <= count_next[index];
      end
    end
  end

  assign snapshot = {link_a_overflow, link_b_overflow, link_a_error, link_b_error, count_next[0], count_next[1], count_next[2], count_next[3], count_next[4], count_next[5]};

endmodule
