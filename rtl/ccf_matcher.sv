// Matcher: loader, window, compare sequencing and eviction count.
// The loader moves the B queue's head into the window (newest at index 0) while it can still
// belong to the oldest pending A cluster, or with none pending to what channel A has finished.
// Once channel B has passed that cluster and nothing more can load, the window is frozen, every
// entry computes its overlap with the A box, and a pipelined maximum tree picks the largest
// overlap, ties to the oldest entry, while status tokens pass straight through. Frames are
// ordered by four-bit frame counts that the matcher keeps for both channels from their progress,
// from one origin.
module ccf_matcher #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [1:0]   a_close_frame,
  output logic [3:0]   a_close_count,

  input  logic         a_head_valid,
  input  logic [100:0] a_head,
  output logic         a_pop,

  input  logic         b_head_valid,
  input  logic [63:0]  b_head,
  input  logic         b_empty,
  output logic         b_pop,

  input  logic [1:0]   a_progress_frame,
  input  logic [15:0]  a_progress_rows,
  input  logic         a_progress_started,
  input  logic [1:0]   b_progress_frame,
  input  logic [15:0]  b_progress_rows,
  input  logic         b_progress_started,

  input  logic [2:0]   row_tolerance,
  input  logic [5:0]   window_size,

  output logic         match_valid,
  input  logic         match_ready,
  output logic [98:0]  match_a,
  output logic [24:0]  match_overlap,
  output logic [13:0]  match_b_sum,

  output logic         window_evicted_event,
  output logic         busy
);

  localparam int LEVELS = (WINDOW_DEPTH > 1) ? $clog2(WINDOW_DEPTH) : 1;
  localparam int LEAVES = 1 << LEVELS;
  localparam int INDEX_WIDTH = LEVELS;

  // Two tree levels share a cycle; the capture and multiply stages come first.
  function automatic bit level_registered(int level);
    return (level % 2 == 0) || (level == LEVELS);
  endfunction

  function automatic int stages_before(int level);
    int stages;
    stages = 2;
    for (int previous = 1; previous < level; previous++) begin
      if (level_registered(previous)) begin
        stages++;
      end
    end
    return stages;
  endfunction

  localparam int COMPARE_STAGES = stages_before(LEVELS + 1);

  // A count advances by the step from its frame number to the new one
  function automatic logic [3:0] count_of(logic [3:0] count, logic [1:0] frame);
    return 4'(count + {2'b00, 2'(frame - count[1:0])});
  endfunction

  // A channel that synchronizes second starts within -1 to 2 of the other's count
  function automatic logic [3:0] start_of(logic [3:0] other, logic [1:0] frame);
    logic [1:0] step;
    step = 2'(frame - other[1:0]);
    return 4'(other + {{2{step == 2'd3}}, step});
  endfunction

  logic         current_valid;
  logic [100:0] current;
  logic         current_is_status;
  logic [3:0]   current_count;
  logic [15:0]  current_max_row;
  logic [47:0]  compare_box;

  logic [3:0]  a_count;
  logic [15:0] a_rows_q;
  logic        a_started_q;
  logic [3:0]  b_count;
  logic [15:0] b_rows_q;
  logic        b_started_q;
  logic [3:0]  a_count_next;
  logic [3:0]  b_count_next;
  logic        synchronized;
  logic        frame_step;

  logic        compare_busy;
  logic [COMPARE_STAGES-1:0] stage_valid;
  logic        compare_done;

  logic        cluster_reference;
  logic        progress_reference;
  logic        reference_valid;
  logic [3:0]  reference_count;
  logic [16:0] evict_limit;
  logic [17:0] load_limit;
  logic [3:0]  b_head_count;
  logic [3:0]  head_difference;
  logic        head_same;
  logic [3:0]  b_lead;
  logic [15:0] b_head_max_row;
  logic        head_qualifies;
  logic [3:0]  window_count;
  logic        frame_moved;
  logic        retire;
  logic        load;
  logic        queue_settled;
  logic        b_passed;
  logic        issue;
  logic        pass_status;
  logic        take_current;

  logic        entry_valid [WINDOW_DEPTH];
  logic        entry_live [WINDOW_DEPTH];
  logic [61:0] entry_data [WINDOW_DEPTH];
  logic [24:0] entry_overlap [WINDOW_DEPTH];

  logic [24:0] best_overlap;
  logic [INDEX_WIDTH-1:0] best_index;
  logic [13:0] best_b_sum;

  // Progress inputs and frame counts
  // The channel that synchronizes second takes its origin from the other's count, channel A
  // being first when both start in one cycle, so that both counts share an origin.
  always_comb begin
    if (a_started_q) begin
      a_count_next = count_of(a_count, a_progress_frame);
    end else if (!a_progress_started) begin
      a_count_next = a_count;
    end else if (b_started_q) begin
      a_count_next = start_of(count_of(b_count, b_progress_frame), a_progress_frame);
    end else begin
      a_count_next = {2'b00, a_progress_frame};
    end

    if (b_started_q) begin
      b_count_next = count_of(b_count, b_progress_frame);
    end else if (!b_progress_started) begin
      b_count_next = b_count;
    end else if (a_started_q || a_progress_started) begin
      b_count_next = start_of(a_count_next, b_progress_frame);
    end else begin
      b_count_next = {2'b00, b_progress_frame};
    end
  end

  assign synchronized = a_started_q && b_started_q;

  // A count must see every step of its progress frame and its start, so either keeps the
  // matcher busy, and with it the matcher's clock gate open, until the count has followed.
  assign frame_step = (a_progress_frame != a_count[1:0]) || (b_progress_frame != b_count[1:0]) ||
                      (a_progress_started != a_started_q) || (b_progress_started != b_started_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_count <= '0;
      a_rows_q <= '0;
      a_started_q <= 1'b0;
      b_count <= '0;
      b_rows_q <= '0;
      b_started_q <= 1'b0;
    end else begin
      a_count <= a_count_next;
      a_rows_q <= a_progress_rows;
      a_started_q <= a_progress_started;
      b_count <= b_count_next;
      b_rows_q <= b_progress_rows;
      b_started_q <= b_progress_started;
    end
  end

  // A closure is of the progress frame, which the count may not have followed yet.
  assign a_close_count = count_of(a_count, a_close_frame);

  // Oldest pending A entry
  // The entry stays in the A pending queue until its result is out, so the queue's 34
  // entries (32 for clusters) are the whole pending capacity.
  assign current_is_status = current[100];
  assign current_count = current[99:96];
  assign current_max_row = current[63:48];
  assign take_current = !current_valid && a_head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (a_pop) begin
      current_valid <= 1'b0;
    end else if (take_current) begin
      current_valid <= 1'b1;
    end
  end

  // The comparators get their own copy of the A box, because it drives every entry.
  always_ff @(posedge clk) begin
    if (take_current) begin
      current <= a_head;
      compare_box <= a_head[95:48];
    end
  end

  // Loader reference, none before both channels have synchronized
  assign cluster_reference = synchronized && current_valid && !current_is_status;
  assign progress_reference = synchronized && !current_valid && !a_head_valid;
  assign reference_valid = cluster_reference || progress_reference;
  assign reference_count = cluster_reference ? current_count : a_count;
  assign evict_limit = cluster_reference ? ({1'b0, current_max_row} + 17'd1) : {1'b0, a_rows_q};
  assign load_limit = {1'b0, evict_limit} + {15'd0, row_tolerance};

  // The queue keeps two bits of the frame, so the head is taken for the latest frame of channel
  // B with that number.
  assign b_head_count = 4'(b_count - {2'b00, 2'(b_count[1:0] - b_head[15:14])});
  assign b_head_max_row = b_head[31:16];
  // Counts wrap modulo 16, and a difference of 8 to 15 is older.
  assign head_difference = 4'(b_head_count - reference_count);
  assign head_same = (head_difference == 4'd0);
  assign head_qualifies = head_difference[3] || (head_same && ({2'b00, b_head_max_row} < load_limit));
  assign load = b_head_valid && head_qualifies && reference_valid && !compare_busy;
  assign b_pop = load;

  // Window ageing
  // Entries stay live only while the reference keeps their frame. A status token leaving also
  // retires them, since a marker that repeats its frame number leaves the count unchanged.
  assign frame_moved = reference_valid && (reference_count != window_count);
  assign retire = frame_moved || pass_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (reference_valid) begin
      window_count <= reference_count;
    end
  end

  // Compare decision
  // An issue waits one cycle after the reference's frame moves, until the entries have retired.
  assign queue_settled = b_empty || (b_head_valid && !head_qualifies);
  assign b_lead = 4'(b_count - current_count);
  assign b_passed = (!b_lead[3] && (b_lead != 4'd0)) || ((b_lead == 4'd0) && ({2'b00, b_rows_q} > load_limit));
  assign issue = cluster_reference && !compare_busy && !match_valid && queue_settled && b_passed && !frame_moved;
  assign pass_status = current_valid && current_is_status && !match_valid;

  // Window gate
  // The window and the maximum tree change only on a load, an issue, a
  // retirement or a valid tree stage, which is a few percent of cycles.
  logic window_load;
  logic window_clk;

  assign window_load = load || issue || retire || (stage_valid != '0);

  ccf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  // Window
  for (genvar index = 0; index < WINDOW_DEPTH; index++) begin : g_window
    logic        previous_valid;
    logic        previous_live;
    logic [61:0] previous_data;
    logic        in_window;

    if (index == 0) begin : g_first
      assign previous_valid = 1'b1;
      assign previous_live = head_same;
      assign previous_data = {b_head[63:16], b_head[13:0]};
    end else begin : g_next
      assign previous_valid = entry_valid[index - 1];
      assign previous_live = entry_live[index - 1] && !retire;
      assign previous_data = entry_data[index - 1];
    end

    assign in_window = ({1'b0, window_size} > 7'(index));

    ccf_window_entry u_entry (
      .clk         (window_clk),
      .rst_n       (rst_n),
      .load        (load),
      .load_valid  (previous_valid),
      .load_live   (previous_live),
      .load_data   (previous_data),
      .retire      (retire),
      .entry_valid (entry_valid[index]),
      .entry_live  (entry_live[index]),
      .entry_data  (entry_data[index]),
      .capture     (issue),
      .multiply    (stage_valid[0]),
      .in_window   (in_window),
      .a_box       (compare_box),
      .overlap     (entry_overlap[index])
    );
  end

  // Eviction count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_evicted_event <= 1'b0;
    end else begin
      window_evicted_event <= load && entry_valid[WINDOW_DEPTH - 1] && entry_live[WINDOW_DEPTH - 1] && !retire && (({1'b0, entry_data[WINDOW_DEPTH - 1][29:14]} + 17'd1) >= evict_limit);
    end
  end

  // Maximum tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      logic [24:0]            value;
      logic [INDEX_WIDTH-1:0] position;

      if (level == 0) begin : g_leaf
        if (node < WINDOW_DEPTH) begin : g_entry
          assign value = entry_overlap[node];
        end else begin : g_pad
          assign value = '0;
        end
        assign position = INDEX_WIDTH'(node);
      end else begin : g_pick
        logic                   older_wins;
        logic [24:0]            pick_value;
        logic [INDEX_WIDTH-1:0] pick_position;

        // Ties go to the higher index, the older entry
        assign older_wins = (g_level[level - 1].g_node[2 * node + 1].value >= g_level[level - 1].g_node[2 * node].value);
        assign pick_value = older_wins ? g_level[level - 1].g_node[2 * node + 1].value : g_level[level - 1].g_node[2 * node].value;
        assign pick_position = older_wins ? g_level[level - 1].g_node[2 * node + 1].position : g_level[level - 1].g_node[2 * node].position;

        if (level_registered(level)) begin : g_register
          always_ff @(posedge window_clk) begin
            if (stage_valid[stages_before(level) - 1]) begin
              value <= pick_value;
              position <= pick_position;
            end
          end
        end else begin : g_pass
          assign value = pick_value;
          assign position = pick_position;
        end
      end
    end
  end

  assign best_overlap = g_level[LEVELS].g_node[0].value;
  assign best_index = g_level[LEVELS].g_node[0].position;

  always_comb begin
    best_b_sum = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      if (best_index == INDEX_WIDTH'(index)) begin
        best_b_sum = entry_data[index][13:0];
      end
    end
  end

  // Compare sequencing
  assign compare_done = stage_valid[COMPARE_STAGES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      compare_busy <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[COMPARE_STAGES-2:0], issue};
      if (issue) begin
        compare_busy <= 1'b1;
      end else if (compare_done) begin
        compare_busy <= 1'b0;
      end
    end
  end

  // Result towards the classifier
  assign a_pop = compare_done || pass_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (compare_done || pass_status) begin
      match_valid <= 1'b1;
    end else if (match_ready) begin
      match_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_done) begin
      match_a <= {current[100], current[97:0]};
      match_overlap <= best_overlap;
      match_b_sum <= (best_overlap != '0) ? best_b_sum : 14'd0;
    end else if (pass_status) begin
      match_a <= {current[100], current[97:0]};
      match_overlap <= '0;
      match_b_sum <= '0;
    end
  end

  assign busy = current_valid || a_head_valid || compare_busy || match_valid || !b_empty || window_evicted_event || frame_step;

endmodule
