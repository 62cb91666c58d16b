// Flop FIFO with drop on full and entries kept for priority pushes
module ccf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int RESERVED = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic             push_priority,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             overflow_event
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     write_enable;
  logic                     read_enable;
  logic                     refused;

  assign full = (count >= (POINTER_WIDTH + 1)'(DEPTH - RESERVED));
  assign head_valid = (count != '0);
  assign refused = push_priority ? (count == (POINTER_WIDTH + 1)'(DEPTH)) : full;
  assign write_enable = push_valid && !refused;
  assign read_enable = pop && head_valid;

  // Head read, defined for every pointer value when DEPTH is not a power of 2
  always_comb begin
    head_data = storage[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        head_data = storage[index];
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (write_enable) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= push_valid && refused;
      if (write_enable) begin
        if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (read_enable) begin
        if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
      if (write_enable && !read_enable) begin
        count <= count + 1'b1;
      end else if (read_enable && !write_enable) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
