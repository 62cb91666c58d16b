// Unit bench of test control, the reset synchronizers and the clock gate

`timescale 1ns / 1ps

module tb_test_ctrl;

  logic core_clk = 1'b0;
  logic link_a_clk = 1'b0;
  logic link_b_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;
  logic function_result_valid = 1'b0;
  logic [7:0] function_result_data = '0;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  int   errors = 0;

  always #4.348 core_clk = ~core_clk;
  always #5.0 link_a_clk = ~link_a_clk;
  always #5.3 link_b_clk = ~link_b_clk;

  logic       link_a_domain_clk;
  logic       link_b_domain_clk;
  logic       core_rst_n;
  logic       link_a_rst_n;
  logic       link_b_rst_n;
  logic       clock_gate_test_enable;
  logic       bist_run;
  logic       result_valid;
  logic [7:0] result_data;

  ccf_test_ctrl u_dut (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .bist_mode             (bist_mode),
    .link_a_clk            (link_a_clk),
    .link_b_clk            (link_b_clk),
    .function_result_valid (function_result_valid),
    .function_result_data  (function_result_data),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .link_a_domain_clk     (link_a_domain_clk),
    .link_b_domain_clk     (link_b_domain_clk),
    .core_rst_n            (core_rst_n),
    .link_a_rst_n          (link_a_rst_n),
    .link_b_rst_n          (link_b_rst_n),
    .clock_gate_test_enable(clock_gate_test_enable),
    .bist_run              (bist_run),
    .result_valid          (result_valid),
    .result_data           (result_data)
  );

  // Clock gate and synchronizer
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  ccf_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (gate_enable),
    .test_enable(gate_test_enable),
    .gclk       (gated_clk)
  );

  ccf_sync #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_sync_check (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .data_in (sync_in),
    .data_out(sync_out)
  );

  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $error("%s: %b, expected %b", what, actual, expected);
      errors++;
    end
  endtask

  // Edges of a clock between two events
  int core_edges_to_release;
  int link_a_edges_after_core;
  int link_b_edges_after_core;

  task automatic measure_release();
    fork
      begin
        core_edges_to_release = 0;
        while (core_rst_n !== 1'b1) begin
          @(posedge core_clk);
          #0.01;
          core_edges_to_release++;
        end
      end
    join
    fork
      begin
        link_a_edges_after_core = 0;
        while (link_a_rst_n !== 1'b1) begin
          @(posedge link_a_clk);
          #0.01;
          link_a_edges_after_core++;
        end
      end
      begin
        link_b_edges_after_core = 0;
        while (link_b_rst_n !== 1'b1) begin
          @(posedge link_b_clk);
          #0.01;
          link_b_edges_after_core++;
        end
      end
    join
  endtask

  initial begin
    // Func mode reset release order
    #20;
    expect_bit(core_rst_n, 1'b0, "core reset during rst_n");
    expect_bit(link_a_rst_n, 1'b0, "link A reset during rst_n");
    expect_bit(sync_out[1], 1'b1, "synchronizer reset value");
    #80;
    @(negedge core_clk);
    rst_n = 1'b1;
    measure_release();
    $display("func: core released after %0d core edges, link A %0d and link B %0d own edges later", core_edges_to_release, link_a_edges_after_core, link_b_edges_after_core);
    if (core_edges_to_release != 2) begin
      $error("core reset released after %0d edges, expected 2", core_edges_to_release);
      errors++;
    end
    if (link_a_edges_after_core != 2 || link_b_edges_after_core != 2) begin
      $error("link resets released %0d and %0d edges after the core, expected 2", link_a_edges_after_core, link_b_edges_after_core);
      errors++;
    end

    // Asynchronous assertion
    #3.1 rst_n = 1'b0;
    #0.1;
    expect_bit(core_rst_n, 1'b0, "core reset asserted at once");
    expect_bit(link_a_rst_n, 1'b0, "link A reset asserted at once");
    expect_bit(link_b_rst_n, 1'b0, "link B reset asserted at once");
    #100 rst_n = 1'b1;
    repeat (10) @(posedge link_b_clk);

    // Func mode clocks and result pads
    for (int step = 0; step < 20; step++) begin
      #($urandom_range(900) / 100.0);
      function_result_valid = $urandom_range(1);
      function_result_data = 8'($urandom);
      #0.1;
      expect_bit(link_a_domain_clk, link_a_clk, "func link A clock");
      expect_bit(link_b_domain_clk, link_b_clk, "func link B clock");
      if (result_valid !== function_result_valid || result_data !== function_result_data) begin
        $error("func result pads %b %h, expected %b %h", result_valid, result_data, function_result_valid, function_result_data);
        errors++;
      end
    end
    expect_bit(bist_run, 1'b0, "func bist_run");
    expect_bit(clock_gate_test_enable, 1'b0, "func clock gate test enable");

    // Sync delay
    @(negedge core_clk);
    sync_in = 4'b0110;
    @(posedge core_clk);
    #0.1;
    expect_bit(sync_out[2], 1'b0, "synchronizer after one edge");
    @(posedge core_clk);
    #0.1;
    expect_bit(sync_out[2], 1'b1, "synchronizer after two edges");

    // Clock gate
    @(negedge core_clk);
    gated_edges = 0;
    repeat (5) @(posedge core_clk);
    #0.1;
    if (gated_edges != 0) begin
      $error("gated clock ran %0d edges while disabled", gated_edges);
      errors++;
    end
    @(negedge core_clk);
    gate_enable = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1;
    @(negedge core_clk);
    gate_enable = 1'b0;
    gate_test_enable = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1;
    if (gated_edges != 10) begin
      $error("gated clock ran %0d edges, expected 10", gated_edges);
      errors++;
    end
    gate_test_enable = 1'b0;

    // BIST mode keeps the links in reset
    rst_n = 1'b0;
    bist_mode = 1'b1;
    #100 rst_n = 1'b1;
    repeat (20) @(posedge link_b_clk);
    #0.1;
    expect_bit(bist_run, 1'b1, "bist bist_run");
    expect_bit(core_rst_n, 1'b1, "bist core reset released");
    expect_bit(link_a_rst_n, 1'b0, "bist link A held in reset");
    expect_bit(link_b_rst_n, 1'b0, "bist link B held in reset");
    function_result_valid = 1'b1;
    bist_done = 1'b1;
    bist_fail = 1'b0;
    #0.1;
    if (result_valid !== 1'b0 || result_data !== 8'h01) begin
      $error("bist result pads %b %h, expected 0 01", result_valid, result_data);
      errors++;
    end
    bist_fail = 1'b1;
    #0.1;
    if (result_data !== 8'h03) begin
      $error("bist result pads %h, expected 03", result_data);
      errors++;
    end

    // Scan mode: core clock everywhere, resets straight from the pin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int step = 0; step < 20; step++) begin
      #($urandom_range(900) / 100.0);
      expect_bit(link_a_domain_clk, core_clk, "scan link A clock");
      expect_bit(link_b_domain_clk, core_clk, "scan link B clock");
    end
    expect_bit(clock_gate_test_enable, 1'b1, "shift clock gate test enable");
    expect_bit(bist_run, 1'b0, "scan bist_run");
    scan_en = 1'b0;
    #0.1;
    expect_bit(clock_gate_test_enable, 1'b0, "capture clock gate test enable");
    rst_n = 1'b0;
    #0.1;
    expect_bit(core_rst_n, 1'b0, "scan core reset follows pin");
    rst_n = 1'b1;
    #0.1;
    expect_bit(core_rst_n, 1'b1, "scan core reset released with pin");
    expect_bit(link_a_rst_n, 1'b1, "scan link A reset released with pin");
    expect_bit(link_b_rst_n, 1'b1, "scan link B reset released with pin");
    if (result_valid !== 1'b0 || result_data !== 8'h00) begin
      $error("scan result pads %b %h, expected the placeholder outputs 0 00", result_valid, result_data);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_test_ctrl");
    end else begin
      $display("FAIL tb_test_ctrl: %0d errors", errors);
      $error("tb_test_ctrl failed");
    end
    $finish;
  end

endmodule
