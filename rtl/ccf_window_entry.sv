// One window entry of channel B with its overlap comparator
module ccf_window_entry (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic        load_valid,
  input  logic        load_live,
  input  logic [61:0] load_data,
  input  logic        retire,
  output logic        entry_valid,
  output logic        entry_live,
  output logic [61:0] entry_data,

  input  logic        capture,
  input  logic        multiply,
  input  logic        in_window,
  input  logic [47:0] a_box,
  output logic [24:0] overlap
);

  logic [7:0]  b_min_column;
  logic [7:0]  b_max_column;
  logic [15:0] b_min_row;
  logic [15:0] b_max_row;

  logic [7:0]  a_min_column;
  logic [7:0]  a_max_column;
  logic [15:0] a_min_row;
  logic [15:0] a_max_row;

  logic [7:0]  column_low;
  logic [7:0]  column_high;
  logic [15:0] row_low;
  logic [15:0] row_high;
  logic        eligible;
  logic [8:0]  column_span;
  logic [16:0] row_span;
  logic [8:0]  column_overlap;
  logic [16:0] row_overlap;

  // Entry storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (load) begin
      entry_valid <= load_valid;
    end
  end

  // An entry takes part in compares only while live. The matcher loads it live only in the
  // loader's reference frame and retires every entry when that frame moves on, so an entry
  // never meets a later frame of the same number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_live <= 1'b0;
    end else if (load) begin
      entry_live <= load_live;
    end else if (retire) begin
      entry_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_data <= load_data;
    end
  end

  assign b_min_column = entry_data[61:54];
  assign b_max_column = entry_data[53:46];
  assign b_min_row = entry_data[45:30];
  assign b_max_row = entry_data[29:14];

  assign a_min_column = a_box[47:40];
  assign a_max_column = a_box[39:32];
  assign a_min_row = a_box[31:16];
  assign a_max_row = a_box[15:0];

  // Box intersection
  assign column_low = (a_min_column > b_min_column) ? a_min_column : b_min_column;
  assign column_high = (a_max_column < b_max_column) ? a_max_column : b_max_column;
  assign row_low = (a_min_row > b_min_row) ? a_min_row : b_min_row;
  assign row_high = (a_max_row < b_max_row) ? a_max_row : b_max_row;
  assign eligible = entry_valid && entry_live && in_window;
  assign column_span = {1'b0, column_high} - {1'b0, column_low} + 9'd1;
  assign row_span = {1'b0, row_high} - {1'b0, row_low} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_overlap <= '0;
      row_overlap <= '0;
    end else if (capture) begin
      if (eligible && (column_high >= column_low) && (row_high >= row_low)) begin
        column_overlap <= column_span;
        row_overlap <= row_span;
      end else begin
        column_overlap <= '0;
        row_overlap <= '0;
      end
    end
  end

  // Overlap area, at most 2^24
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap <= '0;
    end else if (multiply) begin
      overlap <= 25'(column_overlap) * 25'(row_overlap);
    end
  end

endmodule
