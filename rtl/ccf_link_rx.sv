// Link receiver: captures one detector link, pairs and decodes its words
// and writes runs, row ends, frame markers and configuration writes into a
// dual-clock FIFO towards the core. After reset it discards words until a
// row end directly followed by a frame marker. While the FIFO is full, runs
// and configuration writes are dropped and counted, and row ends and one
// frame marker are held back and written later, with row ends merged.
// The decode logic and the FIFO storage run on gated clocks, which stop
// while the link is idle.

module ccf_link_rx #(
  parameter bit CHANNEL_A = 1'b1
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [15:0] link_data,
  input  logic        test_enable,
  output logic [7:0]  overflow_count_gray,
  output logic [7:0]  error_count_gray,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_pop,
  output logic        entry_valid,
  output logic [33:0] entry
);

  localparam logic [1:0] KIND_RUN     = 2'd0;
  localparam logic [1:0] KIND_ROW_END = 2'd1;
  localparam logic [1:0] KIND_FRAME   = 2'd2;
  localparam logic [1:0] KIND_CONFIG  = 2'd3;

  // Pad capture
  logic        link_valid_q;
  logic [15:0] link_data_q;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid_q <= 1'b0;
      link_data_q  <= '0;
    end else begin
      link_valid_q <= link_valid;
      link_data_q  <= link_data;
    end
  end

  // Word classes
  logic is_run_head;
  logic is_row_end;
  logic is_frame_marker;
  logic is_config_head;

  assign is_run_head     = (link_data_q[15:8] <= link_data_q[7:0]);
  assign is_row_end      = (link_data_q == 16'hff00);
  assign is_frame_marker = (link_data_q[15:2] == 14'h3fc4);
  assign is_config_head  = (link_data_q[15:8] == 8'hfe) & (link_data_q[7:0] < 8'hfe);

  // Pairing and decode
  typedef enum logic [2:0] {
    HUNT,
    HEAD,
    RUN_SECOND,
    CONFIG_SECOND,
    DISCARD_SECOND
  } parse_state_t;

  parse_state_t parse_state_q;
  logic         hunt_row_end_q;
  logic [7:0]   head_high_q;
  logic [7:0]   head_low_q;
  logic         run_in_order_q;
  logic         row_has_run_q;
  logic [8:0]   row_limit_q;
  logic         event_valid_q;
  logic [1:0]   event_kind_q;
  logic [31:0]  event_data_q;
  logic         error_event_q;
  logic         run_in_order;

  // A run must start beyond the previous run's end plus one.
  assign run_in_order = ~row_has_run_q | ({1'b0, link_data_q[15:8]} > row_limit_q);

  // Decode clock gate
  logic decode_clk;
  logic decode_enable;
  logic before_valid_q;
  logic frame_held_q;

  // Every decode, staging and count register holds its value in a cycle
  // with no captured word, no event pulse to clear and nothing held back.
  assign decode_enable = link_valid_q | event_valid_q | error_event_q | before_valid_q | frame_held_q;

  ccf_clock_gate u_decode_gate (
    .clk        (link_clk),
    .enable     (decode_enable),
    .test_enable(test_enable),
    .gclk       (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      parse_state_q  <= HUNT;
      hunt_row_end_q <= 1'b0;
      head_high_q    <= '0;
      head_low_q     <= '0;
      run_in_order_q <= 1'b0;
      row_has_run_q  <= 1'b0;
      row_limit_q    <= '0;
      event_valid_q  <= 1'b0;
      event_kind_q   <= KIND_RUN;
      event_data_q   <= '0;
      error_event_q  <= 1'b0;
    end else begin
      event_valid_q <= 1'b0;
      error_event_q <= 1'b0;
      if (link_valid_q) begin
        case (parse_state_q)
          HUNT: begin
            hunt_row_end_q <= is_row_end;
            if (hunt_row_end_q & is_frame_marker) begin
              parse_state_q <= HEAD;
              row_has_run_q <= 1'b0;
              event_valid_q <= 1'b1;
              event_kind_q  <= KIND_FRAME;
              event_data_q  <= {30'd0, link_data_q[1:0]};
            end
          end
          HEAD: begin
            head_high_q <= link_data_q[15:8];
            head_low_q  <= link_data_q[7:0];
            if (is_run_head) begin
              parse_state_q  <= RUN_SECOND;
              run_in_order_q <= run_in_order;
              error_event_q  <= ~run_in_order;
              if (run_in_order) begin
                row_has_run_q <= 1'b1;
                row_limit_q   <= {1'b0, link_data_q[7:0]} + 9'd1;
              end
            end else if (is_row_end | is_frame_marker) begin
              row_has_run_q <= 1'b0;
              event_valid_q <= 1'b1;
              event_kind_q  <= is_row_end ? KIND_ROW_END : KIND_FRAME;
              event_data_q  <= is_row_end ? 32'd1 : {30'd0, link_data_q[1:0]};
            end else if (is_config_head & CHANNEL_A) begin
              parse_state_q <= CONFIG_SECOND;
            end else begin
              parse_state_q <= DISCARD_SECOND;
              error_event_q <= 1'b1;
            end
          end
          RUN_SECOND: begin
            parse_state_q <= HEAD;
            event_valid_q <= run_in_order_q;
            event_kind_q  <= KIND_RUN;
            event_data_q  <= {head_high_q, head_low_q, link_data_q};
          end
          CONFIG_SECOND: begin
            parse_state_q <= HEAD;
            event_valid_q <= 1'b1;
            event_kind_q  <= KIND_CONFIG;
            event_data_q  <= {8'd0, head_low_q, link_data_q};
          end
          default: begin
            parse_state_q <= HEAD;
          end
        endcase
      end
    end
  end

  // Held row ends and frame marker
  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return (value == 16'hffff) ? value : value + 16'd1;
  endfunction

  logic        fifo_full;
  logic        fifo_write;
  logic [33:0] fifo_data;
  logic [15:0] before_count_q;
  logic [1:0]  held_frame_q;
  logic        after_valid_q;
  logic [15:0] after_count_q;
  logic        overflow_event;

  logic        backlog;
  logic        drain_before;
  logic        drain_frame;
  logic        write_event;
  logic        before_valid_kept;
  logic [15:0] before_count_kept;
  logic        frame_held_kept;
  logic        after_valid_kept;
  logic [15:0] after_count_kept;

  assign backlog      = before_valid_q | frame_held_q;
  assign drain_before = ~fifo_full & before_valid_q;
  assign drain_frame  = ~fifo_full & ~before_valid_q & frame_held_q;
  assign write_event  = ~fifo_full & ~backlog & event_valid_q;
  assign fifo_write   = drain_before | drain_frame | write_event;

  always_comb begin
    if (drain_before) begin
      fifo_data = {KIND_ROW_END, 16'd0, before_count_q};
    end else if (drain_frame) begin
      fifo_data = {KIND_FRAME, 30'd0, held_frame_q};
    end else begin
      fifo_data = {event_kind_q, event_data_q};
    end
  end

  // Backlog after this cycle's write, before the new event is added
  always_comb begin
    before_valid_kept = before_valid_q & ~drain_before;
    before_count_kept = before_count_q;
    frame_held_kept   = frame_held_q & ~drain_frame;
    after_valid_kept  = after_valid_q;
    after_count_kept  = after_count_q;
    if (drain_frame) begin
      before_valid_kept = after_valid_q;
      before_count_kept = after_count_q;
      after_valid_kept  = 1'b0;
      after_count_kept  = '0;
    end
  end

  // An event that arrives behind a backlog, or at a full FIFO, never
  // overtakes what is held, so runs and configuration writes are dropped.
  always_ff @(posedge decode_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      before_valid_q <= 1'b0;
      before_count_q <= '0;
      frame_held_q   <= 1'b0;
      held_frame_q   <= '0;
      after_valid_q  <= 1'b0;
      after_count_q  <= '0;
    end else begin
      before_valid_q <= before_valid_kept;
      before_count_q <= before_count_kept;
      frame_held_q   <= frame_held_kept;
      after_valid_q  <= after_valid_kept;
      after_count_q  <= after_count_kept;
      if (event_valid_q & ~write_event) begin
        if (event_kind_q == KIND_ROW_END) begin
          if (frame_held_kept) begin
            after_valid_q <= 1'b1;
            after_count_q <= after_valid_kept ? saturate_increment(after_count_kept) : 16'd1;
          end else begin
            before_valid_q <= 1'b1;
            before_count_q <= before_valid_kept ? saturate_increment(before_count_kept) : 16'd1;
          end
        end else if ((event_kind_q == KIND_FRAME) & ~frame_held_kept) begin
          frame_held_q <= 1'b1;
          held_frame_q <= event_data_q[1:0];
        end
      end
    end
  end

  assign overflow_event = event_valid_q & ~write_event & ((event_kind_q == KIND_RUN) | (event_kind_q == KIND_CONFIG) | ((event_kind_q == KIND_FRAME) & frame_held_kept));

  // Error counts in Gray code
  logic [7:0] overflow_count_q;
  logic [7:0] error_count_q;
  logic [7:0] overflow_count_next;
  logic [7:0] error_count_next;

  assign overflow_count_next = (overflow_event & (overflow_count_q != 8'hff)) ? overflow_count_q + 8'd1 : overflow_count_q;
  assign error_count_next    = (error_event_q & (error_count_q != 8'hff)) ? error_count_q + 8'd1 : error_count_q;

  always_ff @(posedge decode_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      overflow_count_q    <= '0;
      error_count_q       <= '0;
      overflow_count_gray <= '0;
      error_count_gray    <= '0;
    end else begin
      overflow_count_q    <= overflow_count_next;
      error_count_q       <= error_count_next;
      overflow_count_gray <= overflow_count_next ^ (overflow_count_next >> 1);
      error_count_gray    <= error_count_next ^ (error_count_next >> 1);
    end
  end

  // Link FIFO
  ccf_async_fifo #(
    .WIDTH     (34),
    .ADDR_WIDTH(6)
  ) u_fifo (
    .write_clk   (link_clk),
    .write_rst_n (link_rst_n),
    .test_enable (test_enable),
    .write_enable(fifo_write),
    .write_data  (fifo_data),
    .write_full  (fifo_full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_pop    (entry_pop),
    .read_valid  (entry_valid),
    .read_data   (entry)
  );

endmodule
