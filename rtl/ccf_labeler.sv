// One channel's run labeler.
// Each run from the link FIFO is scanned against the previous row through the
// end-column occupancy map, and the labels of the runs it touches are resolved
// to their roots, using the root map first and the parent table only for
// labels that lost a merge. The run then takes the lowest root it found, or
// the lowest free label, and the record unit merges the cluster records. At a
// row end or frame marker the clusters that close are read out in label order.
module ccf_labeler #(
  parameter bit CHANNEL_A = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // link FIFO
  input  logic        entry_valid,
  input  logic [33:0] entry,
  output logic        entry_pop,

  input  logic [15:0] min_pixels,

  // closed clusters
  output logic        close_valid,
  output logic [47:0] close_box,
  output logic [15:0] close_pixels,
  output logic [25:0] close_sum,
  output logic [5:0]  close_peak,
  output logic [1:0]  close_frame,
  output logic        close_status,

  output logic [1:0]  progress_frame,
  output logic [15:0] progress_rows,
  output logic        progress_started,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_data,

  output logic        pool_empty_event,
  output logic        busy,

  // memory BIST
  input  logic        bist_runs_a_en,
  input  logic        bist_runs_a_men,
  input  logic        bist_runs_a_wen,
  input  logic        bist_runs_a_ren,
  input  logic [8:0]  bist_runs_a_addr,
  input  logic [31:0] bist_runs_a_din,
  output logic [31:0] bist_runs_a_rdata,
  input  logic        bist_runs_b_en,
  input  logic        bist_runs_b_men,
  input  logic        bist_runs_b_wen,
  input  logic        bist_runs_b_ren,
  input  logic [8:0]  bist_runs_b_addr,
  input  logic [31:0] bist_runs_b_din,
  output logic [31:0] bist_runs_b_rdata,
  input  logic        bist_parent_en,
  input  logic        bist_parent_men,
  input  logic        bist_parent_wen,
  input  logic        bist_parent_ren,
  input  logic [7:0]  bist_parent_addr,
  input  logic [15:0] bist_parent_din,
  output logic [15:0] bist_parent_rdata,
  input  logic        bist_box_en,
  input  logic        bist_box_men,
  input  logic        bist_box_wen,
  input  logic        bist_box_ren,
  input  logic [7:0]  bist_box_addr,
  input  logic [63:0] bist_box_din,
  output logic [63:0] bist_box_rdata,
  input  logic        bist_intensity_en,
  input  logic        bist_intensity_men,
  input  logic        bist_intensity_wen,
  input  logic        bist_intensity_ren,
  input  logic [7:0]  bist_intensity_addr,
  input  logic [31:0] bist_intensity_din,
  output logic [31:0] bist_intensity_rdata
);

  localparam logic [1:0] ENTRY_RUN     = 2'd0;
  localparam logic [1:0] ENTRY_ROW_END = 2'd1;
  localparam logic [1:0] ENTRY_FRAME   = 2'd2;
  localparam logic [1:0] ENTRY_CONFIG  = 2'd3;

  // record unit operations, as listed in ccf_labeler_record
  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_RMW    = 3'd1;
  localparam logic [2:0] OP_WRITE  = 3'd2;
  localparam logic [2:0] OP_CLOSE  = 3'd3;
  localparam logic [2:0] OP_CFG    = 3'd4;
  localparam logic [2:0] OP_MARK   = 3'd5;
  localparam logic [2:0] OP_STATUS = 3'd6;

  localparam int ITEM_DEPTH = 4;
  localparam int TOUCH_DEPTH = 8;

  // label and column maps
  logic [255:0] prev_map;
  logic [255:0] cur_map;
  logic [255:0] root_map;
  logic [255:0] base_used;
  logic [255:0] cur_used;

  logic [15:0]  row_count;
  logic [1:0]   frame_number;
  logic         frame_started;

  // run committed last cycle, written to the current row's bank now
  logic         commit_valid;
  logic         commit_keep;
  logic [7:0]   commit_label;
  logic         commit_new;
  logic         commit_bank;
  logic [7:0]   commit_start;
  logic [7:0]   commit_end;

  // memory ports
  logic         runs_a_req;
  logic [8:0]   runs_a_addr;
  logic [31:0]  runs_a_rdata;
  logic         runs_b_req;
  logic [8:0]   runs_b_addr;
  logic [31:0]  runs_b_wdata;
  logic [31:0]  runs_b_rdata;
  logic         parent_req;
  logic         parent_we;
  logic [7:0]   parent_addr;
  logic [15:0]  parent_wdata;
  logic [15:0]  parent_rdata;
  logic         record_req;
  logic         record_we;
  logic [7:0]   record_addr;
  logic [63:0]  box_wdata;
  logic [63:0]  box_rdata;
  logic [31:0]  intensity_wdata;
  logic [31:0]  intensity_rdata;

  // ---------------------------------------------------------------------
  // Entry queue

  // Entries wait here from the FIFO pop to their commit. After a row end or
  // frame marker no entry is taken until the scan has passed it, so the
  // queue never holds runs of more than two rows.
  logic [1:0]   item_kind [ITEM_DEPTH];
  logic [31:0]  item_data [ITEM_DEPTH];
  logic [7:0]   item_scan_from [ITEM_DEPTH];
  logic         item_bank [ITEM_DEPTH];
  logic [2:0]   item_write_ptr;
  logic [2:0]   item_scan_ptr;
  logic [2:0]   item_commit_ptr;
  logic         item_full;
  logic         item_push;
  logic         item_commit;
  logic         run_commit;
  logic         pop_blocked;
  logic         pop_bank;

  logic [1:0]   entry_type;
  logic         entry_dropped;

  assign entry_type = entry[33:32];
  assign item_full = (item_write_ptr - item_commit_ptr) == 3'(ITEM_DEPTH);

  // Runs and row ends before the first frame marker are not labeled.
  assign entry_dropped = !frame_started && (entry_type == ENTRY_RUN || entry_type == ENTRY_ROW_END);
  assign item_push = entry_valid && !pop_blocked && !item_full && !entry_dropped;
  assign entry_pop = item_push || (entry_valid && !pop_blocked && entry_dropped);

  always_ff @(posedge clk) begin
    if (item_push) begin
      item_kind[item_write_ptr[1:0]] <= entry_type;
      item_data[item_write_ptr[1:0]] <= entry[31:0];
      item_scan_from[item_write_ptr[1:0]] <= (entry[31:24] == 8'd0) ? 8'd0 : entry[31:24] - 8'd1;
      item_bank[item_write_ptr[1:0]] <= pop_bank;
    end
  end

  // the item at the commit pointer
  logic [1:0]   head_kind;
  logic [31:0]  head_data;
  logic         head_bank;
  logic [7:0]   head_start;
  logic [7:0]   head_end;

  assign head_kind = item_kind[item_commit_ptr[1:0]];

  // A marker reaches the find stage cycles after its entry was queued, so a
  // registered copy of the head's kind serves the closing select.
  logic         head_frame;
  logic [1:0]   head_next_ptr;

  assign head_next_ptr = item_commit_ptr[1:0] + 2'(item_commit);

  always_ff @(posedge clk) begin
    head_frame <= item_kind[head_next_ptr] == ENTRY_FRAME;
  end
  assign head_data = item_data[item_commit_ptr[1:0]];
  assign head_bank = item_bank[item_commit_ptr[1:0]];
  assign head_start = head_data[31:24];
  assign head_end = head_data[23:16];

  // ---------------------------------------------------------------------
  // Previous-row scan

  logic [1:0]   scan_kind;
  logic [7:0]   scan_end;
  logic         scan_bank;
  logic         scan_pending;
  logic         scan_first;
  logic [7:0]   scan_position;
  logic [255:0] scan_mask;
  logic [255:0] scan_below_end;
  logic         scan_found;
  logic [7:0]   scan_column;
  logic         scan_last;
  logic         scan_emit;
  logic         scan_row_end;

  logic         issue_valid;
  logic         issue_read;
  logic [7:0]   issue_column;
  logic         issue_bank;
  logic         issue_last;
  logic         issue_marker;
  logic [7:0]   issue_end;
  logic         issue_hazard;
  logic         wait_valid;
  logic         wait_read;
  logic         wait_last;
  logic         wait_marker;
  logic [7:0]   wait_end;
  logic         data_valid;
  logic         data_read;
  logic         data_last;
  logic         data_marker;
  logic [7:0]   data_end;

  logic [3:0]   touch_count;
  logic [1:0]   touch_inflight;

  assign scan_pending = item_scan_ptr != item_write_ptr;
  // The entry under scan is copied into registers one cycle ahead (or from
  // the pop when the queue is empty), so the encoder starts from flops.
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] stop;
    logic       bank;
    logic [7:0] start_from;
    logic       many_rows;
  } scan_item_t;

  logic [7:0]   scan_start_from;
  logic         scan_many_rows;
  scan_item_t   scan_stay;
  scan_item_t   scan_step;
  scan_item_t   pushed_item;
  logic [2:0]   scan_step_ptr;

  // Both candidates are formed beside the scan and picked by its last flag.
  assign scan_step_ptr = item_scan_ptr + 3'd1;
  assign pushed_item = '{kind: entry_type, stop: entry[23:16], bank: pop_bank,
                         start_from: (entry[31:24] == 8'd0) ? 8'd0 : entry[31:24] - 8'd1,
                         many_rows: entry[15:1] != 15'd0};

  always_comb begin
    scan_stay = '{kind: item_kind[item_scan_ptr[1:0]], stop: item_data[item_scan_ptr[1:0]][23:16],
                  bank: item_bank[item_scan_ptr[1:0]], start_from: item_scan_from[item_scan_ptr[1:0]],
                  many_rows: item_data[item_scan_ptr[1:0]][15:1] != 15'd0};
    if (item_push && item_write_ptr == item_scan_ptr) begin
      scan_stay = pushed_item;
    end
    scan_step = '{kind: item_kind[scan_step_ptr[1:0]], stop: item_data[scan_step_ptr[1:0]][23:16],
                  bank: item_bank[scan_step_ptr[1:0]], start_from: item_scan_from[scan_step_ptr[1:0]],
                  many_rows: item_data[scan_step_ptr[1:0]][15:1] != 15'd0};
    if (item_push && item_write_ptr == scan_step_ptr) begin
      scan_step = pushed_item;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_emit && scan_last) begin
      {scan_kind, scan_end, scan_bank, scan_start_from, scan_many_rows} <= scan_step;
    end else begin
      {scan_kind, scan_end, scan_bank, scan_start_from, scan_many_rows} <= scan_stay;
    end
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      scan_mask[i] = prev_map[i] && (scan_first ? 8'(i) >= scan_start_from : 8'(i) > scan_position);
      scan_below_end[i] = 8'(i) < scan_end;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ccf_labeler_lowest u_scan_lowest (
    .bits   (scan_mask),
    .found  (scan_found),
    .index  (scan_column),
    .onehot ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The first previous run that ends at or beyond our end is the last one
  // that can touch, because runs of a row are at least one column apart. So
  // the run is done when no candidate is left below its end column.
  assign scan_last = scan_kind != ENTRY_RUN || !(|(scan_mask & scan_below_end));
  assign touch_inflight = 2'(issue_valid) + 2'(wait_valid) + 2'(data_valid);
  assign scan_emit = scan_pending && !issue_hazard &&
                     (touch_count + 4'(touch_inflight)) < 4'(TOUCH_DEPTH);
  assign scan_row_end = scan_emit && (scan_kind == ENTRY_ROW_END || scan_kind == ENTRY_FRAME);

  // A read of a previous-row entry whose run is not yet committed waits for
  // that run's write.
  always_comb begin
    issue_hazard = commit_valid && commit_bank == issue_bank && commit_end == issue_column;
    for (int i = 0; i < ITEM_DEPTH; i++) begin
      if ({1'b0, 2'(i) - item_commit_ptr[1:0]} < item_write_ptr - item_commit_ptr &&
          item_kind[i] == ENTRY_RUN && item_bank[i] == issue_bank &&
          item_data[i][23:16] == issue_column) begin
        issue_hazard = 1'b1;
      end
    end
    issue_hazard = issue_hazard && issue_valid && issue_read;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_scan_ptr <= '0;
      scan_first <= 1'b1;
      scan_position <= '0;
      issue_valid <= 1'b0;
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (scan_emit) begin
        if (scan_last) begin
          item_scan_ptr <= item_scan_ptr + 3'd1;
          scan_first <= 1'b1;
        end else begin
          scan_position <= scan_column;
          scan_first <= 1'b0;
        end
      end
      if (!issue_hazard) begin
        issue_valid <= scan_emit;
      end
      wait_valid <= issue_valid && !issue_hazard;
      data_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_hazard) begin
      issue_read <= scan_kind == ENTRY_RUN && scan_found;
      issue_column <= scan_column;
      issue_bank <= ~scan_bank;
      issue_last <= scan_last;
      issue_marker <= scan_kind != ENTRY_RUN;
      issue_end <= scan_end;
    end
    wait_read <= issue_read;
    wait_last <= issue_last;
    wait_marker <= issue_marker;
    wait_end <= issue_end;
    data_read <= wait_read;
    data_last <= wait_last;
    data_marker <= wait_marker;
    data_end <= wait_end;
  end

  assign runs_a_req = issue_valid && issue_read && !issue_hazard;
  assign runs_a_addr = {issue_bank, issue_column};

  // ---------------------------------------------------------------------
  // Touch queue

  logic         touch_in_touch;
  logic [7:0]   touch_in_label;
  logic         touch_queue_touch [TOUCH_DEPTH];
  logic [7:0]   touch_queue_label [TOUCH_DEPTH];
  logic         touch_queue_last [TOUCH_DEPTH];
  logic         touch_queue_marker [TOUCH_DEPTH];
  logic [2:0]   touch_read_ptr;
  logic [2:0]   touch_write_ptr;
  logic         touch_valid;
  logic         touch_touch;
  logic [7:0]   touch_label;
  logic         touch_last;
  logic         touch_marker;
  logic         touch_pop;

  // bit 16 of a previous-row entry marks a run that kept a label
  assign touch_in_touch = data_read && runs_a_rdata[16] &&
                          ({1'b0, runs_a_rdata[7:0]} <= {1'b0, data_end} + 9'd1);
  assign touch_in_label = runs_a_rdata[15:8];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      touch_queue_touch[touch_write_ptr] <= touch_in_touch;
      touch_queue_label[touch_write_ptr] <= touch_in_label;
      touch_queue_last[touch_write_ptr] <= data_last;
      touch_queue_marker[touch_write_ptr] <= data_marker;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touch_read_ptr <= '0;
      touch_write_ptr <= '0;
      touch_count <= '0;
    end else begin
      if (data_valid) begin
        touch_write_ptr <= touch_write_ptr + 3'd1;
      end
      if (touch_pop) begin
        touch_read_ptr <= touch_read_ptr + 3'd1;
      end
      touch_count <= touch_count + 4'(data_valid) - 4'(touch_pop);
    end
  end

  // head of the queue in its own register, so that the root lookup starts
  // from a flop
  logic [2:0]   touch_next_ptr;
  logic         touch_bypass;

  assign touch_next_ptr = touch_read_ptr + 3'(touch_pop);
  assign touch_bypass = data_valid && touch_write_ptr == touch_next_ptr;

  always_ff @(posedge clk) begin
    touch_touch <= touch_bypass ? touch_in_touch : touch_queue_touch[touch_next_ptr];
    touch_label <= touch_bypass ? touch_in_label : touch_queue_label[touch_next_ptr];
    touch_last <= touch_bypass ? data_last : touch_queue_last[touch_next_ptr];
    touch_marker <= touch_bypass ? data_marker : touch_queue_marker[touch_next_ptr];
  end

  assign touch_valid = touch_count != 4'd0;

  // ---------------------------------------------------------------------
  // Root find and commit

  typedef enum logic [1:0] {
    FIND_RUN,
    FIND_PARENT,
    FIND_MERGE
  } find_state_t;

  find_state_t  find_state;
  logic [1:0]   root_count;
  logic [7:0]   winner;
  logic [7:0]   held_label;
  logic         held;
  logic         parent_issue1;
  logic         parent_issue2;
  logic         parent_ready;
  logic         free_found;
  logic [7:0]   free_label;
  logic         free_blocked;
  logic         loser_valid;
  logic [7:0]   loser_label;
  logic [7:0]   loser_parent;

  logic         run_token;
  logic [7:0]   candidate;
  logic         candidate_root;
  logic         start_find;
  logic         find_step;
  logic         resolving;
  logic         has_root;
  logic         new_root;
  logic [1:0]   count_after;
  logic         is_merge;
  logic         is_single;
  logic         is_alloc;
  logic         need_push;
  logic         find_fire;
  logic         merge_fire;
  logic         merge_step;
  logic         discard;
  logic [7:0]   step_winner;
  logic [7:0]   step_loser;

  logic         find_op_valid;
  logic [2:0]   find_op_kind;
  logic [7:0]   find_op_label;
  logic         find_op_flag;
  logic         op_ready;

  assign parent_ready = parent_issue2;
  assign run_token = touch_valid && !touch_marker;

  always_comb begin
    if (find_state == FIND_PARENT) begin
      candidate = parent_ready ? parent_rdata[7:0] : held_label;
    end else begin
      candidate = touch_label;
    end
  end

  // A loser leaves the root map with its parent write, one cycle after the
  // merge, so until then it is compared here.
  assign candidate_root = root_map[candidate] && !(loser_valid && candidate == loser_label);

  // The loser write owns the parent port, so a find waits one cycle for it.
  assign start_find = find_state == FIND_RUN && run_token && touch_touch &&
                      !candidate_root && !loser_valid;
  assign find_step = find_state == FIND_PARENT && parent_ready && !candidate_root;

  assign resolving = (find_state == FIND_RUN && run_token && (!touch_touch || candidate_root)) ||
                     (find_state == FIND_PARENT && (parent_ready || held) && candidate_root);
  assign has_root = find_state == FIND_PARENT || touch_touch;

  // Every root found earlier in this run has already been merged into the
  // winner, so a root other than the winner is always a new one.
  assign new_root = has_root && (root_count == 2'd0 || candidate != winner);
  assign count_after = (root_count == 2'd2) ? 2'd2 : root_count + 2'(new_root);
  assign is_merge = touch_last && count_after == 2'd2;
  assign is_single = touch_last && count_after == 2'd1;
  assign is_alloc = touch_last && count_after == 2'd0;
  assign step_winner = (candidate < winner) ? candidate : winner;
  assign step_loser = (candidate < winner) ? winner : candidate;

  always_comb begin
    need_push = 1'b0;
    find_op_kind = OP_READ;
    find_op_label = candidate;
    find_op_flag = 1'b0;
    if (!touch_last || is_merge) begin
      need_push = new_root;
      find_op_flag = root_count == 2'd0;
    end else if (is_single) begin
      need_push = 1'b1;
      find_op_kind = new_root ? OP_RMW : OP_WRITE;
      find_op_label = new_root ? candidate : winner;
    end else begin
      need_push = free_found;
      find_op_kind = OP_WRITE;
      find_op_label = free_label;
      find_op_flag = 1'b1;
    end
  end

  assign find_fire = resolving && (!need_push || op_ready) && (!is_alloc || !free_blocked);
  assign merge_fire = find_state == FIND_MERGE && op_ready;
  assign merge_step = find_fire && new_root && root_count != 2'd0;
  assign discard = find_fire && is_alloc && !free_found;
  assign find_op_valid = (find_fire && need_push) || merge_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      find_state <= FIND_RUN;
      root_count <= 2'd0;
      winner <= '0;
      held_label <= '0;
      held <= 1'b0;
      loser_valid <= 1'b0;
      loser_label <= '0;
      loser_parent <= '0;
      parent_issue1 <= 1'b0;
      parent_issue2 <= 1'b0;
      commit_valid <= 1'b0;
      commit_keep <= 1'b0;
      commit_label <= '0;
      commit_new <= 1'b0;
      commit_bank <= 1'b0;
      commit_start <= '0;
      commit_end <= '0;
      pool_empty_event <= 1'b0;
    end else begin
      parent_issue1 <= start_find || find_step;
      parent_issue2 <= parent_issue1;
      commit_valid <= 1'b0;
      pool_empty_event <= discard;
      loser_valid <= merge_step;
      if (merge_step) begin
        loser_label <= step_loser;
        loser_parent <= step_winner;
      end

      if (start_find) begin
        find_state <= FIND_PARENT;
        held <= 1'b0;
      end

      if (find_state == FIND_PARENT && resolving && !find_fire) begin
        held <= 1'b1;
        held_label <= candidate;
      end

      if (merge_fire || (find_fire && touch_last && !is_merge)) begin
        commit_valid <= 1'b1;
        commit_bank <= head_bank;
        commit_start <= head_start;
        commit_end <= head_end;
      end

      if (merge_fire) begin
        find_state <= FIND_RUN;
        root_count <= 2'd0;
        commit_keep <= 1'b1;
        commit_label <= winner;
        commit_new <= 1'b0;
      end

      if (find_fire) begin
        held <= 1'b0;
        if (touch_last && !is_merge) begin
          find_state <= FIND_RUN;
          root_count <= 2'd0;
          commit_keep <= !discard;
          commit_label <= is_single ? (new_root ? candidate : winner) : free_label;
          commit_new <= is_alloc;
        end else begin
          if (new_root) begin
            winner <= (root_count == 2'd0) ? candidate : step_winner;
          end
          root_count <= count_after;
          find_state <= is_merge ? FIND_MERGE : FIND_RUN;
        end
      end
    end
  end

  // lowest free label, registered; a new label enters the use map in the
  // cycle that takes it
  logic [255:0] free_vector;
  logic [255:0] commit_onehot;
  logic [255:0] taken_onehot;
  logic         free_next_found;
  logic [7:0]   free_next_label;

  always_comb begin
    commit_onehot = '0;
    commit_onehot[commit_label] = commit_valid && commit_keep;
    taken_onehot = '0;
    taken_onehot[free_label] = 1'b1;
  end

  assign free_vector = ~(base_used | cur_used);

  /* verilator lint_off PINCONNECTEMPTY */
  ccf_labeler_lowest u_free_lowest (
    .bits   (free_vector),
    .found  (free_next_found),
    .index  (free_next_label),
    .onehot ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      free_label <= '0;
    end else begin
      free_found <= free_next_found;
      free_label <= free_next_label;
    end
  end

  // parent table port
  assign parent_req = loser_valid || start_find || find_step;
  assign parent_we = loser_valid;
  assign parent_addr = loser_valid ? loser_label : candidate;
  assign parent_wdata = {8'd0, loser_parent};

  // current-row entry, written also for a discarded run so that its column
  // reads as empty
  assign runs_b_req = commit_valid;
  assign runs_b_addr = {commit_bank, commit_end};
  assign runs_b_wdata = {15'd0, commit_keep, commit_label, commit_start};

  // ---------------------------------------------------------------------
  // Row end and frame sequencer

  typedef enum logic [1:0] {
    SEQ_ROW,
    SEQ_STATUS,
    SEQ_MARK,
    SEQ_WAIT
  } seq_state_t;

  seq_state_t   seq_state;
  logic         seq_fresh;
  logic [15:0]  seq_rows_left;
  logic [1:0]   rows_done;
  logic [3:0]   config_pending;
  logic [15:0]  config_value [4];
  logic [1:0]   config_index;

  logic         marker;
  logic         marker_config;
  logic         marker_frame;
  logic         marker_row_end;
  logic         config_store;
  logic         record_idle;
  logic [15:0]  rows_left;
  logic [255:0] closing;
  logic         closing_found;
  logic [7:0]   closing_label;
  logic [255:0] closing_onehot;
  logic         config_fire;
  logic         close_fire;
  logic         swap_fire;
  logic         marker_done;
  logic         row_last;
  logic [15:0]  row_next;

  logic         seq_op_valid;
  logic [2:0]   seq_op_kind;
  logic [7:0]   seq_op_label;
  logic         seq_op_flag;
  logic [15:0]  seq_op_row;
  logic [1:0]   seq_op_frame;

  // A marker waits for the last run's commit, so that closing reads settled maps.
  assign marker = touch_valid && touch_marker && find_state == FIND_RUN && !commit_valid;
  assign marker_config = marker && head_kind == ENTRY_CONFIG;
  assign marker_frame = marker && head_kind == ENTRY_FRAME;
  assign marker_row_end = marker && head_kind == ENTRY_ROW_END;
  assign config_store = marker_config && CHANNEL_A && head_data[23:18] == 6'd0;

  // A cluster loses its root bit when it closes, so held labels never close
  // again.
  assign closing = head_frame ? (root_map & (base_used | cur_used))
                                            : (root_map & base_used & ~cur_used);

  ccf_labeler_lowest u_closing_lowest (
    .bits   (closing),
    .found  (closing_found),
    .index  (closing_label),
    .onehot (closing_onehot)
  );

  always_comb begin
    config_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (config_pending[i]) begin
        config_index = 2'(i);
      end
    end
  end

  // Beyond the third row end of an entry nothing is left to close or free.
  assign rows_left = seq_fresh ? head_data[15:0] : seq_rows_left;
  assign row_last = rows_left <= 16'd1 || rows_done == 2'd2;
  assign row_next = row_last ? row_count + ((rows_left == 16'd0) ? 16'd1 : rows_left) : row_count + 16'd1;

  always_comb begin
    seq_op_valid = 1'b0;
    seq_op_kind = OP_MARK;
    seq_op_label = closing_label;
    seq_op_flag = 1'b0;
    seq_op_row = row_next;
    seq_op_frame = frame_number;
    config_fire = 1'b0;
    close_fire = 1'b0;
    swap_fire = 1'b0;
    marker_done = marker_config;
    case (seq_state)
      SEQ_ROW: begin
        if (marker_row_end || marker_frame) begin
          if (CHANNEL_A && config_pending != 4'd0) begin
            seq_op_valid = 1'b1;
            seq_op_kind = OP_CFG;
            seq_op_label = {6'd0, config_index};
            seq_op_row = config_value[config_index];
            config_fire = op_ready;
          end else if (closing_found) begin
            seq_op_valid = 1'b1;
            seq_op_kind = OP_CLOSE;
            close_fire = op_ready;
          end else if (marker_row_end) begin
            seq_op_valid = 1'b1;
            swap_fire = op_ready;
            marker_done = op_ready && row_last;
          end else begin
            swap_fire = 1'b1;
          end
        end
      end
      SEQ_STATUS: begin
        seq_op_valid = CHANNEL_A && frame_started;
        seq_op_kind = OP_STATUS;
      end
      SEQ_MARK: begin
        seq_op_valid = 1'b1;
        seq_op_row = 16'd0;
        seq_op_frame = head_data[1:0];
        seq_op_flag = 1'b1;
      end
      default: begin
        marker_done = record_idle;
      end
    endcase
  end

  assign run_commit = (find_fire && touch_last && !is_merge) || merge_fire;
  assign item_commit = run_commit || marker_done;
  assign touch_pop = find_fire || marker_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_ROW;
      seq_fresh <= 1'b1;
      seq_rows_left <= '0;
      rows_done <= '0;
      config_pending <= '0;
      row_count <= '0;
      frame_number <= '0;
      frame_started <= 1'b0;
      free_blocked <= 1'b0;
    end else begin
      free_blocked <= 1'b0;
      if (find_fire && is_alloc && free_found) begin
        free_blocked <= 1'b1;
      end
      if (config_store) begin
        config_pending[head_data[17:16]] <= 1'b1;
      end
      if (config_fire) begin
        config_pending[config_index] <= 1'b0;
      end
      if ((marker_row_end || marker_frame) && seq_fresh) begin
        seq_fresh <= 1'b0;
        seq_rows_left <= head_data[15:0];
      end
      if (swap_fire) begin
        // the labels freed now may be taken from the cycle after next
        free_blocked <= 1'b1;
      end
      case (seq_state)
        SEQ_ROW: begin
          if (swap_fire) begin
            if (marker_frame) begin
              seq_state <= SEQ_STATUS;
            end else begin
              row_count <= row_next;
              seq_rows_left <= rows_left - 16'd1;
              rows_done <= rows_done + 2'd1;
            end
          end
        end
        SEQ_STATUS: begin
          if (op_ready || !(CHANNEL_A && frame_started)) begin
            seq_state <= SEQ_MARK;
          end
        end
        SEQ_MARK: begin
          if (op_ready) begin
            frame_number <= head_data[1:0];
            frame_started <= 1'b1;
            row_count <= 16'd0;
            seq_state <= SEQ_WAIT;
          end
        end
        default: begin
        end
      endcase
      if (marker_done && !marker_config) begin
        seq_state <= SEQ_ROW;
        seq_fresh <= 1'b1;
        rows_done <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_store) begin
      config_value[head_data[17:16]] <= head_data[15:0];
    end
  end

  // entry queue pointers and the pop side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_write_ptr <= '0;
      item_commit_ptr <= '0;
      pop_blocked <= 1'b0;
      pop_bank <= 1'b0;
    end else begin
      if (item_push) begin
        item_write_ptr <= item_write_ptr + 3'd1;
      end
      if (item_commit) begin
        item_commit_ptr <= item_commit_ptr + 3'd1;
      end
      if (item_push && (entry_type == ENTRY_ROW_END || entry_type == ENTRY_FRAME)) begin
        pop_blocked <= 1'b1;
        pop_bank <= ~pop_bank;
      end else if ((scan_row_end && scan_kind == ENTRY_ROW_END) ||
                   (marker_done && marker_frame)) begin
        pop_blocked <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Map updates

  logic [255:0] entry_column;
  logic [255:0] loser_onehot;
  logic [255:0] prev_map_next;
  logic [255:0] cur_map_next;
  logic [255:0] root_map_next;
  logic [255:0] base_used_next;
  logic [255:0] cur_used_next;

  always_comb begin
    entry_column = '0;
    entry_column[entry[23:16]] = 1'b1;
    loser_onehot = '0;
    loser_onehot[loser_label] = 1'b1;
  end

  // column maps, written at the pop and moved on when the scan passes a row end
  always_comb begin
    prev_map_next = prev_map;
    cur_map_next = cur_map;
    if (item_push && entry_type == ENTRY_RUN) begin
      cur_map_next = cur_map_next | entry_column;
    end
    if (scan_row_end) begin
      prev_map_next = (scan_kind == ENTRY_FRAME || scan_many_rows) ? '0 : cur_map;
      cur_map_next = '0;
    end
  end

  // Later steps see the earlier ones: a root committed last cycle can lose
  // a merge in this one.
  always_comb begin
    root_map_next = root_map;
    base_used_next = base_used;
    cur_used_next = cur_used;

    if (commit_valid) begin
      cur_used_next = cur_used_next | commit_onehot;
      if (commit_new) begin
        root_map_next = root_map_next | commit_onehot;
      end
    end

    if (find_fire && is_alloc && free_found) begin
      cur_used_next = cur_used_next | taken_onehot;
    end

    if (loser_valid) begin
      root_map_next = root_map_next & ~loser_onehot;
      cur_used_next = cur_used_next | loser_onehot;
    end

    // A frame marker keeps exactly the clusters it closes in use, so their
    // labels move to the base map at once and leave the reference maps.
    if (marker_frame && seq_fresh) begin
      base_used_next = closing;
      cur_used_next = '0;
    end

    if (close_fire) begin
      root_map_next = root_map_next & ~closing_onehot;
      cur_used_next = cur_used_next | closing_onehot;
    end

    // No merge or closure shares a cycle with the swap.
    if (swap_fire) begin
      base_used_next = (marker_frame && seq_fresh) ? '0 : cur_used;
      cur_used_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_map <= '0;
      base_used <= '0;
    end else begin
      prev_map <= prev_map_next;
      base_used <= base_used_next;
    end
  end

  // Map register gates
  // The three maps below change on few cycles, and synthesis finds no
  // enable for their bitwise updates. Each gate opens on every cycle in
  // which its map can change (a superset for the markers, which are rare).
  logic cur_map_load;
  logic root_map_load;
  logic cur_used_load;
  logic cur_map_clk;
  logic root_map_clk;
  logic cur_used_clk;

  assign cur_map_load = (item_push && entry_type == ENTRY_RUN) || scan_row_end;
  assign root_map_load = (commit_valid && commit_new) || loser_valid || marker;
  assign cur_used_load = commit_valid || (find_fire && is_alloc) || loser_valid || marker;

  ccf_clock_gate u_cur_map_gate (
    .clk         (clk),
    .enable      (cur_map_load),
    .test_enable (test_enable),
    .gclk        (cur_map_clk)
  );

  ccf_clock_gate u_root_map_gate (
    .clk         (clk),
    .enable      (root_map_load),
    .test_enable (test_enable),
    .gclk        (root_map_clk)
  );

  ccf_clock_gate u_cur_used_gate (
    .clk         (clk),
    .enable      (cur_used_load),
    .test_enable (test_enable),
    .gclk        (cur_used_clk)
  );

  always_ff @(posedge cur_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_map <= '0;
    end else begin
      cur_map <= cur_map_next;
    end
  end

  always_ff @(posedge root_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_map <= '0;
    end else begin
      root_map <= root_map_next;
    end
  end

  always_ff @(posedge cur_used_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_used <= '0;
    end else begin
      cur_used <= cur_used_next;
    end
  end

  // ---------------------------------------------------------------------
  // Record unit

  logic         op_valid;
  logic [2:0]   op_kind;
  logic [7:0]   op_label;
  logic         op_flag;
  logic [15:0]  op_row;
  logic [1:0]   op_frame;

  assign op_valid = find_op_valid || seq_op_valid;
  assign op_kind = (find_op_valid) ? (merge_fire ? OP_WRITE : find_op_kind) : seq_op_kind;
  assign op_label = (find_op_valid) ? (merge_fire ? winner : find_op_label) : seq_op_label;
  assign op_flag = (find_op_valid) ? (merge_fire ? 1'b0 : find_op_flag) : seq_op_flag;
  assign op_row = (find_op_valid) ? row_count : seq_op_row;
  assign op_frame = (find_op_valid) ? frame_number : seq_op_frame;

  ccf_labeler_record u_record (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_kind          (op_kind),
    .op_label         (op_label),
    .op_flag          (op_flag),
    .op_start         (head_start),
    .op_end           (head_end),
    .op_sum           (head_data[9:0]),
    .op_peak          (head_data[15:10]),
    .op_row           (op_row),
    .op_frame         (op_frame),
    .min_pixels       (min_pixels),
    .mem_req          (record_req),
    .mem_we           (record_we),
    .mem_addr         (record_addr),
    .box_wdata        (box_wdata),
    .intensity_wdata  (intensity_wdata),
    .box_rdata        (box_rdata),
    .intensity_rdata  (intensity_rdata),
    .close_valid      (close_valid),
    .close_box        (close_box),
    .close_pixels     (close_pixels),
    .close_sum        (close_sum),
    .close_peak       (close_peak),
    .close_frame      (close_frame),
    .close_status     (close_status),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .progress_frame   (progress_frame),
    .progress_rows    (progress_rows),
    .progress_started (progress_started),
    .idle             (record_idle)
  );

  logic front_idle;

  assign front_idle = item_write_ptr == item_commit_ptr && !issue_valid && !wait_valid &&
                      !data_valid && !touch_valid && find_state == FIND_RUN &&
                      !commit_valid && !loser_valid && !parent_issue1 && !parent_issue2;
  assign busy = !front_idle || !record_idle || pool_empty_event;

  // ---------------------------------------------------------------------
  // Memories

  ccf_sram_2p_512x32 u_runs (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_a       (runs_a_req),
    .we_a        (1'b0),
    .addr_a      (runs_a_addr),
    .wdata_a     (32'd0),
    .rdata_a     (runs_a_rdata),
    .req_b       (runs_b_req),
    .we_b        (1'b1),
    .addr_b      (runs_b_addr),
    .wdata_b     (runs_b_wdata),
    .rdata_b     (runs_b_rdata),
    .bist_a_en   (bist_runs_a_en),
    .bist_a_men  (bist_runs_a_men),
    .bist_a_wen  (bist_runs_a_wen),
    .bist_a_ren  (bist_runs_a_ren),
    .bist_a_addr (bist_runs_a_addr),
    .bist_a_din  (bist_runs_a_din),
    .bist_b_en   (bist_runs_b_en),
    .bist_b_men  (bist_runs_b_men),
    .bist_b_wen  (bist_runs_b_wen),
    .bist_b_ren  (bist_runs_b_ren),
    .bist_b_addr (bist_runs_b_addr),
    .bist_b_din  (bist_runs_b_din)
  );

  assign bist_runs_a_rdata = runs_a_rdata;
  assign bist_runs_b_rdata = runs_b_rdata;

  ccf_sram_1p_256x16 u_parent (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (parent_req),
    .we        (parent_we),
    .addr      (parent_addr),
    .wdata     (parent_wdata),
    .rdata     (parent_rdata),
    .bist_en   (bist_parent_en),
    .bist_men  (bist_parent_men),
    .bist_wen  (bist_parent_wen),
    .bist_ren  (bist_parent_ren),
    .bist_addr (bist_parent_addr),
    .bist_din  (bist_parent_din)
  );

  assign bist_parent_rdata = parent_rdata;

  ccf_sram_1p_256x64 u_box (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (record_req),
    .we        (record_we),
    .addr      (record_addr),
    .wdata     (box_wdata),
    .rdata     (box_rdata),
    .bist_en   (bist_box_en),
    .bist_men  (bist_box_men),
    .bist_wen  (bist_box_wen),
    .bist_ren  (bist_box_ren),
    .bist_addr (bist_box_addr),
    .bist_din  (bist_box_din)
  );

  assign bist_box_rdata = box_rdata;

  ccf_sram_1p_256x32 u_intensity (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (record_req),
    .we        (record_we),
    .addr      (record_addr),
    .wdata     (intensity_wdata),
    .rdata     (intensity_rdata),
    .bist_en   (bist_intensity_en),
    .bist_men  (bist_intensity_men),
    .bist_wen  (bist_intensity_wen),
    .bist_ren  (bist_intensity_ren),
    .bist_addr (bist_intensity_addr),
    .bist_din  (bist_intensity_din)
  );

  assign bist_intensity_rdata = intensity_rdata;

endmodule
