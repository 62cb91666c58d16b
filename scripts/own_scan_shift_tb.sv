`timescale 1ns/1ps

// Shift through the eight scan chains of a chip netlist

module own_scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int BITS_MAX = 8192;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic bist_mode = 1'b0;
  logic [15:0] link_a_data = 16'h0000;
  logic [15:0] link_b_data = 16'h0000;
  wire result_clk;
  wire result_valid;
  wire [7:0] result_data;

  huacho_ccf dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .link_a_clk   (1'b0),
    .link_a_valid (1'b0),
    .link_a_data  (link_a_data),
    .link_b_clk   (1'b0),
    .link_b_valid (1'b0),
    .link_b_data  (link_b_data),
    .result_clk   (result_clk),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  int length [CHAINS];
  logic sent [CHAINS][BITS_MAX];
  logic seen [CHAINS][BITS_MAX];
  int bits;
  int failures = 0;

  // Each chain gets its own pseudo-random stream, so a swapped or merged
  // chain shows as a mismatch.
  function automatic logic pattern_bit(input int chain, input int index);
    int unsigned value;
    value = (index + 1) * 32'h9E3779B1 + chain * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    return value[17] ^ value[5];
  endfunction

  task automatic apply_inputs(input int index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][index] = pattern_bit(chain, index);
    end
    for (int chain = 0; chain < 4; chain++) begin
      link_a_data[chain] = sent[chain][index];
      link_b_data[chain] = sent[chain + 4][index];
    end
  endtask

  // shift delay that fits the outputs, -1 if none does
  function automatic int fitting_delay(input int chain);
    for (int delay = 0; delay < bits - EXTRA_BITS / 2; delay++) begin
      int wrong;
      wrong = 0;
      for (int index = delay + 1; index < bits && wrong == 0; index++) begin
        if (seen[chain][index] !== sent[chain][index - delay]) begin
          wrong = 1;
        end
      end
      if (wrong == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    bits = longest + EXTRA_BITS;
    if (bits > BITS_MAX) begin
      $fatal(1, "scan shift: chains of %0d flops exceed the bench's %0d bits", longest, BITS_MAX);
    end

    // Inputs change on the falling edge, and outputs are read there before
    // the change, half a period after the rising edge that moved them.
    @(negedge core_clk);
    apply_inputs(0);
    for (int index = 1; index < bits; index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][index] = result_data[chain];
      end
      apply_inputs(index);
    end

    // bit k out after edge k is bit k - length in
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int first;
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int index = length[chain]; index < bits; index++) begin
        if (seen[chain][index] !== sent[chain][index - length[chain]]) begin
          wrong++;
          if ($isunknown(seen[chain][index])) begin
            unknown++;
          end
          if (first < 0) begin
            first = index;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], bits - length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first after edge %0d, outputs fit a shift of %0d",
                 chain, length[chain], wrong, bits - length[chain], unknown, first, fitting_delay(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges at %0.1f ns", CHAINS, bits - 1, PERIOD_NS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
