// Unit bench of the flop FIFO as the A pending queue: order, drops and the status reserve

`timescale 1ns / 1ps

module tb_fifo;

  localparam int DEPTH = 34;
  localparam int RESERVED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  logic        push_valid = 1'b0;
  logic        push_priority = 1'b0;
  logic [15:0] push_data = '0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [15:0] head_data;
  logic        full;
  logic        overflow_event;

  int          errors = 0;
  int          overflows = 0;
  logic [15:0] expected [$];

  ccf_fifo #(
    .WIDTH    (16),
    .DEPTH    (DEPTH),
    .RESERVED (RESERVED)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (push_valid),
    .push_priority  (push_priority),
    .push_data      (push_data),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .full           (full),
    .overflow_event (overflow_event)
  );

  always @(posedge clk) begin
    if (overflow_event) begin
      overflows++;
    end
    if (pop && head_valid) begin
      if (expected.size() == 0 || head_data !== expected[0]) begin
        $display("FAIL popped %h at %0t", head_data, $time);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
    end
  end

  // One push in the coming cycle; kept says whether it should fit
  task automatic push(input int value, input bit urgent, input bit kept);
    push_valid = 1'b1;
    push_priority = urgent;
    push_data = 16'(value);
    if (kept) begin
      expected.push_back(16'(value));
    end
    @(negedge clk);
    push_valid = 1'b0;
    push_priority = 1'b0;
  endtask

  task automatic check(input string name, input bit condition);
    if (!condition) begin
      $display("FAIL %s", name);
      errors++;
    end else begin
      $display("pass %s", name);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Ordinary pushes stop at DEPTH - RESERVED
    for (int value = 0; value < DEPTH - RESERVED; value++) begin
      push(value, 1'b0, 1'b1);
    end
    check("full at 32 entries", full);
    push(100, 1'b0, 1'b0);
    @(negedge clk);
    check("cluster dropped and counted at 32", overflows == 1);

    // Priority pushes use the reserve, then are dropped too
    push(200, 1'b1, 1'b1);
    push(201, 1'b1, 1'b1);
    push(202, 1'b1, 1'b0);
    push(101, 1'b0, 1'b0);
    @(negedge clk);
    check("reserve holds two, third and a cluster dropped", overflows == 3);

    // Drain in order, with a push and pop in one cycle on the way
    for (int count = 0; count < 10; count++) begin
      pop = 1'b1;
      @(negedge clk);
    end
    push_valid = 1'b1;
    push_data = 16'd300;
    expected.push_back(16'd300);
    @(negedge clk);
    push_valid = 1'b0;
    while (head_valid) begin
      @(negedge clk);
    end
    pop = 1'b0;
    @(negedge clk);
    check("drained in order", expected.size() == 0 && errors == 0);

    if (errors == 0) begin
      $display("PASS tb_fifo");
    end else begin
      $display("FAIL tb_fifo: %0d errors", errors);
      $error("tb_fifo failed");
    end
    $finish;
  end

endmodule
