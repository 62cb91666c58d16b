// Read latency and port selection of the SRAM wrappers

`timescale 1ns / 1ps

module tb_sram_wrappers;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.348 clk = ~clk;

  // Single-port 256x16
  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [15:0] wdata;
  logic [15:0] rdata;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [15:0] bist_din;

  ccf_sram_1p_256x16 u_single (
    .clk      (clk),
    .rst_n    (rst_n),
    .req      (req),
    .we       (we),
    .addr     (addr),
    .wdata    (wdata),
    .rdata    (rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // Two-port 512x32
  logic        req_a;
  logic        we_a;
  logic [8:0]  addr_a;
  logic [31:0] wdata_a;
  logic [31:0] rdata_a;
  logic        req_b;
  logic        we_b;
  logic [8:0]  addr_b;
  logic [31:0] wdata_b;
  logic [31:0] rdata_b;

  ccf_sram_2p_512x32 u_dual (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_a      (req_a),
    .we_a       (we_a),
    .addr_a     (addr_a),
    .wdata_a    (wdata_a),
    .rdata_a    (rdata_a),
    .req_b      (req_b),
    .we_b       (we_b),
    .addr_b     (addr_b),
    .wdata_b    (wdata_b),
    .rdata_b    (rdata_b),
    .bist_a_en  (1'b0),
    .bist_a_men (1'b0),
    .bist_a_wen (1'b0),
    .bist_a_ren (1'b0),
    .bist_a_addr(9'd0),
    .bist_a_din (32'd0),
    .bist_b_en  (1'b0),
    .bist_b_men (1'b0),
    .bist_b_wen (1'b0),
    .bist_b_ren (1'b0),
    .bist_b_addr(9'd0),
    .bist_b_din (32'd0)
  );

  task automatic check16(input logic [15:0] expected, input string what);
    if (rdata !== expected) begin
      $error("%s: rdata %h, expected %h", what, rdata, expected);
      errors++;
    end
  endtask

  task automatic check32(input logic [31:0] actual, input logic [31:0] expected, input string what);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    req_a = 1'b0;
    we_a = 1'b0;
    addr_a = '0;
    wdata_a = '0;
    req_b = 1'b0;
    we_b = 1'b0;
    addr_b = '0;
    wdata_b = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    check16(16'h0000, "after reset");

    // Functional write then read
    @(negedge clk);
    req = 1'b1;
    we = 1'b1;
    addr = 8'h12;
    wdata = 16'hbeef;
    @(negedge clk);
    addr = 8'h13;
    wdata = 16'h1234;
    @(negedge clk);
    we = 1'b0;
    addr = 8'h12;
    @(negedge clk);
    req = 1'b0;
    check16(16'h0000, "one cycle after read");
    @(negedge clk);
    check16(16'hbeef, "two cycles after read");
    @(negedge clk);
    check16(16'hbeef, "held after read");

    // Write does not disturb held data
    req = 1'b1;
    we = 1'b1;
    addr = 8'h12;
    wdata = 16'h5555;
    @(negedge clk);
    req = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check16(16'hbeef, "held across write");

    // BIST port takes over
    bist_en = 1'b1;
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 8'h13;
    bist_din = 16'ha5a5;
    req = 1'b1;
    we = 1'b1;
    addr = 8'h13;
    wdata = 16'hffff;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    we = 1'b0;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    req = 1'b0;
    @(negedge clk);
    check16(16'ha5a5, "BIST read");
    @(negedge clk);
    bist_en = 1'b0;
    @(negedge clk);
    req = 1'b1;
    addr = 8'h12;
    @(negedge clk);
    req = 1'b0;
    @(negedge clk);
    check16(16'h5555, "functional read after BIST");

    // Two-port: write on B, read on A, then the reverse
    req_b = 1'b1;
    we_b = 1'b1;
    addr_b = 9'h1ff;
    wdata_b = 32'hcafe_f00d;
    @(negedge clk);
    req_a = 1'b1;
    we_a = 1'b1;
    addr_a = 9'h100;
    wdata_a = 32'h0bad_cafe;
    addr_b = 9'h001;
    wdata_b = 32'h1111_2222;
    @(negedge clk);
    we_a = 1'b0;
    addr_a = 9'h1ff;
    we_b = 1'b0;
    addr_b = 9'h100;
    @(negedge clk);
    req_a = 1'b0;
    req_b = 1'b0;
    @(negedge clk);
    check32(rdata_a, 32'hcafe_f00d, "port A read");
    check32(rdata_b, 32'h0bad_cafe, "port B read");

    if (errors == 0) begin
      $display("PASS tb_sram_wrappers");
    end else begin
      $display("FAIL tb_sram_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
