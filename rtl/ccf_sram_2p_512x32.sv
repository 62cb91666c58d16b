// Two-port 512x32 SRAM with registered read data on both ports and BIST ports

module ccf_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_a,
  input  logic        we_a,
  input  logic [8:0]  addr_a,
  input  logic [31:0] wdata_a,
  output logic [31:0] rdata_a,
  input  logic        req_b,
  input  logic        we_b,
  input  logic [8:0]  addr_b,
  input  logic [31:0] wdata_b,
  output logic [31:0] rdata_b,
  input  logic        bist_a_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_en,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;
  logic        read_a_q;
  logic        read_b_q;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (req_a),
    .A_WEN      (req_a & we_a),
    .A_REN      (req_a & ~we_a),
    .A_ADDR     (addr_a),
    .A_DIN      (wdata_a),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_a_en),
    .A_BIST_MEN (bist_a_men),
    .A_BIST_WEN (bist_a_wen),
    .A_BIST_REN (bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN (bist_a_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (req_b),
    .B_WEN      (req_b & we_b),
    .B_REN      (req_b & ~we_b),
    .B_ADDR     (addr_b),
    .B_DIN      (wdata_b),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout_b),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_b_en),
    .B_BIST_MEN (bist_b_men),
    .B_BIST_WEN (bist_b_wen),
    .B_BIST_REN (bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN (bist_b_din),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Read capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_q <= 1'b0;
      read_b_q <= 1'b0;
    end else begin
      read_a_q <= bist_a_en ? (bist_a_men & bist_a_ren) : (req_a & ~we_a);
      read_b_q <= bist_b_en ? (bist_b_men & bist_b_ren) : (req_b & ~we_b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_a <= '0;
    end else if (read_a_q) begin
      rdata_a <= macro_dout_a;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_b <= '0;
    end else if (read_b_q) begin
      rdata_b <= macro_dout_b;
    end
  end

endmodule
