// Unit bench of the memory BIST on all nine SRAM wrappers

`timescale 1ns / 1ps

module tb_mbist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_run = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;

  // BIST controller
  logic             done;
  logic             fail;
  logic             bist_en;
  logic             single_men;
  logic             single_wen;
  logic             single_ren;
  logic [7:0]       single_addr;
  logic [63:0]      single_din;
  logic             two_port_a_men;
  logic             two_port_a_wen;
  logic             two_port_a_ren;
  logic [8:0]       two_port_a_addr;
  logic [31:0]      two_port_a_din;
  logic             two_port_b_men;
  logic             two_port_b_wen;
  logic             two_port_b_ren;
  logic [8:0]       two_port_b_addr;
  logic [31:0]      two_port_b_din;
  logic [1:0][31:0] previous_rdata_a;
  logic [1:0][31:0] previous_rdata_b;
  logic [1:0][15:0] parent_rdata;
  logic [1:0][63:0] box_rdata;
  logic [1:0][31:0] intensity_rdata;
  logic [63:0]      queue_rdata;

  ccf_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_run        (bist_run),
    .done            (done),
    .fail            (fail),
    .bist_en         (bist_en),
    .single_men      (single_men),
    .single_wen      (single_wen),
    .single_ren      (single_ren),
    .single_addr     (single_addr),
    .single_din      (single_din),
    .two_port_a_men  (two_port_a_men),
    .two_port_a_wen  (two_port_a_wen),
    .two_port_a_ren  (two_port_a_ren),
    .two_port_a_addr (two_port_a_addr),
    .two_port_a_din  (two_port_a_din),
    .two_port_b_men  (two_port_b_men),
    .two_port_b_wen  (two_port_b_wen),
    .two_port_b_ren  (two_port_b_ren),
    .two_port_b_addr (two_port_b_addr),
    .two_port_b_din  (two_port_b_din),
    .previous_rdata_a(previous_rdata_a),
    .previous_rdata_b(previous_rdata_b),
    .parent_rdata    (parent_rdata),
    .box_rdata       (box_rdata),
    .intensity_rdata (intensity_rdata),
    .queue_rdata     (queue_rdata)
  );

  // Memories, functional ports idle
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    ccf_sram_2p_512x32 u_previous (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_a      (1'b0),
      .we_a       (1'b0),
      .addr_a     (9'd0),
      .wdata_a    (32'd0),
      .rdata_a    (previous_rdata_a[channel]),
      .req_b      (1'b0),
      .we_b       (1'b0),
      .addr_b     (9'd0),
      .wdata_b    (32'd0),
      .rdata_b    (previous_rdata_b[channel]),
      .bist_a_en  (bist_en),
      .bist_a_men (two_port_a_men),
      .bist_a_wen (two_port_a_wen),
      .bist_a_ren (two_port_a_ren),
      .bist_a_addr(two_port_a_addr),
      .bist_a_din (two_port_a_din),
      .bist_b_en  (bist_en),
      .bist_b_men (two_port_b_men),
      .bist_b_wen (two_port_b_wen),
      .bist_b_ren (two_port_b_ren),
      .bist_b_addr(two_port_b_addr),
      .bist_b_din (two_port_b_din)
    );

    ccf_sram_1p_256x16 u_parent (
      .clk      (clk),
      .rst_n    (rst_n),
      .req      (1'b0),
      .we       (1'b0),
      .addr     (8'd0),
      .wdata    (16'd0),
      .rdata    (parent_rdata[channel]),
      .bist_en  (bist_en),
      .bist_men (single_men),
      .bist_wen (single_wen),
      .bist_ren (single_ren),
      .bist_addr(single_addr),
      .bist_din (single_din[15:0])
    );

    ccf_sram_1p_256x64 u_box (
      .clk      (clk),
      .rst_n    (rst_n),
      .req      (1'b0),
      .we       (1'b0),
      .addr     (8'd0),
      .wdata    (64'd0),
      .rdata    (box_rdata[channel]),
      .bist_en  (bist_en),
      .bist_men (single_men),
      .bist_wen (single_wen),
      .bist_ren (single_ren),
      .bist_addr(single_addr),
      .bist_din (single_din)
    );

    ccf_sram_1p_256x32 u_intensity (
      .clk      (clk),
      .rst_n    (rst_n),
      .req      (1'b0),
      .we       (1'b0),
      .addr     (8'd0),
      .wdata    (32'd0),
      .rdata    (intensity_rdata[channel]),
      .bist_en  (bist_en),
      .bist_men (single_men),
      .bist_wen (single_wen),
      .bist_ren (single_ren),
      .bist_addr(single_addr),
      .bist_din (single_din[31:0])
    );
  end

  ccf_sram_1p_256x64 u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (1'b0),
    .we       (1'b0),
    .addr     (8'd0),
    .wdata    (64'd0),
    .rdata    (queue_rdata),
    .bist_en  (bist_en),
    .bist_men (single_men),
    .bist_wen (single_wen),
    .bist_ren (single_ren),
    .bist_addr(single_addr),
    .bist_din (single_din)
  );

  // Access counts
  int two_port_a_writes = 0;
  int two_port_a_reads = 0;
  int two_port_b_writes = 0;
  int two_port_b_reads = 0;
  int single_writes = 0;
  int single_reads = 0;

  always @(posedge clk) begin
    if (two_port_a_men) begin
      two_port_a_writes += two_port_a_wen;
      two_port_a_reads += two_port_a_ren;
    end
    if (two_port_b_men) begin
      two_port_b_writes += two_port_b_wen;
      two_port_b_reads += two_port_b_ren;
    end
    if (single_men) begin
      single_writes += single_wen;
      single_reads += single_ren;
    end
  end

  // Run, with +expect_fail for a faulty memory model
  bit   expect_fail;
  int   cycles;
  real  start_time;

  task automatic check_outputs(input string when);
    if (done !== 1'b1) begin
      $error("%s: done is %b", when, done);
      errors++;
    end
    if (fail !== expect_fail) begin
      $error("%s: fail is %b, expected %b", when, fail, expect_fail);
      errors++;
    end
  endtask

  initial begin
    expect_fail = $test$plusargs("expect_fail");

    // Nothing runs without bist_run
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (50) @(posedge clk);
    if (done !== 1'b0 || fail !== 1'b0 || bist_en !== 1'b0) begin
      $error("BIST active without bist_run");
      errors++;
    end

    // Reset with bist_run, then the full march
    #1 rst_n = 1'b0;
    bist_run = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    start_time = $realtime;
    cycles = 0;
    while (done !== 1'b1 && cycles < 12000) begin
      @(posedge clk);
      cycles++;
      if (fail === 1'bx || done === 1'bx) begin
        $error("done or fail unknown at cycle %0d", cycles);
        errors++;
        break;
      end
    end
    $display("done after %0d cycles (%.1f us at 115 MHz), fail %b", cycles, cycles * 8.696 / 1000.0, fail);
    check_outputs("at done");

    // March C- is 10 operations a word: 5 writes and 5 reads
    if (two_port_a_writes != 5 * 512 || two_port_a_reads != 5 * 512 || two_port_b_writes != 5 * 512 || two_port_b_reads != 5 * 512) begin
      $error("two-port accesses: A %0d/%0d, B %0d/%0d writes/reads", two_port_a_writes, two_port_a_reads, two_port_b_writes, two_port_b_reads);
      errors++;
    end
    if (single_writes != 5 * 256 || single_reads != 5 * 256) begin
      $error("single-port accesses: %0d writes, %0d reads", single_writes, single_reads);
      errors++;
    end

    // Held until reset
    repeat (500) @(posedge clk);
    check_outputs("500 cycles later");
    #1 rst_n = 1'b0;
    #1;
    if (done !== 1'b0 || fail !== 1'b0) begin
      $error("done and fail not cleared by reset");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_mbist%s", expect_fail ? " (fault detected)" : "");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
      $error("tb_mbist failed");
    end
    $finish;
  end

endmodule
