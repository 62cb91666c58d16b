// Unit bench of the matcher with hand-worked window cases

`timescale 1ns / 1ps

module tb_matcher #(
  parameter int DEPTH = 16
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  // Queue models
  logic [100:0] a_queue [$];
  logic [63:0]  b_queue [$];

  logic         a_head_valid = 1'b0;
  logic [100:0] a_head = '0;
  logic         a_pop;
  logic        b_head_valid = 1'b0;
  logic [63:0] b_head = '0;
  logic        b_empty = 1'b1;
  logic        b_pop;

  logic [1:0]  a_close_frame = '0;
  logic [3:0]  a_close_count;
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

  // Entries popped from the A queue, for the check of each result's A word
  logic [100:0] popped [$];

  ccf_matcher #(
    .WINDOW_DEPTH (DEPTH)
  ) u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .a_close_frame        (a_close_frame),
    .a_close_count        (a_close_count),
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
      popped.push_back(a_queue.pop_front());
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
  // In the chip a B cluster reaches the queue's head some cycles after channel B's progress
  // has moved to its frame, so the cases move b_frame first.
  task automatic push_b(input int min_column, input int max_column, input int min_row, input int max_row, input int frame, input int sum);
    b_queue.push_back({8'(min_column), 8'(max_column), 16'(min_row), 16'(max_row), 2'(frame), 14'(sum)});
  endtask

  // A entries carry the frame count, whose low bits are the frame number
  task automatic push_a(input int min_column, input int max_column, input int min_row, input int max_row, input int count);
    a_queue.push_back({1'b0, 4'(count), 8'(min_column), 8'(max_column), 16'(min_row), 16'(max_row), 16'd7, 26'd1000, 6'd3});
  endtask

  task automatic push_status(input int count);
    a_queue.push_back({1'b1, 4'(count), 96'd0});
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // An A closure of the given frame number, with the count that the matcher gives it
  task automatic close_a(input int min_column, input int max_column, input int min_row, input int max_row, input int frame);
    a_close_frame = 2'(frame);
    #1;
    push_a(min_column, max_column, min_row, max_row, 32'(a_close_count));
  endtask

  // First frame markers after reset, one channel after the other or both in one cycle
  task automatic synchronize(input int a_first_frame, input int b_first_frame, input int order);
    if (order == 0) begin
      a_frame = 2'(a_first_frame);
      b_frame = 2'(b_first_frame);
      a_started = 1'b1;
      b_started = 1'b1;
    end else if (order == 1) begin
      a_frame = 2'(a_first_frame);
      a_started = 1'b1;
      wait_cycles(3);
      b_frame = 2'(b_first_frame);
      b_started = 1'b1;
    end else begin
      b_frame = 2'(b_first_frame);
      b_started = 1'b1;
      wait_cycles(3);
      a_frame = 2'(a_first_frame);
      a_started = 1'b1;
    end
    wait_cycles(3);
  endtask

  task automatic restart(input bit a_start = 1'b1, input bit b_start = 1'b1);
    rst_n = 1'b0;
    a_queue.delete();
    b_queue.delete();
    a_close_frame = '0;
    a_frame = '0;
    a_rows = '0;
    a_started = a_start;
    b_frame = '0;
    b_rows = '0;
    b_started = b_start;
    row_tolerance = 3'd2;
    window_size = 6'(DEPTH);
    evictions = 0;
    popped.delete();
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  // The result carries the A entry with the frame number in place of the count
  task automatic check_a_word(input string name);
    logic [100:0] entry;
    if (popped.size() == 0) begin
      $display("FAIL %s: result without a popped A entry", name);
      errors++;
      return;
    end
    entry = popped.pop_front();
    if (match_a != {entry[100], entry[97:0]}) begin
      $display("FAIL %s: A word %h, expected %h", name, match_a, {entry[100], entry[97:0]});
      errors++;
    end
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
    check_a_word(name);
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
    check_a_word(name);
    match_ready = 1'b1;
    @(negedge clk);
    match_ready = 1'b0;
  endtask

  task automatic wait_result(input string name);
    int cycles;
    cycles = 0;
    while (!match_valid && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (!match_valid) begin
      $display("FAIL %s: no result", name);
      errors++;
    end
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

    // Frames ordered by count, here within one wrap of the frame numbers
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
    wait_cycles(2);
    push_b(0, 19, 0, 3, 0, 5);
    push_a(0, 19, 0, 3, 4);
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
    b_frame = 2'd1;
    wait_cycles(2);
    push_b(0, 9, 0, 40, 0, 84);
    push_b(0, 9, 0, 2, 1, 85);
    wait_cycles(10);
    expect_count("older frame loads, newer frame waits", b_queue.size(), 1);

    restart(1'b0);
    push_b(0, 9, 0, 0, 0, 1);
    wait_cycles(10);
    expect_count("nothing loads before A starts", b_queue.size(), 1);

    // Nor before B has synchronized, with an A cluster pending
    restart(1'b1, 1'b0);
    push_b(0, 9, 0, 0, 0, 2);
    push_a(0, 9, 0, 0, 0);
    expect_nothing("no compare before B synchronizes", 20);
    expect_count("nothing loads before B synchronizes", b_queue.size(), 1);
    b_started = 1'b1;
    b_rows = 16'd10;
    expect_match("compare once B has synchronized", 10, 2);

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
    b_frame = 2'd1;
    wait_cycles(2);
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

    // Frame counts of A closures, read ahead of the count where the progress has not followed
    restart();
    a_frame = 2'd2;
    wait_cycles(2);
    a_close_frame = 2'd2;
    wait_cycles(1);
    expect_count("closure count in A's frame", 32'(a_close_count), 2);
    a_close_frame = 2'd3;
    wait_cycles(1);
    expect_count("closure count one frame ahead of the progress", 32'(a_close_count), 3);
    a_frame = 2'd3;
    wait_cycles(2);
    a_frame = 2'd0;
    wait_cycles(2);
    a_close_frame = 2'd0;
    wait_cycles(1);
    expect_count("closure count after the wrap", 32'(a_close_count), 4);
    a_frame = 2'd2;
    wait_cycles(2);
    a_close_frame = 2'd2;
    wait_cycles(1);
    expect_count("closure count after a skipped number", 32'(a_close_count), 6);

    // A step of either progress frame keeps the matcher busy until its count has followed, so
    // that the matcher's gate cannot miss it
    wait_cycles(2);
    expect_count("idle matcher not busy", 32'(busy), 0);
    b_frame = 2'd1;
    #1;
    expect_count("B frame step makes the matcher busy", 32'(busy), 1);
    wait_cycles(1);
    expect_count("busy ends once B's count has followed", 32'(busy), 0);
    a_frame = 2'd3;
    #1;
    expect_count("A frame step makes the matcher busy", 32'(busy), 1);
    wait_cycles(1);
    expect_count("busy ends once A's count has followed", 32'(busy), 0);

    // Frame counts share one origin when the first markers straddle the wrap, A on 3 and B on
    // 0 or A on 0 and B on 3, either channel first. A cluster in the frame numbered 0 on both
    // channels then matches.
    for (int order = 1; order <= 2; order++) begin
      restart(1'b0, 1'b0);
      synchronize(3, 0, order);
      a_frame = 2'd0;
      wait_cycles(2);
      push_b(10, 20, 0, 1, 0, 77);
      close_a(10, 20, 0, 1, 0);
      b_rows = 16'd10;
      expect_match((order == 1) ? "A syncs first on 3, B on 0" : "B syncs first on 0, A on 3", 22, 77);
    end

    for (int order = 1; order <= 2; order++) begin
      restart(1'b0, 1'b0);
      synchronize(0, 3, order);
      b_frame = 2'd0;
      wait_cycles(2);
      push_b(10, 20, 0, 1, 0, 78);
      close_a(10, 20, 0, 1, 0);
      b_rows = 16'd10;
      expect_match((order == 1) ? "A syncs first on 0, B on 3" : "B syncs first on 3, A on 0", 22, 78);
    end

    // Both in one cycle, A on 3 and B on 0
    restart(1'b0, 1'b0);
    synchronize(3, 0, 0);
    a_frame = 2'd0;
    wait_cycles(2);
    push_b(10, 20, 0, 1, 0, 80);
    close_a(10, 20, 0, 1, 0);
    b_rows = 16'd10;
    expect_match("both sync in one cycle on 3 and 0: one origin", 22, 80);

    // Both in one cycle two numbers apart, where A counts as the first, so B is two frames
    // ahead: A's cluster of frame 3 is compared at once, and frame 1 matches B's
    restart(1'b0, 1'b0);
    synchronize(3, 1, 0);
    close_a(50, 59, 0, 0, 3);
    expect_match("both sync in one cycle on 3 and 1: B two frames ahead", 0, 0);
    a_frame = 2'd0;
    wait_cycles(2);
    a_frame = 2'd1;
    wait_cycles(2);
    b_frame = 2'd2;
    wait_cycles(2);
    push_b(10, 20, 0, 1, 1, 81);
    close_a(10, 20, 0, 1, 1);
    expect_match("both sync in one cycle on 3 and 1: frame 1 matched", 22, 81);

    // A start keeps the matcher busy until the count has taken it, also on frame 0
    restart(1'b0, 1'b0);
    wait_cycles(2);
    expect_count("matcher idle before synchronization", 32'(busy), 0);
    a_started = 1'b1;
    #1;
    expect_count("A's start on frame 0 makes the matcher busy", 32'(busy), 1);
    wait_cycles(1);
    expect_count("busy ends once A has started", 32'(busy), 0);
    b_started = 1'b1;
    #1;
    expect_count("B's start on frame 0 makes the matcher busy", 32'(busy), 1);

    // A window entry four frames old is not matched (status tokens and frame moves retire it)
    restart();
    b_frame = 2'd1;
    push_b(10, 20, 1, 2, 0, 642);
    push_a(200, 210, 1, 1, 0);
    expect_match("four frames: frame 0 cluster apart from B", 0, 0);
    push_status(0);
    expect_status("four frames: status of frame 0", 0);
    for (int frame = 1; frame <= 3; frame++) begin
      a_frame = 2'(frame);
      b_frame = 2'(frame + 1);
      push_a(100, 100, 5, 5, frame);
      expect_match($sformatf("four frames: one-pixel cluster of frame %0d", frame), 0, 0);
      push_status(frame);
      expect_status($sformatf("four frames: status of frame %0d", frame), frame);
    end
    a_frame = 2'd0;
    b_frame = 2'd1;
    push_a(10, 20, 1, 2, 4);
    expect_match("entry four frames old not matched", 0, 0);

    // The same with channel A's progress as the only reference between the clusters
    restart();
    b_frame = 2'd1;
    push_b(10, 20, 1, 2, 0, 642);
    push_a(200, 210, 1, 1, 0);
    expect_match("progress only: frame 0 cluster", 0, 0);
    for (int frame = 1; frame <= 4; frame++) begin
      a_frame = 2'(frame);
      b_frame = 2'(frame + 1);
      wait_cycles(3);
    end
    push_a(10, 20, 1, 2, 4);
    expect_match("progress only: entry four frames old not matched", 0, 0);

    // An entry sixteen frames old, whose count has wrapped, is retired by the status tokens
    restart();
    b_frame = 2'd1;
    push_b(10, 20, 1, 2, 0, 642);
    push_a(200, 210, 1, 1, 0);
    for (int frame = 0; frame < 16; frame++) begin
      push_status(frame);
    end
    push_a(10, 20, 1, 2, 16);
    expect_match("wrapped: frame 0 cluster", 0, 0);
    for (int frame = 0; frame < 16; frame++) begin
      b_frame = 2'(frame + 2);
      expect_status($sformatf("wrapped: status of frame count %0d", frame), frame);
    end
    expect_match("entry sixteen frames old not matched", 0, 0);

    // A cluster of the next frame right behind one of the last, as when the status token
    // between them was dropped: the entries retire before its compare
    restart();
    a_frame = 2'd1;
    b_frame = 2'd2;
    wait_cycles(2);
    push_b(0, 9, 0, 0, 0, 61);
    push_a(50, 59, 0, 0, 0);
    push_a(0, 9, 0, 0, 1);
    expect_match("no token: frame 0 cluster apart from B", 0, 0);
    expect_match("no token: frame 1 cluster ignores frame 0 entry", 0, 0);

    // A pending A cluster three frames behind channel B is compared
    restart();
    a_frame = 2'd1;
    b_frame = 2'd2;
    push_b(0, 0, 0, 0, 1, 11);
    push_b(4, 4, 0, 0, 1, 12);
    push_a(0, 0, 0, 0, 1);
    push_a(4, 4, 0, 0, 1);
    push_status(1);
    wait_result("three behind: first cluster compared with B in frame 2");
    b_frame = 2'd3;
    wait_cycles(5);
    a_frame = 2'd2;
    b_frame = 2'd0;
    wait_cycles(5);
    expect_match("three behind: first cluster", 1, 11);
    expect_match("cluster three frames behind B compared", 1, 12);
    expect_status("three behind: status of frame 1", 1);

    // A B cluster two frames behind channel A after a skipped number loads at once
    restart();
    a_frame = 2'd1;
    b_frame = 2'd1;
    wait_cycles(3);
    a_frame = 2'd2;
    wait_cycles(3);
    a_frame = 2'd3;
    wait_cycles(3);
    push_b(0, 0, 40, 40, 1, 21);
    b_frame = 2'd2;
    wait_cycles(10);
    expect_count("B cluster two frames behind A loads", b_queue.size(), 0);
    b_frame = 2'd0;
    a_frame = 2'd0;
    wait_cycles(2);
    push_b(130, 135, 0, 0, 0, 22);
    push_a(130, 135, 0, 0, 4);
    b_rows = 16'd10;
    expect_match("cluster after the skip matched", 6, 22);

    // An A cluster two frames ahead of channel B waits for B's own frame
    restart();
    b_frame = 2'd1;
    b_rows = 16'd100;
    a_frame = 2'd3;
    push_a(50, 59, 0, 0, 3);
    expect_nothing("A cluster two frames ahead of B waits", 30);
    b_frame = 2'd2;
    b_rows = 16'd0;
    wait_cycles(2);
    push_b(50, 59, 0, 0, 2, 31);
    wait_cycles(5);
    b_frame = 2'd3;
    wait_cycles(2);
    push_b(50, 59, 0, 0, 3, 32);
    expect_nothing("A cluster waits for B to pass its frame", 30);
    b_frame = 2'd0;
    expect_match("two ahead: matched in its own frame", 10, 32);

    // A B head three frames behind channel B, the largest distance read exactly, loads as
    // older once the reference is an A cluster two frames past it
    restart();
    a_frame = 2'd1;
    b_frame = 2'd1;
    wait_cycles(2);
    push_b(0, 9, 20, 20, 1, 41);
    push_a(0, 9, 5, 5, 1);
    push_status(1);
    push_status(2);
    push_a(0, 9, 0, 0, 3);
    wait_cycles(3);
    a_frame = 2'd2;
    b_frame = 2'd2;
    wait_cycles(3);
    a_frame = 2'd3;
    b_frame = 2'd3;
    wait_cycles(2);
    push_b(0, 9, 0, 0, 3, 42);
    wait_cycles(3);
    expect_count("head three behind: max row 20 held", b_queue.size(), 2);
    b_frame = 2'd0;
    expect_match("head three behind: cluster of max row 5 unmatched", 0, 0);
    expect_status("head three behind: status of frame 1", 1);
    expect_status("head three behind: status of frame 2", 2);
    expect_match("head three frames behind B loads, frame 3 matched", 10, 42);

    // Past the bound a head four frames behind channel B is read as B's latest frame with its number
    restart();
    a_frame = 2'd1;
    b_frame = 2'd1;
    push_b(0, 9, 20, 20, 1, 51);
    push_a(0, 9, 5, 5, 1);
    b_frame = 2'd2;
    wait_cycles(3);
    b_frame = 2'd3;
    wait_cycles(3);
    b_frame = 2'd0;
    wait_cycles(3);
    b_frame = 2'd1;
    expect_match("four behind: cluster of max row 5 unmatched", 0, 0);
    a_frame = 2'd2;
    wait_cycles(1);
    a_frame = 2'd3;
    wait_cycles(1);
    a_frame = 2'd0;
    wait_cycles(10);
    expect_count("head four frames behind B taken as newer and held", b_queue.size(), 1);

    if (errors == 0) begin
      $display("PASS tb_matcher");
    end else begin
      $display("FAIL tb_matcher: %0d errors", errors);
      $error("tb_matcher failed");
    end
    $finish;
  end

endmodule
