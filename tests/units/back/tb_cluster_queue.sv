// Unit bench of the B queue: order, fill and drop, read rate, random traffic

`timescale 1ns / 1ps

module tb_cluster_queue;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  logic        push_valid = 1'b0;
  logic [47:0] push_box = '0;
  logic [1:0]  push_frame = '0;
  logic [25:0] push_sum = '0;
  logic        head_valid;
  logic [63:0] head;
  logic        pop = 1'b0;
  logic        empty;
  logic        queue_full_event;
  logic [63:0] bist_dout;

  int          errors = 0;
  int          full_events = 0;
  int          pops = 0;
  int          model_drops = 0;
  int          model_occupancy = 0;
  logic        pending_valid = 1'b0;
  logic [63:0] pending_data = '0;
  logic [63:0] expected [$];

  ccf_cluster_queue u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_box         (push_box),
    .push_frame       (push_frame),
    .push_sum         (push_sum),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (pop),
    .empty            (empty),
    .queue_full_event (queue_full_event),
    .bist_en          (1'b0),
    .bist_men         (1'b0),
    .bist_wen         (1'b0),
    .bist_ren         (1'b0),
    .bist_addr        (8'd0),
    .bist_din         (64'd0),
    .bist_dout        (bist_dout)
  );

  function automatic logic [13:0] saturate(input logic [25:0] sum);
    return (sum > 26'd16383) ? 14'h3fff : sum[13:0];
  endfunction

  // Model: a push is admitted a cycle later if fewer than 256 entries are held
  always @(posedge clk) begin
    if (pending_valid) begin
      if (model_occupancy < 256) begin
        expected.push_back(pending_data);
        model_occupancy++;
      end else begin
        model_drops++;
      end
    end
    if (pop && head_valid) begin
      model_occupancy--;
    end
    pending_valid = push_valid;
    pending_data = {push_box, push_frame, saturate(push_sum)};
  end

  // Popped heads against the pushed order
  always @(posedge clk) begin
    if (queue_full_event) begin
      full_events++;
    end
    if (pop && head_valid) begin
      pops++;
      if (expected.size() == 0) begin
        $display("FAIL pop from an empty model at %0t", $time);
        errors++;
      end else begin
        if (head !== expected[0]) begin
          $display("FAIL head %h, expected %h at %0t", head, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  task automatic drive_push(input int number);
    push_valid = 1'b1;
    push_box = {8'(number), 8'(number + 3), 16'(number * 7), 16'(number * 7 + 2)};
    push_frame = 2'(number);
    push_sum = (number % 3 == 0) ? 26'(number * 1000) : 26'(number);
  endtask

  int cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Fill: 300 pushes back to back, 256 kept
    for (int number = 0; number < 300; number++) begin
      drive_push(number);
      @(negedge clk);
      push_valid = 1'b0;
      if (number == 0 && empty) begin
        $display("FAIL empty right after a push");
        errors++;
      end
    end
    repeat (3) @(negedge clk);
    if (full_events != 44) begin
      $display("FAIL %0d queue full events, expected 44", full_events);
      errors++;
    end else begin
      $display("pass fill: 256 kept, 44 dropped and counted");
    end

    // Drain at one pop a cycle
    cycles = 0;
    while (!empty && cycles < 1000) begin
      pop = head_valid;
      @(negedge clk);
      cycles++;
    end
    pop = 1'b0;
    if (pops != 256 || expected.size() != 0) begin
      $display("FAIL drain: %0d pops, %0d left in the model", pops, expected.size());
      errors++;
    end else begin
      $display("pass drain: 256 in order in %0d cycles", cycles);
    end
    if (cycles > 262) begin
      $display("FAIL drain slower than one entry a cycle");
      errors++;
    end

    // Push into an empty queue and pop at once
    drive_push(5);
    @(negedge clk);
    push_valid = 1'b0;
    cycles = 0;
    while (!head_valid) begin
      @(negedge clk);
      cycles++;
    end
    $display("pass head valid %0d cycles after a push into an empty queue", cycles + 1);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    @(negedge clk);
    if (!empty) begin
      $display("FAIL not empty after the only entry left");
      errors++;
    end

    // Random traffic near the full mark
    full_events = 0;
    model_drops = 0;
    pops = 0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      int push_chance;
      int pop_chance;
      push_chance = (cycle / 2000) % 2 == 0 ? 70 : 30;
      pop_chance = (cycle / 2000) % 2 == 0 ? 30 : 80;
      push_valid = 1'b0;
      if ($urandom_range(0, 99) < push_chance) begin
        drive_push(cycle);
      end
      pop = head_valid && ($urandom_range(0, 99) < pop_chance);
      @(negedge clk);
    end
    push_valid = 1'b0;
    pop = 1'b0;
    repeat (3) @(negedge clk);
    while (!empty) begin
      pop = head_valid;
      @(negedge clk);
    end
    pop = 1'b0;
    if (expected.size() != 0 || full_events != model_drops) begin
      $display("FAIL random: %0d entries left in the model, %0d drops counted, %0d in the model", expected.size(), full_events, model_drops);
      errors++;
    end else begin
      $display("pass random: %0d pops in order, %0d drops", pops, full_events);
    end

    if (errors == 0) begin
      $display("PASS tb_cluster_queue");
    end else begin
      $display("FAIL tb_cluster_queue: %0d errors", errors);
      $error("tb_cluster_queue failed");
    end
    $finish;
  end

endmodule
