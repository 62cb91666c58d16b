// Cluster record unit of the labeler.
// It takes an in-order stream of operations from the labeler and runs them on
// the box and intensity memories, which are accessed in lockstep. Run reads
// merge into one accumulator that a write then stores at the surviving root,
// and closure reads go to the close outputs through the minimum-pixels filter.
// Configuration, progress and status tokens ride the same read pipeline, so
// every output leaves in stream order.
module ccf_labeler_record #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // operation stream
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [2:0]  op_kind,
  input  logic [7:0]  op_label,
  input  logic        op_flag,
  input  logic [7:0]  op_start,
  input  logic [7:0]  op_end,
  input  logic [9:0]  op_sum,
  input  logic [5:0]  op_peak,
  input  logic [15:0] op_row,
  input  logic [1:0]  op_frame,

  input  logic [15:0] min_pixels,

  // box and intensity memories
  output logic        mem_req,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] box_wdata,
  output logic [31:0] intensity_wdata,
  input  logic [63:0] box_rdata,
  input  logic [31:0] intensity_rdata,

  output logic        close_valid,
  output logic [47:0] close_box,
  output logic [15:0] close_pixels,
  output logic [25:0] close_sum,
  output logic [5:0]  close_peak,
  output logic [1:0]  close_frame,
  output logic        close_status,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_data,

  output logic [1:0]  progress_frame,
  output logic [15:0] progress_rows,
  output logic        progress_started,

  output logic        idle
);

  // Operation kinds, the same list as in ccf_labeler. Field use per kind:
  //   READ    label = root, flag = first read of the run (merge with the run)
  //   RMW     label = root, read, merge with the run, write back
  //   WRITE   label = root, flag = no read (store the run alone)
  //   CLOSE   label = closed root, frame = its frame
  //   CFG     label = address, row = data
  //   MARK    row = rows ended, frame = frame, flag = frame marker seen
  //   STATUS  frame = frame that ended
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_RMW    = 3'd1;
  localparam logic [2:0] OP_WRITE  = 3'd2;
  localparam logic [2:0] OP_CLOSE  = 3'd3;
  localparam logic [2:0] OP_CFG    = 3'd4;
  localparam logic [2:0] OP_MARK   = 3'd5;
  localparam logic [2:0] OP_STATUS = 3'd6;

  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  label;
    logic        flag;
    logic [7:0]  start;
    logic [7:0]  stop;
    logic [9:0]  sum;
    logic [5:0]  peak;
    logic [15:0] row;
    logic [1:0]  frame;
  } operation_t;

  // what a read or token carries down the pipeline
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  label;
    logic        tag;
    logic        first;
    logic        flag;
    logic [15:0] row;
    logic [1:0]  frame;
  } slot_t;

  typedef struct packed {
    logic [7:0]  start;
    logic [7:0]  stop;
    logic [9:0]  sum;
    logic [5:0]  peak;
    logic [15:0] row;
  } run_t;

  // record word: {minc, maxc, minr, maxr, pixels} then {sum, peak}
  function automatic logic [95:0] run_record(input run_t run);
    logic [8:0] width;
    width = {1'b0, run.stop} - {1'b0, run.start} + 9'd1;
    run_record = {run.start, run.stop, run.row, run.row, 7'd0, width, 16'd0, run.sum, run.peak};
  endfunction

  function automatic logic [95:0] merge_records(input logic [95:0] a, input logic [95:0] b);
    logic [7:0]  min_column;
    logic [7:0]  max_column;
    logic [15:0] min_row;
    logic [15:0] max_row;
    logic [16:0] pixels;
    logic [26:0] sum;
    logic [5:0]  peak;
    min_column = (a[95:88] < b[95:88]) ? a[95:88] : b[95:88];
    max_column = (a[87:80] > b[87:80]) ? a[87:80] : b[87:80];
    min_row = (a[79:64] < b[79:64]) ? a[79:64] : b[79:64];
    max_row = (a[63:48] > b[63:48]) ? a[63:48] : b[63:48];
    pixels = {1'b0, a[47:32]} + {1'b0, b[47:32]};
    sum = {1'b0, a[31:6]} + {1'b0, b[31:6]};
    peak = (a[5:0] > b[5:0]) ? a[5:0] : b[5:0];
    merge_records = {min_column, max_column, min_row, max_row,
                     pixels[16] ? 16'hffff : pixels[15:0],
                     sum[26] ? 26'h3ffffff : sum[25:0],
                     peak};
  endfunction

  // operation queue
  operation_t           queue [DEPTH];
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS:0]    count;
  operation_t           incoming;
  operation_t           head;
  logic                 head_valid;
  logic                 pop;

  assign incoming = '{kind: op_kind, label: op_label, flag: op_flag,
                      start: op_start, stop: op_end, sum: op_sum, peak: op_peak,
                      row: op_row, frame: op_frame};
  assign op_ready = count != (PTR_BITS+1)'(DEPTH);
  assign head = queue[read_ptr];
  assign head_valid = count != '0;

  always_ff @(posedge clk) begin
    if (op_valid && op_ready) begin
      queue[write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (op_valid && op_ready) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(op_valid && op_ready) - (PTR_BITS+1)'(pop);
    end
  end

  // pending write, read pipeline, accumulator
  logic        write_valid;
  logic [7:0]  write_label;
  logic        write_tag;
  logic        write_alone;
  logic        run_parity;
  logic        read1_valid;
  slot_t       read1;
  logic        read2_valid;
  slot_t       read2;
  run_t        run_fields;
  logic [95:0] accumulator;
  logic        last_held;
  logic [7:0]  last_label;
  logic        last_held_next;
  logic [7:0]  last_label_next;
  logic        head_read_done;
  logic [1:0]  config_gap;

  logic        read1_run;
  logic        read2_run;
  logic        write_blocked;
  logic        write_fire;
  logic        write_free;
  logic        read_ok;
  logic        issue_read;
  logic        issue_token;
  logic        issue_first;
  logic        load_write;
  logic [95:0] write_record;

  assign read1_run = read1_valid && (read1.kind == OP_READ || read1.kind == OP_RMW);
  assign read2_run = read2_valid && (read2.kind == OP_READ || read2.kind == OP_RMW);

  // A write waits until every read of its own run has merged. Every run
  // ends with the operation that loads its write, so the parity of loaded
  // writes tells a run's reads from the next run's, also where the labeler
  // discarded runs between them.
  assign write_blocked = (read1_run && read1.tag == write_tag) ||
                         (read2_run && read2.tag == write_tag);
  assign write_fire = write_valid && !write_blocked;
  assign write_free = !write_valid || write_fire;

  // Every record read, closures included, starts only when the pending
  // write goes out next cycle at the latest, so the bypass below covers it.
  assign read_ok = !write_fire &&
                   (!write_valid || !(read1_run && read1.tag == write_tag));

  always_comb begin
    issue_read = 1'b0;
    issue_token = 1'b0;
    load_write = 1'b0;
    pop = 1'b0;
    if (head_valid) begin
      case (head.kind)
        OP_READ: begin
          issue_read = read_ok;
          pop = issue_read;
        end
        OP_RMW: begin
          if (head_read_done) begin
            load_write = write_free;
            pop = load_write;
          end else begin
            issue_read = read_ok;
            load_write = issue_read && !write_valid;
            pop = load_write;
          end
        end
        OP_WRITE: begin
          load_write = write_free;
          pop = load_write;
        end
        OP_CLOSE: begin
          issue_read = read_ok && config_gap == 2'd0;
          pop = issue_read;
        end
        default: begin
          issue_token = 1'b1;
          pop = 1'b1;
        end
      endcase
    end
  end

  assign issue_first = issue_read && ((head.kind == OP_READ && head.flag) ||
                                      (head.kind == OP_RMW && !head_read_done));

  // A run written alone is stored from the run fields. They stay put until
  // that write has gone, because the next run's first read comes after it.
  assign write_record = write_alone ? run_record(run_fields) : accumulator;

  assign mem_req = write_fire || issue_read;
  assign mem_we = write_fire;
  assign mem_addr = write_fire ? write_label : head.label;
  assign box_wdata = write_record[95:32];
  assign intensity_wdata = write_record[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      run_parity <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      last_held <= 1'b0;
      head_read_done <= 1'b0;
      config_gap <= 2'd0;
    end else begin
      if (load_write) begin
        write_valid <= 1'b1;
        run_parity <= ~run_parity;
      end else if (write_fire) begin
        write_valid <= 1'b0;
      end
      read1_valid <= issue_read || issue_token;
      read2_valid <= read1_valid;
      last_held <= last_held_next;
      if (pop) begin
        head_read_done <= 1'b0;
      end else if (issue_read && head.kind == OP_RMW) begin
        head_read_done <= 1'b1;
      end
      // Closure reads keep two cycles clear after a configuration write so
      // that a new minimum-pixels value has reached its register.
      if (issue_token && head.kind == OP_CFG) begin
        config_gap <= 2'd2;
      end else if (config_gap != 2'd0) begin
        config_gap <= config_gap - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      write_label <= head.label;
      write_tag <= run_parity;
      write_alone <= head.kind == OP_WRITE && head.flag;
    end
    if (issue_first || (load_write && head.kind == OP_WRITE && head.flag)) begin
      run_fields <= '{start: head.start, stop: head.stop, sum: head.sum, peak: head.peak, row: head.row};
    end
    read1 <= '{kind: head.kind, label: head.label, tag: run_parity, first: issue_first,
               flag: head.flag, row: head.row, frame: head.frame};
    read2 <= read1;
    last_label <= last_label_next;
  end

  // Merge stage. From a write until the next run read merges, the
  // accumulator holds the record just written, so a first read or closure
  // read of that label takes it from there, because its memory read may
  // have gone out in the cycle before the write.
  logic [95:0] read_record;
  logic        bypass;
  logic [95:0] merge_base;

  // decided a stage early from the state that the merge stage will see
  assign last_held_next = !read2_run && (write_fire || last_held);
  assign last_label_next = write_fire ? write_label : last_label;

  always_ff @(posedge clk) begin
    bypass <= (read1.first || read1.kind == OP_CLOSE) && last_held_next && read1.label == last_label_next;
  end

  assign read_record = bypass ? accumulator : {box_rdata, intensity_rdata};
  assign merge_base = read2.first ? run_record(run_fields) : accumulator;

  always_ff @(posedge clk) begin
    if (read2_run) begin
      accumulator <= merge_records(merge_base, read_record);
    end else if (write_fire && write_alone) begin
      accumulator <= write_record;
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_status <= 1'b0;
      close_box <= '0;
      close_pixels <= '0;
      close_sum <= '0;
      close_peak <= '0;
      close_frame <= '0;
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
      progress_frame <= '0;
      progress_rows <= '0;
      progress_started <= 1'b0;
    end else begin
      close_valid <= read2_valid && read2.kind == OP_CLOSE && read_record[47:32] >= min_pixels;
      close_status <= read2_valid && read2.kind == OP_STATUS;
      cfg_valid <= read2_valid && read2.kind == OP_CFG;
      if (read2_valid && read2.kind == OP_CLOSE) begin
        close_box <= read_record[95:48];
        close_pixels <= read_record[47:32];
        close_sum <= read_record[31:6];
        close_peak <= read_record[5:0];
      end
      if (read2_valid && (read2.kind == OP_CLOSE || read2.kind == OP_STATUS)) begin
        close_frame <= read2.frame;
      end
      if (read2_valid && read2.kind == OP_CFG) begin
        cfg_addr <= read2.label;
        cfg_data <= read2.row;
      end
      if (read2_valid && read2.kind == OP_MARK) begin
        progress_frame <= read2.frame;
        progress_rows <= read2.row;
        if (read2.flag) begin
          progress_started <= 1'b1;
        end
      end
    end
  end

  assign idle = !head_valid && !write_valid && !read1_valid && !read2_valid &&
                !close_valid && !close_status && !cfg_valid;

endmodule
