// Classifier: tag, overlap ratio and result record of one compared A cluster.
// The A box spans are registered as the match arrives and multiplied in the next cycle, then
// a restoring divider produces one ratio bit a cycle. The matcher holds its result until the
// record is out, so nothing is copied here. Status tokens become status records.
module ccf_classifier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         match_valid,
  output logic         match_ready,
  input  logic [98:0]  match_a,
  input  logic [24:0]  match_overlap,
  input  logic [13:0]  match_b_sum,

  input  logic [7:0]   match_threshold,
  input  logic [79:0]  snapshot,

  output logic         rec_valid,
  output logic [127:0] rec,
  output logic         rec_is_status,
  input  logic         rec_ready,

  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    AREA,
    DIVIDE,
    STATUS
  } state_t;

  state_t      state;
  logic [8:0]  column_span;
  logic [16:0] row_span;
  logic [24:0] area;
  logic [24:0] remainder;
  logic [25:0] doubled;
  logic        quotient_bit;
  logic [6:0]  quotient;
  logic [2:0]  step;
  logic [7:0]  ratio;
  logic [1:0]  tag;
  logic        last_step;
  logic [24:0] area_product;

  logic [1:0]  a_frame;
  logic [7:0]  a_min_column;
  logic [7:0]  a_max_column;
  logic [15:0] a_min_row;
  logic [15:0] a_max_row;
  logic [15:0] a_pixels;
  logic [25:0] a_sum;
  logic [5:0]  a_peak;

  assign a_frame = match_a[97:96];
  assign a_min_column = match_a[95:88];
  assign a_max_column = match_a[87:80];
  assign a_min_row = match_a[79:64];
  assign a_max_row = match_a[63:48];
  assign a_pixels = match_a[47:32];
  assign a_sum = match_a[31:6];
  assign a_peak = match_a[5:0];

  // Restoring division step
  // The overlap never exceeds the area, so eight steps give min(255, overlap * 256 / area).
  assign doubled = {remainder[24:0], 1'b0};
  assign quotient_bit = (doubled >= {1'b0, area});
  assign last_step = (step == 3'd7);
  assign ratio = {quotient, quotient_bit};

  // Tag
  // The ratio is at least the threshold exactly when overlap * 256 >= threshold * area,
  // because the threshold is an integer below 256.
  always_comb begin
    if (match_overlap == '0) begin
      tag = 2'd0;
    end else if (ratio >= match_threshold) begin
      tag = 2'd2;
    end else begin
      tag = 2'd1;
    end
  end

  assign area_product = 25'(column_span) * 25'(row_span);

  // Sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (match_valid) begin
            state <= match_a[98] ? STATUS : AREA;
          end
        end
        AREA: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 1'b1;
          if (last_step) begin
            state <= IDLE;
          end
        end
        STATUS: begin
          if (rec_valid && rec_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Area and divider
  always_ff @(posedge clk) begin
    if ((state == IDLE) && match_valid) begin
      column_span <= {1'b0, a_max_column} - {1'b0, a_min_column} + 9'd1;
      row_span <= {1'b0, a_max_row} - {1'b0, a_min_row} + 17'd1;
    end
    if (state == AREA) begin
      area <= area_product;
      remainder <= match_overlap;
      quotient <= '0;
    end
    if (state == DIVIDE) begin
      remainder <= quotient_bit ? 25'(doubled - {1'b0, area}) : doubled[24:0];
      quotient <= ratio[6:0];
    end
  end

  // Record output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_is_status <= 1'b0;
    end else if ((state == DIVIDE) && last_step) begin
      rec_valid <= 1'b1;
      rec_is_status <= 1'b0;
    end else if ((state == IDLE) && match_valid && match_a[98]) begin
      rec_valid <= 1'b1;
      rec_is_status <= 1'b1;
    end else if (!rec_is_status || rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Status counts follow the snapshot until the record is taken
  always_ff @(posedge clk) begin
    if ((state == DIVIDE) && last_step) begin
      rec <= {2'b01, tag, a_frame, 2'b00, ratio, a_min_column, a_max_column, a_min_row, a_max_row, a_pixels, a_peak, a_sum, 2'b00, match_b_sum};
    end else if (((state == IDLE) && match_valid && match_a[98]) || ((state == STATUS) && !rec_ready)) begin
      rec <= {2'b10, 4'b0000, a_frame, snapshot, 40'd0};
    end
  end

  assign match_ready = ((state == DIVIDE) && last_step) || ((state == STATUS) && rec_valid && rec_ready);
  assign busy = (state != IDLE) || rec_valid || match_valid;

endmodule
