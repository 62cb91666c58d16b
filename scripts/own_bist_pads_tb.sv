`timescale 1ns/1ps

// Memory BIST status at the result pads that the pinout names, on a chip netlist

module own_bist_pads_tb;

  localparam real CORE_PERIOD_NS = 8.696;
  localparam real RESET_NS = 200.0;
  localparam int DONE_LIMIT_CYCLES = 11000;
  localparam int HOLD_CYCLES = 200;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  wire result_clk;
  wire result_valid;
  wire [7:0] result_data;

  // bist mode, every link pin low
  huacho_ccf dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_mode    (1'b1),
    .link_a_clk   (1'b0),
    .link_a_valid (1'b0),
    .link_a_data  (16'h0000),
    .link_b_clk   (1'b0),
    .link_b_valid (1'b0),
    .link_b_data  (16'h0000),
    .result_clk   (result_clk),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Stuck read bit
  // Bit 3 of labeler A's parent table reads as 0, so the r1 elements of
  // the march must miss it and fail must rise before done.
`ifdef BIST_FAULT
  initial begin
    force dut.\u_core.u_labeler_a.u_parent.u_macro .A_DOUT[3] = 1'b0;
  end
`endif

  int done_pad = -1;
  int fail_pad = -1;
  logic expect_fail;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      if (errors < 10) begin
        $display("%0.1f ns: %s", $realtime, message);
      end
      errors++;
    end
  endtask

  // Every pad but done and fail stays 0, and so does result_valid.
  function automatic logic [7:0] other_pads();
    logic [7:0] pads;
    pads = result_data;
    pads[done_pad] = 1'b0;
    pads[fail_pad] = 1'b0;
    return pads;
  endfunction

  initial begin
    int cycles;
    int fail_cycle;

    if (!$value$plusargs("done_pad=%d", done_pad) || !$value$plusargs("fail_pad=%d", fail_pad)
        || done_pad < 0 || done_pad > 7 || fail_pad < 0 || fail_pad > 7 || done_pad == fail_pad) begin
      $display("bist pads: no done_pad and fail_pad between 0 and 7 given");
      $fatal(1, "BIST PADS FAIL");
    end
    expect_fail = $test$plusargs("expect_fail");
    $display("bist pads: done on result_data[%0d], fail on result_data[%0d], fail %sexpected", done_pad, fail_pad,
             expect_fail ? "" : "not ");

    #(RESET_NS);
    @(negedge core_clk);
    rst_n = 1'b1;

    // until done
    cycles = 0;
    fail_cycle = -1;
    while (1) begin
      @(negedge core_clk);
      cycles++;
      check(result_valid === 1'b0 && other_pads() === 8'h00,
            $sformatf("result_valid %b result_data %b before done", result_valid, result_data));
      check(!$isunknown(result_data[fail_pad]), "fail pad unknown");
      if (result_data[fail_pad] === 1'b1 && fail_cycle < 0) begin
        fail_cycle = cycles;
      end
      if (fail_cycle >= 0) begin
        check(result_data[fail_pad] === 1'b1, "fail pad fell before done");
      end
      if (result_data[done_pad] === 1'b1) begin
        break;
      end
      check(result_data[done_pad] === 1'b0, "done pad unknown");
      if (cycles >= DONE_LIMIT_CYCLES) begin
        $display("bist pads: done pad still low after %0d core cycles", cycles);
        $fatal(1, "BIST PADS FAIL");
      end
    end
    if (fail_cycle < 0) begin
      $display("bist pads: done after %0d core cycles, fail pad %b", cycles, result_data[fail_pad]);
    end else begin
      $display("bist pads: done after %0d core cycles, fail pad %b, high from cycle %0d", cycles,
               result_data[fail_pad], fail_cycle);
    end
    check(result_data[fail_pad] === expect_fail, $sformatf("fail pad %b at done", result_data[fail_pad]));

    // held until reset
    for (int hold = 0; hold < HOLD_CYCLES; hold++) begin
      @(negedge core_clk);
      check(result_data[done_pad] === 1'b1 && result_data[fail_pad] === expect_fail,
            $sformatf("result_data %b after done, not held", result_data));
      check(result_valid === 1'b0 && other_pads() === 8'h00,
            $sformatf("result_valid %b result_data %b after done", result_valid, result_data));
    end

    if (errors != 0) begin
      $display("bist pads: %0d errors", errors);
      $fatal(1, "BIST PADS FAIL");
    end
    $display("BIST PADS PASS");
    $finish;
  end

endmodule
