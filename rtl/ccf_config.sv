// Configuration registers written from link A
module ccf_config #(
  parameter int WINDOW_SIZE_RESET = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [7:0]  match_threshold,
  output logic [5:0]  window_size,
  output logic [15:0] min_pixels,
  output logic [2:0]  row_tolerance
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_threshold <= 8'd128;
      window_size <= 6'(WINDOW_SIZE_RESET);
      min_pixels <= 16'd1;
      row_tolerance <= 3'd2;
    end else if (cfg_valid) begin
      case (cfg_addr)
        8'h00: match_threshold <= cfg_data[7:0];
        8'h01: window_size <= cfg_data[5:0];
        8'h02: min_pixels <= cfg_data;
        8'h03: row_tolerance <= cfg_data[2:0];
        default: ;
      endcase
    end
  end

endmodule
