`timescale 1ns/1ps

// Control outputs of a chip netlist after reset, from an unknown start

module own_reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real LINK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int WATCH_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic link_a_clk = 1'b0;
  logic link_b_clk = 1'b0;
  logic rst_n = 1'b0;
  wire result_clk;
  wire result_valid;
  wire [7:0] result_data;

  huacho_ccf dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_mode    (1'b0),
    .link_a_clk   (link_a_clk),
    .link_a_valid (1'b0),
    .link_a_data  (16'h0000),
    .link_b_clk   (link_b_clk),
    .link_b_valid (1'b0),
    .link_b_data  (16'h0000),
    .result_clk   (result_clk),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // link clocks apart from the core and from each other
  initial begin
    #3.1;
    forever #(LINK_PERIOD_NS / 2.0) link_a_clk = ~link_a_clk;
  end

  initial begin
    #6.7;
    forever #(LINK_PERIOD_NS / 2.0) link_b_clk = ~link_b_clk;
  end

  int unknown = 0;
  int checked = 0;

  task automatic check_outputs(input string phase);
    checked++;
    if ($isunknown({result_clk, result_valid, result_data})) begin
      if (unknown < 10) begin
        $display("%0.1f ns, %s: result_clk %b result_valid %b result_data %b", $realtime, phase, result_clk,
                 result_valid, result_data);
      end
      unknown++;
    end
  endtask

  // The minimum reset of the functional mode, applied after the clocks
  // have run for a while with every flop unknown.
  initial begin
    repeat (20) @(posedge core_clk);
    #(RESET_NS);
    check_outputs("end of reset");
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      check_outputs("after reset");
      @(posedge core_clk);
      #0.5;
      check_outputs("after reset");
    end
    if (unknown == 0) begin
      $display("RESET X PASS: result_clk, result_valid and result_data known at %0d samples over %0d core cycles after reset",
               checked, WATCH_CYCLES);
    end else begin
      $error("RESET X FAIL: unknown control output at %0d of %0d samples", unknown, checked);
    end
    $finish;
  end

endmodule
