// Dual-clock FIFO with Gray-coded pointers and a registered read port.
// Storage is a flop array behind a clock gate that opens for writes, with a
// gate per entry below it. Each pointer crosses to the other side through
// its own two-flop synchronizers, so full and empty are conservative. The
// head entry is copied into an output register, which frees its slot and
// keeps the storage mux off the reader's paths.

module ccf_async_fifo #(
  parameter int WIDTH = 34,
  parameter int ADDR_WIDTH = 6
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             test_enable,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer
  logic [ADDR_WIDTH:0] write_binary_q;
  logic [ADDR_WIDTH:0] write_gray_q;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray_next;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic [ADDR_WIDTH:0] read_gray_wrapped;
  logic                write_accept;

  assign write_accept      = write_enable & ~write_full;
  assign write_binary_next = write_binary_q + {{ADDR_WIDTH{1'b0}}, write_accept};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign read_gray_wrapped = {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      write_full     <= 1'b0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_gray_next;
      write_full     <= (write_gray_next == read_gray_wrapped);
    end
  end

  // The storage tree runs only in cycles that write, so an idle link
  // leaves it quiet. Pointers and synchronizers stay on the free clock.
  logic storage_clk;

  ccf_clock_gate u_storage_gate (
    .clk        (write_clk),
    .enable     (write_accept),
    .test_enable(test_enable),
    .gclk       (storage_clk)
  );

  // Each entry has its own gate below the storage gate, so a write clocks
  // only the entry that it loads. In shift the test enable opens them all.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic             entry_load;
    logic [WIDTH-1:0] entry_data;

    assign entry_load = write_accept && (write_binary_q[ADDR_WIDTH-1:0] == ADDR_WIDTH'(index));

    ccf_clock_gate u_entry_gate (
      .clk        (storage_clk),
      .enable     (entry_load),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[index] = entry_data;
  end

  // Pointer crossings
  logic [ADDR_WIDTH:0] read_gray_q;
  logic [ADDR_WIDTH:0] write_gray_synced;

  ccf_sync #(.WIDTH(ADDR_WIDTH + 1)) u_sync_read_pointer (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (read_gray_q),
    .data_out(read_gray_synced)
  );

  ccf_sync #(.WIDTH(ADDR_WIDTH + 1)) u_sync_write_pointer (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in (write_gray_q),
    .data_out(write_gray_synced)
  );

  // Read pointer and output register
  logic [ADDR_WIDTH:0] read_binary_q;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic                storage_empty;
  logic                load;

  assign storage_empty    = (read_gray_q == write_gray_synced);
  assign load             = ~storage_empty & (~read_valid | read_pop);
  assign read_binary_next = read_binary_q + {{ADDR_WIDTH{1'b0}}, load};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      read_valid    <= 1'b0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
      read_valid    <= load | (read_valid & ~read_pop);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (load) begin
      read_data <= storage[read_binary_q[ADDR_WIDTH-1:0]];
    end
  end

endmodule
