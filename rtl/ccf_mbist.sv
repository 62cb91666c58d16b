// Memory BIST: March C- on all nine SRAMs at once through their BIST ports.
// One sequencer walks the elements (up w0; up r0 w1; up r1 w0; down r0 w1;
// down r1 w0; up r0) over 512 addresses with all-zero and all-one words, one
// operation a cycle, and every read is compared two cycles later with the
// value it should hold. Done and fail stay set until reset.

module ccf_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_run,
  output logic             done,
  output logic             fail,

  output logic             bist_en,

  output logic             single_men,
  output logic             single_wen,
  output logic             single_ren,
  output logic [7:0]       single_addr,
  output logic [63:0]      single_din,

  output logic             two_port_a_men,
  output logic             two_port_a_wen,
  output logic             two_port_a_ren,
  output logic [8:0]       two_port_a_addr,
  output logic [31:0]      two_port_a_din,
  output logic             two_port_b_men,
  output logic             two_port_b_wen,
  output logic             two_port_b_ren,
  output logic [8:0]       two_port_b_addr,
  output logic [31:0]      two_port_b_din,

  input  logic [1:0][31:0] previous_rdata_a,
  input  logic [1:0][31:0] previous_rdata_b,
  input  logic [1:0][15:0] parent_rdata,
  input  logic [1:0][63:0] box_rdata,
  input  logic [1:0][31:0] intensity_rdata,
  input  logic [63:0]      queue_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    FLUSH,
    FINISHED
  } bist_state_t;

  bist_state_t state_q;
  logic [1:0]  wait_count_q;
  logic        pass_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        second_op_q;

  // Operation decode
  logic two_ops;
  logic is_read;
  logic data_bit;
  logic descending;
  logic last_address;
  logic last_op;

  assign two_ops      = (element_q != 3'd0) & (element_q != 3'd5);
  assign is_read      = (element_q == 3'd5) | (two_ops & ~second_op_q);
  assign data_bit     = is_read ? ((element_q == 3'd2) | (element_q == 3'd4)) : ((element_q == 3'd1) | (element_q == 3'd3));
  assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_address = descending ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_op      = ~two_ops | second_op_q;

  // Sequencer
  // Pass 0 runs the march on the single-port memories and on port A of each
  // two-port memory, and pass 1 repeats it on port B, so each port's own
  // decoder, write and read paths are tested on the shared array.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      wait_count_q <= '0;
      pass_q       <= 1'b0;
      element_q    <= '0;
      address_q    <= '0;
      second_op_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (bist_run) begin
            state_q <= SETUP;
          end
        end
        // The macros take no access in the cycle after BIST_EN changes.
        SETUP: begin
          wait_count_q <= wait_count_q + 2'd1;
          if (wait_count_q == 2'd3) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          second_op_q <= two_ops & ~second_op_q;
          if (last_op) begin
            if (!last_address) begin
              address_q <= descending ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              address_q <= ((element_q == 3'd2) | (element_q == 3'd3)) ? 9'd511 : 9'd0;
            end else if (!pass_q) begin
              pass_q    <= 1'b1;
              element_q <= 3'd0;
              address_q <= 9'd0;
            end else begin
              state_q      <= FLUSH;
              wait_count_q <= '0;
            end
          end
        end
        FLUSH: begin
          wait_count_q <= wait_count_q + 2'd1;
          if (wait_count_q == 2'd3) begin
            state_q <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BIST port drive
  logic marching;
  logic single_active;

  assign marching      = (state_q == MARCH);
  assign single_active = marching & ~pass_q & ~address_q[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en        <= 1'b0;
      single_men     <= 1'b0;
      two_port_a_men <= 1'b0;
      two_port_b_men <= 1'b0;
      single_wen     <= 1'b0;
      single_ren     <= 1'b0;
      single_addr    <= '0;
      single_din     <= '0;
      two_port_a_wen <= 1'b0;
      two_port_a_ren <= 1'b0;
      two_port_a_addr <= '0;
      two_port_a_din <= '0;
      two_port_b_wen <= 1'b0;
      two_port_b_ren <= 1'b0;
      two_port_b_addr <= '0;
      two_port_b_din <= '0;
    end else begin
      bist_en         <= (state_q != IDLE);
      single_men      <= single_active;
      two_port_a_men  <= marching & ~pass_q;
      two_port_b_men  <= marching & pass_q;
      single_wen      <= ~is_read;
      single_ren      <= is_read;
      single_addr     <= address_q[7:0];
      single_din      <= {64{data_bit}};
      two_port_a_wen  <= ~is_read;
      two_port_a_ren  <= is_read;
      two_port_a_addr <= address_q;
      two_port_a_din  <= {32{data_bit}};
      two_port_b_wen  <= ~is_read;
      two_port_b_ren  <= is_read;
      two_port_b_addr <= address_q;
      two_port_b_din  <= {32{data_bit}};
    end
  end

  // Expected read data, aligned with the wrappers' read registers
  logic [2:0] check_single_q;
  logic [2:0] check_a_q;
  logic [2:0] check_b_q;
  logic [2:0] expected_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_single_q <= '0;
      check_a_q      <= '0;
      check_b_q      <= '0;
      expected_q     <= '0;
    end else begin
      check_single_q <= {check_single_q[1:0], single_active & is_read};
      check_a_q      <= {check_a_q[1:0], marching & ~pass_q & is_read};
      check_b_q      <= {check_b_q[1:0], marching & pass_q & is_read};
      expected_q     <= {expected_q[1:0], data_bit};
    end
  end

  // Compare
  logic       expected;
  logic [8:0] mismatch_q;

  assign expected = expected_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q[0] <= check_a_q[2] & (previous_rdata_a[0] != {32{expected}});
      mismatch_q[1] <= check_a_q[2] & (previous_rdata_a[1] != {32{expected}});
      mismatch_q[2] <= check_b_q[2] & ((previous_rdata_b[0] != {32{expected}}) | (previous_rdata_b[1] != {32{expected}}));
      mismatch_q[3] <= check_single_q[2] & (parent_rdata[0] != {16{expected}});
      mismatch_q[4] <= check_single_q[2] & (parent_rdata[1] != {16{expected}});
      mismatch_q[5] <= check_single_q[2] & ((box_rdata[0] != {64{expected}}) | (box_rdata[1] != {64{expected}}));
      mismatch_q[6] <= check_single_q[2] & (intensity_rdata[0] != {32{expected}});
      mismatch_q[7] <= check_single_q[2] & (intensity_rdata[1] != {32{expected}});
      mismatch_q[8] <= check_single_q[2] & (queue_rdata != {64{expected}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      fail <= fail | (|mismatch_q);
      done <= done | (state_q == FINISHED);
    end
  end

endmodule
