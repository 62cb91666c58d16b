// Unit bench of the classifier, result port and status counts together: counts in status records

`timescale 1ns / 1ps

module tb_status_record;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  // Matcher side, driven as the matcher drives it
  logic         match_valid = 1'b0;
  logic         match_ready;
  logic [98:0]  match_a = '0;
  logic [24:0]  match_overlap = '0;
  logic [13:0]  match_b_sum = '0;

  // Event flops of the other units
  logic         pool_empty_a_event = 1'b0;
  logic         pool_empty_b_event = 1'b0;
  logic         queue_full_event = 1'b0;
  logic         a_pending_full_event = 1'b0;
  logic         window_evicted_event = 1'b0;

  logic [79:0]  snapshot;
  logic         rec_valid;
  logic [127:0] rec;
  logic         rec_is_status;
  logic         rec_ready;
  logic         classifier_busy;
  logic         result_dropped_event;
  logic         result_busy;
  logic         result_clk;
  logic         result_valid;
  logic [7:0]   result_data;

  int           errors = 0;

  ccf_classifier u_classifier (
    .clk             (clk),
    .rst_n           (rst_n),
    .match_valid     (match_valid),
    .match_ready     (match_ready),
    .match_a         (match_a),
    .match_overlap   (match_overlap),
    .match_b_sum     (match_b_sum),
    .match_threshold (8'd128),
    .snapshot        (snapshot),
    .rec_valid       (rec_valid),
    .rec             (rec),
    .rec_is_status   (rec_is_status),
    .rec_ready       (rec_ready),
    .busy            (classifier_busy)
  );

  ccf_result_tx u_result_tx (
    .free_clk             (clk),
    .clk                  (clk),
    .rst_n                (rst_n),
    .rec_valid            (rec_valid),
    .rec                  (rec),
    .rec_is_status        (rec_is_status),
    .rec_ready            (rec_ready),
    .result_dropped_event (result_dropped_event),
    .busy                 (result_busy),
    .result_clk           (result_clk),
    .result_valid         (result_valid),
    .result_data          (result_data)
  );

  ccf_status u_status (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_a_overflow_gray (8'd0),
    .link_b_overflow_gray (8'd0),
    .link_a_error_gray    (8'd0),
    .link_b_error_gray    (8'd0),
    .pool_empty_a_event   (pool_empty_a_event),
    .pool_empty_b_event   (pool_empty_b_event),
    .queue_full_event     (queue_full_event),
    .a_pending_full_event (a_pending_full_event),
    .result_dropped_event (result_dropped_event),
    .window_evicted_event (window_evicted_event),
    .snapshot             (snapshot)
  );

  // Cycle count and what the result port does in each cycle
  int cycle = 0;
  int dropped = 0;
  int last_drop_cycle = -10;
  int status_push_cycle = -10;
  int clusters_taken = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && rec_valid && !rec_is_status) begin
      if (rec_ready) begin
        clusters_taken++;
      end else begin
        dropped++;
        last_drop_cycle = cycle;
      end
    end
    if (rst_n && rec_valid && rec_is_status && rec_ready) begin
      status_push_cycle = cycle;
    end
  end

  // Host side, sampling on the rising edge of result_clk
  logic [127:0] assembly;
  int           byte_count = 0;
  logic [127:0] received [$];

  always @(posedge result_clk) begin
    if (result_valid) begin
      assembly = {assembly[119:0], result_data};
      byte_count++;
      if (byte_count == 16) begin
        received.push_back(assembly);
        byte_count = 0;
      end
    end
  end

  function automatic logic [7:0] byte_of(input logic [127:0] record, input int index);
    return record[8 * (15 - index) +: 8];
  endfunction

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    match_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    dropped = 0;
    clusters_taken = 0;
    last_drop_cycle = -10;
    status_push_cycle = -10;
    byte_count = 0;
    received.delete();
  endtask

  // One entry towards the classifier, held until it is taken. The matcher
  // lowers match_valid on the edge that takes an entry and raises it again
  // on the next edge at the earliest, so entries are one cycle apart plus
  // gap cycles.
  int token_cycle;

  task automatic offer(input logic [98:0] entry, input int gap);
    repeat (gap + 1) @(negedge clk);
    match_a = entry;
    match_valid = 1'b1;
    if (entry[98]) begin
      token_cycle = cycle;
    end
    while (!match_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    match_valid = 1'b0;
  endtask

  function automatic logic [98:0] cluster(input int column);
    return {1'b0, 2'd1, 8'(column), 8'(column + 1), 16'd0, 16'd0, 16'd2, 26'd200, 6'd40};
  endfunction

  function automatic logic [98:0] status_token();
    return {1'b1, 2'd1, 96'd0};
  endfunction

  task automatic wait_for_records(input int count);
    int cycles;
    cycles = 0;
    while (received.size() < count && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // A row of cluster records into the 4-record FIFO, the status token behind them
  int race_seen = 0;

  task automatic burst(input int clusters, input int gap);
    logic [127:0] status;
    int           status_drops;
    restart();
    for (int index = 0; index < clusters; index++) begin
      offer(cluster(10 * index), gap);
    end
    offer(status_token(), 0);
    wait_for_records(clusters_taken + 1);
    status_drops = dropped;
    if (received.size() != clusters_taken + 1 || clusters_taken + dropped != clusters) begin
      $display("FAIL burst of %0d, gap %0d: %0d records received, %0d taken, %0d dropped", clusters, gap, received.size(), clusters_taken, dropped);
      errors++;
      return;
    end
    status = received[received.size() - 1];
    if (status[127:126] != 2'b10) begin
      $display("FAIL burst of %0d, gap %0d: last record %h is not a status record", clusters, gap, status);
      errors++;
      return;
    end
    if (last_drop_cycle == token_cycle - 1 && status_push_cycle == token_cycle + 1) begin
      race_seen++;
      $display("burst of %0d, gap %0d: drop in cycle %0d, token at the classifier in %0d, status record into the FIFO in %0d", clusters, gap, last_drop_cycle, token_cycle, status_push_cycle);
    end
    if (byte_of(status, 9) != 8'(status_drops)) begin
      $display("FAIL burst of %0d, gap %0d: result dropped %0d, %0d cluster records dropped before the status record", clusters, gap, byte_of(status, 9), status_drops);
      errors++;
    end
  endtask

  // An event flop of another unit set in the cycle the token reaches the classifier
  task automatic late_event(input string name, input int position);
    logic [127:0] status;
    restart();
    @(negedge clk);
    match_a = status_token();
    match_valid = 1'b1;
    case (position)
      5: pool_empty_a_event = 1'b1;
      6: pool_empty_b_event = 1'b1;
      7: queue_full_event = 1'b1;
      8: a_pending_full_event = 1'b1;
      default: window_evicted_event = 1'b1;
    endcase
    @(negedge clk);
    {pool_empty_a_event, pool_empty_b_event, queue_full_event, a_pending_full_event, window_evicted_event} = '0;
    while (!match_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    match_valid = 1'b0;
    wait_for_records(1);
    if (received.size() != 1) begin
      $display("FAIL %s: no status record", name);
      errors++;
      return;
    end
    status = received[0];
    if (byte_of(status, position) != 8'd1) begin
      $display("FAIL %s: count %0d in the status record, expected 1", name, byte_of(status, position));
      errors++;
    end else begin
      $display("pass %s: counted in the status record formed in its cycle", name);
    end
  endtask

  initial begin
    // The frame's last cluster record dropped in the cycle before the token arrives
    for (int clusters = 5; clusters <= 24; clusters++) begin
      for (int gap = 0; gap <= 9; gap++) begin
        burst(clusters, gap);
      end
    end
    if (race_seen == 0) begin
      $display("FAIL no burst dropped a record in the cycle before the token arrived");
      errors++;
    end else begin
      $display("bursts of 5 to 24 records: %0d with the drop in the cycle before the token, %0d failures", race_seen, errors);
    end

    late_event("pool empty A", 5);
    late_event("pool empty B", 6);
    late_event("queue full", 7);
    late_event("A pending full", 8);
    late_event("window evicted", 10);

    if (errors == 0) begin
      $display("PASS tb_status_record");
    end else begin
      $display("FAIL tb_status_record: %0d errors", errors);
      $error("tb_status_record failed");
    end
    $finish;
  end

endmodule
