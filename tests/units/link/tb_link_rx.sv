// Unit bench of the link receiver on both channel settings

`timescale 1ns / 1ps

module tb_link_rx;

  localparam int CAPACITY = 65;

  localparam logic [1:0] KIND_RUN     = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_FRAME   = 2'd2;
  localparam logic [1:0] KIND_CONFIG  = 2'd3;

  // Clocks and resets
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  real  link_half = 5.0;

  always #4.348 clk = ~clk;
  always #(link_half) link_clk = ~link_clk;

  // Stimulus and DUTs
  logic        link_valid = 1'b0;
  logic [15:0] link_data = '0;
  logic [1:0]  entry_pop;
  logic [1:0]  entry_valid;
  logic [33:0] entry [2];
  logic [7:0]  overflow_gray [2];
  logic [7:0]  error_gray [2];
  logic        test_enable;

  initial test_enable = $test$plusargs("test_enable");

  ccf_link_rx #(.CHANNEL_A(1'b1)) u_dut_a (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .link_valid         (link_valid),
    .link_data          (link_data),
    .test_enable        (test_enable),
    .overflow_count_gray(overflow_gray[0]),
    .error_count_gray   (error_gray[0]),
    .clk                (clk),
    .rst_n              (rst_n),
    .entry_pop          (entry_pop[0]),
    .entry_valid        (entry_valid[0]),
    .entry              (entry[0])
  );

  ccf_link_rx #(.CHANNEL_A(1'b0)) u_dut_b (
    .link_clk           (link_clk),
    .link_rst_n         (link_rst_n),
    .link_valid         (link_valid),
    .link_data          (link_data),
    .test_enable        (test_enable),
    .overflow_count_gray(overflow_gray[1]),
    .error_count_gray   (error_gray[1]),
    .clk                (clk),
    .rst_n              (rst_n),
    .entry_pop          (entry_pop[1]),
    .entry_valid        (entry_valid[1]),
    .entry              (entry[1])
  );

  // Reference model
  typedef enum {M_HUNT, M_HEAD, M_RUN, M_CONFIG, M_DISCARD} model_state_t;

  model_state_t model_state [2];
  logic         hunt_row_end [2];
  logic [15:0]  head_word [2];
  bit           run_ok [2];
  bit           row_has_run [2];
  int           row_limit [2];
  int           overflow_count [2];
  int           error_count [2];
  int           before_count [2];
  bit           frame_held [2];
  logic [1:0]   held_frame [2];
  int           after_count [2];
  bit           stalled = 1'b0;
  logic [33:0]  expected_a [$];
  logic [33:0]  expected_b [$];
  int           checked [2];
  int           errors = 0;
  int           kind_seen [2][4];

  function automatic int queue_size(int channel);
    return (channel == 0) ? expected_a.size() : expected_b.size();
  endfunction

  function automatic void queue_push(int channel, logic [33:0] value);
    if (channel == 0) begin
      expected_a.push_back(value);
    end else begin
      expected_b.push_back(value);
    end
  endfunction

  function automatic void model_reset();
    for (int channel = 0; channel < 2; channel++) begin
      model_state[channel] = M_HUNT;
      hunt_row_end[channel] = 1'b0;
      row_has_run[channel] = 1'b0;
      row_limit[channel] = 0;
      overflow_count[channel] = 0;
      error_count[channel] = 0;
      before_count[channel] = 0;
      frame_held[channel] = 1'b0;
      after_count[channel] = 0;
    end
    expected_a.delete();
    expected_b.delete();
  endfunction

  // Entry towards the FIFO, with the full-FIFO rules while the core is stalled
  function automatic void produce(int channel, logic [33:0] value);
    bit backlog;
    backlog = (before_count[channel] > 0) || frame_held[channel];
    if (!stalled || (!backlog && queue_size(channel) < CAPACITY)) begin
      queue_push(channel, value);
    end else if (value[33:32] == KIND_ROW_END) begin
      if (frame_held[channel]) begin
        after_count[channel]++;
      end else begin
        before_count[channel]++;
      end
    end else if (value[33:32] == KIND_FRAME && !frame_held[channel]) begin
      frame_held[channel] = 1'b1;
      held_frame[channel] = value[1:0];
    end else begin
      overflow_count[channel]++;
    end
  endfunction

  function automatic void release_backlog(int channel);
    if (before_count[channel] > 0) begin
      queue_push(channel, {KIND_ROW_END, 16'd0, 16'(before_count[channel])});
    end
    if (frame_held[channel]) begin
      queue_push(channel, {KIND_FRAME, 30'd0, held_frame[channel]});
    end
    if (after_count[channel] > 0) begin
      queue_push(channel, {KIND_ROW_END, 16'd0, 16'(after_count[channel])});
    end
    before_count[channel] = 0;
    frame_held[channel] = 1'b0;
    after_count[channel] = 0;
  endfunction

  function automatic void model_word(int channel, logic [15:0] word);
    bit is_frame;
    is_frame = (word >= 16'hff10) && (word <= 16'hff13);
    case (model_state[channel])
      M_HUNT: begin
        if (hunt_row_end[channel] && is_frame) begin
          model_state[channel] = M_HEAD;
          row_has_run[channel] = 1'b0;
          produce(channel, {KIND_FRAME, 30'd0, word[1:0]});
        end
        hunt_row_end[channel] = (word == 16'hff00);
      end
      M_HEAD: begin
        if (word[15:8] <= word[7:0]) begin
          head_word[channel] = word;
          run_ok[channel] = !row_has_run[channel] || (int'(word[15:8]) > row_limit[channel]);
          if (run_ok[channel]) begin
            row_has_run[channel] = 1'b1;
            row_limit[channel] = int'(word[7:0]) + 1;
          end else begin
            error_count[channel]++;
          end
          model_state[channel] = M_RUN;
        end else if (word == 16'hff00) begin
          row_has_run[channel] = 1'b0;
          produce(channel, {KIND_ROW_END, 16'd0, 16'd1});
        end else if (is_frame) begin
          row_has_run[channel] = 1'b0;
          produce(channel, {KIND_FRAME, 30'd0, word[1:0]});
        end else if (word[15:8] == 8'hfe && word[7:0] < 8'hfe && channel == 0) begin
          head_word[channel] = word;
          model_state[channel] = M_CONFIG;
        end else begin
          error_count[channel]++;
          model_state[channel] = M_DISCARD;
        end
      end
      M_RUN: begin
        if (run_ok[channel]) begin
          produce(channel, {KIND_RUN, head_word[channel], word});
        end
        model_state[channel] = M_HEAD;
      end
      M_CONFIG: begin
        produce(channel, {KIND_CONFIG, 8'd0, head_word[channel][7:0], word});
        model_state[channel] = M_HEAD;
      end
      default: begin
        model_state[channel] = M_HEAD;
      end
    endcase
  endfunction

  // Link driver: data changes 1 ns after the edge and is taken on the next edge
  task automatic link_cycle(input logic valid, input logic [15:0] word);
    @(posedge link_clk);
    #1;
    link_valid = valid;
    link_data = valid ? word : 16'($urandom);
    @(posedge link_clk);
    if (link_rst_n && valid) begin
      model_word(0, word);
      model_word(1, word);
    end
    #1;
    link_valid = 1'b0;
  endtask

  int idle_percent = 0;

  task automatic send(input logic [15:0] word);
    while ($urandom_range(99) < idle_percent) begin
      link_cycle(1'b0, 16'd0);
    end
    link_cycle(1'b1, word);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) link_cycle(1'b0, 16'd0);
  endtask

  // Core side: random pops, every popped entry checked in order
  int pop_percent = 100;
  bit pop_enable = 1'b1;

  always @(negedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      entry_pop[channel] <= pop_enable && ($urandom_range(99) < pop_percent);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (entry_valid[channel] && entry_pop[channel]) begin
          logic [33:0] want;
          if (queue_size(channel) == 0) begin
            $error("channel %0d: unexpected entry %h", channel, entry[channel]);
            errors++;
          end else begin
            want = (channel == 0) ? expected_a.pop_front() : expected_b.pop_front();
            if (entry[channel] !== want) begin
              $error("channel %0d entry %0d: got %h, expected %h", channel, checked[channel], entry[channel], want);
              errors++;
            end
            kind_seen[channel][want[33:32]]++;
          end
          checked[channel]++;
        end
      end
    end
  end

  // Gray counts change one bit at a time
  logic [7:0] overflow_gray_last [2];
  logic [7:0] error_gray_last [2];

  always @(posedge link_clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (link_rst_n) begin
        if ($countones(overflow_gray[channel] ^ overflow_gray_last[channel]) > 1) begin
          $error("channel %0d: overflow count moved by more than one Gray step", channel);
          errors++;
        end
        if ($countones(error_gray[channel] ^ error_gray_last[channel]) > 1) begin
          $error("channel %0d: error count moved by more than one Gray step", channel);
          errors++;
        end
      end
      overflow_gray_last[channel] = overflow_gray[channel];
      error_gray_last[channel] = error_gray[channel];
    end
  end

  function automatic int gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return int'(binary);
  endfunction

  task automatic drain_and_check(input string phase);
    int waited;
    waited = 0;
    while ((expected_a.size() > 0 || expected_b.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    for (int channel = 0; channel < 2; channel++) begin
      if (queue_size(channel) != 0) begin
        $error("%s: channel %0d still expects %0d entries", phase, channel, queue_size(channel));
        errors++;
      end
      if (entry_valid[channel] && !entry_pop[channel]) begin
        $error("%s: channel %0d holds an extra entry %h", phase, channel, entry[channel]);
        errors++;
      end
      if (gray_to_binary(overflow_gray[channel]) != ((overflow_count[channel] > 255) ? 255 : overflow_count[channel])) begin
        $error("%s: channel %0d overflow count %0d, expected %0d", phase, channel, gray_to_binary(overflow_gray[channel]), overflow_count[channel]);
        errors++;
      end
      if (gray_to_binary(error_gray[channel]) != ((error_count[channel] > 255) ? 255 : error_count[channel])) begin
        $error("%s: channel %0d error count %0d, expected %0d", phase, channel, gray_to_binary(error_gray[channel]), error_count[channel]);
        errors++;
      end
    end
    $display("%s: checked %0d and %0d entries, overflow %0d/%0d, protocol error %0d/%0d", phase, checked[0], checked[1], overflow_count[0], overflow_count[1], error_count[0], error_count[1]);
  endtask

  // Gated clock edges, counted against the free link clock
  int link_edges;
  int decode_edges [2];
  int storage_edges [2];

  always @(posedge link_clk) link_edges++;
  always @(posedge u_dut_a.decode_clk) decode_edges[0]++;
  always @(posedge u_dut_b.decode_clk) decode_edges[1]++;
  always @(posedge u_dut_a.u_fifo.storage_clk) storage_edges[0]++;
  always @(posedge u_dut_b.u_fifo.storage_clk) storage_edges[1]++;

  // With nothing captured or held, the gated clocks must stay low, and in
  // test mode they must follow the link clock.
  task automatic idle_and_check_gates(input string phase, input int cycles);
    int expected;
    idle(4);
    link_edges = 0;
    for (int channel = 0; channel < 2; channel++) begin
      decode_edges[channel] = 0;
      storage_edges[channel] = 0;
    end
    idle(cycles);
    expected = test_enable ? link_edges : 0;
    for (int channel = 0; channel < 2; channel++) begin
      if (decode_edges[channel] != expected || storage_edges[channel] != expected) begin
        $error("%s: channel %0d gave %0d decode and %0d storage clock edges in %0d link cycles, expected %0d", phase, channel, decode_edges[channel], storage_edges[channel], link_edges, expected);
        errors++;
      end
    end
    $display("%s: %0d decode and %0d storage clock edges in %0d idle link cycles", phase, decode_edges[0], storage_edges[0], link_edges);
  endtask

  // Reset as in the chip: asserted at once, core released first, links two of their cycles later
  task automatic chip_reset(input int hold_ns);
    #($urandom_range(999) / 100.0);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    model_reset();
    #(hold_ns);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (3) @(posedge link_clk);
    #0.3;
    link_rst_n = 1'b1;
  endtask

  // Random traffic
  int column = 0;

  task automatic random_unit();
    int choice;
    int start_column;
    int end_column;
    choice = $urandom_range(99);
    if (choice < 55) begin
      if (column > 253) begin
        send(16'hff00);
        column = 0;
      end else begin
        start_column = $urandom_range(column + ((column == 0) ? 0 : 2), 255);
        if (start_column > 255) begin
          start_column = 255;
        end
        end_column = $urandom_range(start_column, (start_column + 12 > 255) ? 255 : start_column + 12);
        send({8'(start_column), 8'(end_column)});
        send(16'($urandom));
        column = end_column + 1;
      end
    end else if (choice < 62) begin
      start_column = $urandom_range(255);
      end_column = $urandom_range(start_column, 255);
      send({8'(start_column), 8'(end_column)});
      send(16'($urandom));
    end else if (choice < 80) begin
      send(16'hff00);
      column = 0;
    end else if (choice < 84) begin
      send(16'hff10 | 16'($urandom_range(3)));
      column = 0;
    end else if (choice < 90) begin
      send({8'hfe, 8'($urandom_range(8'hfd))});
      send(16'($urandom));
    end else if (choice < 96) begin
      logic [15:0] word;
      do begin
        word = 16'($urandom);
      end while (word[15:8] <= word[7:0] || word == 16'hff00 || (word >= 16'hff10 && word <= 16'hff13) || (word[15:8] == 8'hfe));
      send(word);
      send(($urandom_range(1) == 1) ? 16'hff00 : 16'hff11);
    end else begin
      send(16'hffff);
      send(16'hff00);
      column = 0;
    end
  endtask

  initial begin
    entry_pop = '0;
    model_reset();
    checked[0] = 0;
    checked[1] = 0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int kind = 0; kind < 4; kind++) begin
        kind_seen[channel][kind] = 0;
      end
    end

    // Sync after reset
    chip_reset(120);
    idle(3);
    send(16'h1020);
    send(16'hff00);
    send(16'h0102);
    send(16'hff11);
    send(16'hff00);
    send(16'hff00);
    send(16'h0304);
    send(16'hff12);
    send(16'hff00);
    send(16'hfe01);
    send(16'hff10);
    send(16'hff00);
    send(16'hff13);
    drain_and_check("sync after reset");
    if (kind_seen[0][KIND_FRAME] != 1) begin
      $error("sync after reset: expected exactly one frame entry");
      errors++;
    end
    idle_and_check_gates("idle after sync", 50);

    // Every word kind
    send(16'h0000);
    send(16'h0000);
    send(16'h0205);
    send(16'hfc3f);
    send(16'h0707);
    send(16'hff00);
    send(16'hff00);
    send(16'hfefe);
    send(16'h1234);
    send(16'hff00);
    send(16'hfeff);
    send(16'hff10);
    send(16'hff00);
    send(16'hffff);
    send(16'hff13);
    send(16'hfe00);
    send(16'h0080);
    send(16'hfe03);
    send(16'hffff);
    send(16'hfefd);
    send(16'hbeef);
    send(16'hff00);
    send(16'hff10);
    send(16'hff11);
    send(16'hff12);
    send(16'hff13);
    drain_and_check("word kinds");

    // Damaged heads keep the pairing
    send(16'h1812);
    send(16'hff00);
    send(16'h1012);
    send(16'h0001);
    send(16'hff14);
    send(16'h0203);
    send(16'hfeff);
    send(16'h0001);
    send(16'hfffe);
    send(16'hff10);
    send(16'hff01);
    send(16'h5555);
    send(16'hfd00);
    send(16'hff00);
    send(16'hff00);
    drain_and_check("damaged heads");

    // Out-of-order runs
    send(16'h1020);
    send(16'h0001);
    send(16'h2122);
    send(16'h0002);
    send(16'h2223);
    send(16'h0003);
    send(16'h2324);
    send(16'h0004);
    send(16'h2020);
    send(16'h0005);
    send(16'h30ff);
    send(16'h0006);
    send(16'hffff);
    send(16'h0007);
    send(16'hff00);
    send(16'h0000);
    send(16'h0008);
    send(16'h0202);
    send(16'h0009);
    send(16'h0101);
    send(16'h000a);
    send(16'hff12);
    send(16'h0000);
    send(16'h000b);
    drain_and_check("out-of-order runs");

    // FIFO full: runs dropped, row ends merged, one frame marker held
    pop_enable = 1'b0;
    repeat (4) @(posedge clk);
    stalled = 1'b1;
    send(16'hff00);
    for (int run = 0; run < 70; run++) begin
      send({8'(2 * (run % 100)), 8'(2 * (run % 100))});
      send(16'(run));
      if (run % 20 == 19) begin
        send(16'hff00);
      end
    end
    send(16'hff00);
    send(16'hff00);
    send(16'hfe02);
    send(16'h0010);
    send(16'hff00);
    send(16'hff12);
    send(16'h0102);
    send(16'h0003);
    send(16'hff00);
    send(16'hff00);
    send(16'hff13);
    send(16'hff00);
    idle(20);
    for (int channel = 0; channel < 2; channel++) begin
      release_backlog(channel);
    end
    stalled = 1'b0;
    pop_enable = 1'b1;
    drain_and_check("FIFO full");
    idle_and_check_gates("idle after backlog", 50);

    // Reset in mid-traffic, then random traffic at random clock ratios
    for (int segment = 0; segment < 12; segment++) begin
      link_half = 3.0 + $urandom_range(900) / 100.0;
      pop_percent = 75 + $urandom_range(25);
      idle_percent = (link_half < 4.6) ? 50 + $urandom_range(30) : $urandom_range(60);
      if (segment % 4 == 2) begin
        fork
          begin
            repeat (200) random_unit();
          end
          begin
            #($urandom_range(1500));
            chip_reset(100 + $urandom_range(100));
          end
        join
        idle(2);
        send(16'hff00);
        send(16'hff10 | 16'(segment % 4));
        column = 0;
      end
      repeat (400) random_unit();
      idle(10);
      drain_and_check($sformatf("random segment %0d, link half period %.2f ns", segment, link_half));
    end

    $display("entry kinds on channel A: run %0d, row end %0d, frame %0d, config %0d", kind_seen[0][0], kind_seen[0][1], kind_seen[0][2], kind_seen[0][3]);
    $display("entry kinds on channel B: run %0d, row end %0d, frame %0d, config %0d", kind_seen[1][0], kind_seen[1][1], kind_seen[1][2], kind_seen[1][3]);
    if (errors == 0) begin
      $display("PASS tb_link_rx");
    end else begin
      $display("FAIL tb_link_rx: %0d errors", errors);
      $error("tb_link_rx failed");
    end
    $finish;
  end

endmodule
