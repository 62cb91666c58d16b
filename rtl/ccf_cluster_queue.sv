// Channel B closed-cluster queue, 256 entries in a single-port SRAM.
// Pushes are registered and written at once, because the labeler never waits, and reads take
// the port in the other cycles to refill a four-entry head buffer in flops, so the matcher
// sees the head without the SRAM latency and can pop one entry a cycle. A push into an empty
// queue goes straight to the buffer, and a push that finds 256 entries held is dropped.
module ccf_cluster_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [47:0] push_box,
  input  logic [1:0]  push_frame,
  input  logic [25:0] push_sum,

  output logic        head_valid,
  output logic [63:0] head,
  input  logic        pop,
  output logic        empty,
  output logic        queue_full_event,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout
);

  localparam int CAPACITY = 256;
  localparam int BUFFER_DEPTH = 4;

  logic        input_valid;
  logic [63:0] input_data;
  logic [13:0] saturated_sum;

  logic [8:0]  occupancy;
  logic [8:0]  sram_count;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        flight_first;
  logic        flight_second;

  logic [63:0] buffer_data [BUFFER_DEPTH];
  logic [2:0]  buffer_count;
  logic [2:0]  reserved;

  logic        accept;
  logic        bypass;
  logic        sram_write;
  logic        read_issue;
  logic        head_pop;
  logic        incoming;
  logic [63:0] incoming_data;
  logic [2:0]  kept_count;

  logic        sram_req;
  logic [7:0]  sram_address;
  logic [63:0] sram_rdata;

  // Input register
  assign saturated_sum = (push_sum[25:14] != '0) ? 14'h3fff : push_sum[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      input_data <= {push_box, push_frame, saturated_sum};
    end
  end

  // Admission and port arbitration
  assign accept = input_valid && (occupancy != 9'(CAPACITY));
  assign reserved = buffer_count + 3'(flight_first) + 3'(flight_second);
  assign bypass = accept && (sram_count == '0) && !flight_first && !flight_second && (buffer_count != 3'(BUFFER_DEPTH));
  assign sram_write = accept && !bypass;
  assign read_issue = !sram_write && (sram_count != '0) && (reserved < 3'(BUFFER_DEPTH));
  assign head_pop = pop && head_valid;

  assign sram_req = sram_write || read_issue;
  assign sram_address = sram_write ? write_address : read_address;

  // Queue SRAM
  ccf_sram_1p_256x64 u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (sram_req),
    .we        (sram_write),
    .addr      (sram_address),
    .wdata     (input_data),
    .rdata     (sram_rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_dout = sram_rdata;

  // Counters and read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      sram_count <= '0;
      write_address <= '0;
      read_address <= '0;
      flight_first <= 1'b0;
      flight_second <= 1'b0;
      queue_full_event <= 1'b0;
    end else begin
      queue_full_event <= input_valid && !accept;
      flight_first <= read_issue;
      flight_second <= flight_first;
      if (accept && !head_pop) begin
        occupancy <= occupancy + 1'b1;
      end else if (head_pop && !accept) begin
        occupancy <= occupancy - 1'b1;
      end
      if (sram_write) begin
        write_address <= write_address + 1'b1;
      end
      if (read_issue) begin
        read_address <= read_address + 1'b1;
      end
      if (sram_write && !read_issue) begin
        sram_count <= sram_count + 1'b1;
      end else if (read_issue && !sram_write) begin
        sram_count <= sram_count - 1'b1;
      end
    end
  end

  // Head buffer
  assign incoming = flight_second || bypass;
  assign incoming_data = flight_second ? sram_rdata : input_data;
  assign kept_count = buffer_count - 3'(head_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= kept_count + 3'(incoming);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (incoming && (kept_count == 3'(slot))) begin
        buffer_data[slot] <= incoming_data;
      end else if (head_pop && (slot < BUFFER_DEPTH - 1)) begin
        buffer_data[slot] <= buffer_data[slot + 1];
      end
    end
  end

  assign head_valid = (buffer_count != '0);
  assign head = buffer_data[0];
  assign empty = (occupancy == '0) && !input_valid;

endmodule
