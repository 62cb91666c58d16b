// Unit bench of the matcher with hand-worked window cases

`timescale 1ns / 1ps

module tb_matcher #(
  parameter int DEPTH = 16
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  // Queue models
  logic [98:0] a_queue [$];
  logic [63:0] b_queue [$];

  logic        a_head_valid = 1'b0;
  logic [98:0] a_head = '0;
  logic        a_pop;
  logic        b_head_valid = 1'b0;
  logic [63:0] b_head = '0;
  logic        b_empty = 1'b1;
  logic        b_pop;

  logic [1:0]  a_frame = '0;
  logic [15:0] a_rows = '0;
  logic        a_started = 1'b0;
  logic [1:0]  b_frame = '0;
  logic [15:0] b_rows = '0;
  logic        b_started = 1'b0;
  logic [2:0]  row_tolerance = 3'd2;
  logic [5:0]  window_size = 6'(DEPTH);

  logic        match_valid;
  logic        match_ready = 1'b0;
  logic [98:0] match_a;
  logic [24:0] match_overlap;
  logic [13:0] match_b_sum;
  logic        window_evicted_event;
  logic        busy;

  int          errors = 0;
  int          evictions = 0;

  ccf_matcher #(
    .WINDOW_DEPTH (DEPTH)
  ) u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .a_head_valid         (a_head_valid),
    .a_head               (a_head),
    .a_pop                (a_pop),
    .b_head_valid         (b_head_valid),
    .b_head               (b_head),
    .b_empty              (b_empty),
    .b_pop                (b_pop),
    .a_progress_frame     (a_frame),
    .a_progress_rows      (a_rows),
    .a_progress_started   (a_started),
    .b_progress_frame     (b_frame),
    .b_progress_rows      (b_rows),
    .b_progress_started   (b_started),
    .row_tolerance        (row_tolerance),
    .window_size          (window_size),
    .match_valid          (match_valid),
    .match_ready          (match_ready),
    .match_a              (match_a),
    .match_overlap        (match_overlap),
    .match_b_sum          (match_b_sum),
    .window_evicted_event (window_evicted_event),
    .busy                 (busy)
  );

  // Pops on the edge, visible heads from the falling edge
  always @(posedge clk) begin
    if (a_pop) begin
      void'(a_queue.pop_front());
    end
    if (b_pop) begin
      void'(b_queue.pop_front());
    end
    if (window_evicted_event) begin
      evictions++;
    end
  end

  always @(negedge clk) begin
    a_head_valid = (a_queue.size() != 0);
    a_head = (a_queue.size() != 0) ? a_queue[0] : '0;
    b_head_valid = (b_queue.size() != 0);
    b_head = (b_queue.size() != 0) ? b_queue[0] : '0;
    b_empty = (b_queue.size() == 0);
  end

  // Stimulus helpers
  task automatic push_b(input int min_column, input int max_column, input int min_row, input int max_row, input int frame, input int sum);
    b_queue.push_back({8'(min_column), 8'(max_column), 16'(min_row), 16'(max_row), 2'(frame), 14'(sum)});
  endtask

  task automatic push_a(input int min_column, input int max_column, input int min_row, input int max_row, input int frame);
    a_queue.push_back({1'b0, 2'(frame), 8'(min_column), 8'(max_column), 16'(min_row), 16'(max_row), 16'd7, 26'd1000, 6'd3});
  endtask

  task automatic push_status(input int frame);
    a_queue.push_back({1'b1, 2'(frame), 96'd0});
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic restart(input bit started = 1'b1);
    rst_n = 1'b0;
    a_queue.delete();
    b_queue.delete();
    a_frame = '0;
    a_rows = '0;
    a_started = started;
    b_frame = '0;
    b_rows = '0;
    b_started = 1'b1;
    row_tolerance = 3'd2;
    window_size = 6'(DEPTH);
    evictions = 0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic expect_nothing(input string name, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (match_valid) begin
        $display("FAIL %s: unexpected result (overlap %0d, B sum %0d)", name, match_overlap, match_b_sum);
        errors++;
        return;
      end
    end
  endtask

  task automatic expect_match(input string name, input int overlap, input int b_sum);
    int cycles;
    cycles = 0;
    while (!match_valid && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (!match_valid) begin
      $display("FAIL %s: no result", name);
      errors++;
      return;
    end
    if (match_a[98] || match_overlap != 25'(overlap) || match_b_sum != 14'(b_sum)) begin
      $display("FAIL %s: overlap %0d B sum %0d status %0d, expected overlap %0d B sum %0d", name, match_overlap, match_b_sum, match_a[98], overlap, b_sum);
      errors++;
    end else begin
      $display("pass %s: overlap %0d B sum %0d", name, overlap, b_sum);
    end
    match_ready = 1'b1;
    @(negedge clk);
    match_ready = 1'b0;
  endtask

  task automatic expect_status(input string name, input int frame);
    int cycles;
    cycles = 0;
    while (!match_valid && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (!match_valid || !match_a[98] || match_a[97:96] != 2'(frame)) begin
      $display("FAIL %s: expected status token of frame %0d", name, frame);
      errors++;
    end else begin
      $display("pass %s: status token of frame %0d", name, frame);
    end
    match_ready = 1'b1;
    @(negedge clk);
    match_ready = 1'b0;
  endtask

  task automatic expect_count(input string name, input int actual, input int expected);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
      errors++;
    end else begin
      $display("pass %s: %0d", name, actual);
    end
  endtask

  initial begin
    // Compare waits for channel B to pass row m + 1 + D
    restart();
    push_b(10, 20, 5, 7, 0, 100);
    push_a(12, 18, 5, 7, 0);
    expect_nothing("basic, B at row 0", 20);
    b_rows = 16'd10;
    expect_nothing("basic, B ended row 9", 20);
    b_rows = 16'd11;
    expect_match("basic, B ended row 10", 21, 100);

    // Equal overlaps go to the older entry
    restart();
    b_rows = 16'd20;
    push_b(0, 9, 0, 1, 0, 11);
    push_b(5, 14, 0, 1, 0, 22);
    push_b(20, 29, 0, 1, 0, 33);
    push_a(5, 9, 0, 1, 0);
    expect_match("tie to the oldest", 10, 11);
    push_a(5, 14, 0, 1, 0);
    expect_match("larger overlap beats age", 20, 22);
    push_a(40, 49, 0, 1, 0);
    expect_match("no overlap is unmatched", 0, 0);

    // Frames
    restart();
    push_b(0, 9, 0, 3, 0, 1);
    push_b(0, 9, 0, 3, 1, 2);
    b_frame = 2'd1;
    b_rows = 16'd0;
    push_a(0, 9, 0, 3, 0);
    expect_match("frame 0 ignores the newer frame", 40, 1);
    expect_count("newer-frame entry left in queue", b_queue.size(), 1);
    push_a(0, 9, 0, 3, 1);
    b_rows = 16'd6;
    expect_nothing("frame 1 waits for B row 6", 20);
    b_rows = 16'd7;
    expect_match("frame 1 matches its own frame", 40, 2);
    b_frame = 2'd2;
    b_rows = 16'd100;
    push_a(0, 9, 0, 3, 2);
    expect_match("frame 2 without B clusters", 0, 0);
    b_frame = 2'd1;
    b_rows = 16'd0;
    push_b(0, 19, 0, 3, 0, 5);
    push_a(0, 19, 0, 3, 0);
    expect_match("frame 0 again after the wrap", 80, 5);

    // Window size
    restart();
    b_rows = 16'd100;
    push_b(0, 19, 0, 0, 0, 7);
    push_b(0, 9, 0, 0, 0, 8);
    push_b(0, 4, 0, 0, 0, 9);
    wait_cycles(10);
    window_size = 6'd2;
    push_a(0, 19, 0, 0, 0);
    expect_match("window size 2", 10, 8);
    window_size = 6'd3;
    push_a(0, 19, 0, 0, 0);
    expect_match("window size 3", 20, 7);
    window_size = 6'd0;
    push_a(0, 19, 0, 0, 0);
    expect_match("window size 0", 0, 0);
    window_size = 6'd1;
    push_a(0, 19, 0, 0, 0);
    expect_match("window size 1", 5, 9);

    restart();
    b_rows = 16'd100;
    push_b(0, 19, 0, 0, 0, 50);
    for (int entry = 1; entry < DEPTH; entry++) begin
      push_b(0, 0, 0, 0, 0, entry);
    end
    wait_cycles(DEPTH + 10);
    window_size = 6'd40;
    push_a(0, 19, 0, 0, 0);
    expect_match("window size 40 acts as the depth", 20, 50);
    window_size = 6'(DEPTH);
    push_a(0, 19, 0, 0, 0);
    expect_match("window size equal to the depth", 20, 50);
    window_size = 6'(DEPTH - 1);
    push_a(0, 19, 0, 0, 0);
    expect_match("window size one below the depth", 1, 1);
    window_size = 6'd63;
    push_b(0, 0, 0, 0, 0, 99);
    push_a(0, 19, 0, 0, 0);
    expect_match("oldest entry shifted out", 1, 1);

    // Row tolerance
    restart();
    push_b(0, 4, 10, 14, 0, 61);
    push_b(0, 9, 10, 15, 0, 62);
    b_rows = 16'd16;
    push_a(0, 9, 10, 12, 0);
    expect_match("D 2 loads max row m + 2", 15, 61);
    expect_count("max row m + 3 left in queue", b_queue.size(), 1);
    row_tolerance = 3'd3;
    push_a(0, 9, 10, 12, 0);
    expect_nothing("D 3 waits for B row 16", 20);
    b_rows = 16'd17;
    expect_match("D 3 loads max row m + 3", 30, 62);

    restart();
    row_tolerance = 3'd0;
    push_b(0, 9, 10, 12, 0, 71);
    push_b(0, 9, 10, 13, 0, 72);
    b_rows = 16'd14;
    push_a(0, 9, 10, 12, 0);
    expect_match("D 0 takes the same rows only", 30, 71);

    // Loads with no A cluster pending
    restart();
    a_rows = 16'd3;
    push_b(0, 9, 0, 3, 0, 81);
    push_b(0, 9, 0, 4, 0, 82);
    wait_cycles(10);
    expect_count("A ended 3 rows, D 2: rows up to 4 load", b_queue.size(), 0);
    push_b(0, 9, 0, 5, 0, 83);
    wait_cycles(10);
    expect_count("row 5 waits", b_queue.size(), 1);
    a_rows = 16'd4;
    wait_cycles(10);
    expect_count("row 5 loads after A row 3", b_queue.size(), 0);
    a_frame = 2'd1;
    a_rows = 16'd0;
    push_b(0, 9, 0, 40, 0, 84);
    push_b(0, 9, 0, 2, 1, 85);
    wait_cycles(10);
    expect_count("older frame loads, newer frame waits", b_queue.size(), 1);

    restart(1'b0);
    push_b(0, 9, 0, 0, 0, 1);
    wait_cycles(10);
    expect_count("nothing loads before A starts", b_queue.size(), 1);

    // Eviction count
    restart();
    b_rows = 16'd20;
    for (int entry = 1; entry <= DEPTH + 1; entry++) begin
      push_b(0, 0, 0, 5, 0, entry);
    end
    wait_cycles(5);
    expect_count("B rows 5 wait for A", b_queue.size(), DEPTH + 1);
    push_a(0, 0, 5, 5, 0);
    expect_match("tie to the oldest at the window end", 1, 2);
    wait_cycles(2);
    expect_count("eviction of an entry at the A row", evictions, 1);
    a_rows = 16'd20;
    for (int entry = 0; entry < 3; entry++) begin
      push_b(0, 0, 0, 10, 0, 100 + entry);
    end
    push_b(0, 0, 0, 30, 0, 200);
    wait_cycles(10);
    expect_count("row 30 waits for A row 28", b_queue.size(), 1);
    a_rows = 16'd29;
    wait_cycles(10);
    expect_count("evictions below A's last row not counted", evictions, 1);
    for (int entry = 0; entry < DEPTH; entry++) begin
      push_b(0, 0, 0, 30, 0, 300 + entry);
    end
    wait_cycles(DEPTH + 10);
    expect_count("eviction at A's last row counted", evictions, 2);
    a_frame = 2'd1;
    a_rows = 16'd0;
    push_b(0, 0, 0, 0, 1, 400);
    wait_cycles(10);
    expect_count("eviction of an older frame not counted", evictions, 2);

    // Status tokens keep their place
    restart();
    push_a(0, 9, 0, 3, 0);
    push_status(0);
    push_b(0, 9, 0, 3, 0, 91);
    expect_nothing("cluster ahead of the token waits", 20);
    b_frame = 2'd1;
    expect_match("cluster before status", 40, 91);
    expect_status("status after the cluster", 0);
    push_status(1);
    expect_status("lone status token", 1);

    if (errors == 0) begin
      $display("PASS tb_matcher");
    end else begin
      $display("FAIL tb_matcher: %0d errors", errors);
      $error("tb_matcher failed");
    end
    $finish;
  end

endmodule
