// Core of huacho-ccf: units, unit clock gates and memory BIST wiring
module ccf_core #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        link_a_clk,
  input  logic        link_a_valid,
  input  logic [15:0] link_a_data,
  input  logic        link_b_clk,
  input  logic        link_b_valid,
  input  logic [15:0] link_b_data,
  output logic        result_clk,
  output logic        result_valid,
  output logic [7:0]  result_data
);

  // Clocks, resets and modes
  logic link_a_domain_clk;
  logic link_b_domain_clk;
  logic core_rst_n;
  logic link_a_rst_n;
  logic link_b_rst_n;
  logic clock_gate_test_enable;
  logic bist_run;
  logic bist_done;
  logic bist_fail;
  logic function_result_valid;
  logic [7:0] function_result_data;

  ccf_test_ctrl u_test_ctrl (
    .core_clk               (core_clk),
    .rst_n                  (rst_n),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .bist_mode              (bist_mode),
    .link_a_clk             (link_a_clk),
    .link_b_clk             (link_b_clk),
    .function_result_valid  (function_result_valid),
    .function_result_data   (function_result_data),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .link_a_domain_clk      (link_a_domain_clk),
    .link_b_domain_clk      (link_b_domain_clk),
    .core_rst_n             (core_rst_n),
    .link_a_rst_n           (link_a_rst_n),
    .link_b_rst_n           (link_b_rst_n),
    .clock_gate_test_enable (clock_gate_test_enable),
    .bist_run               (bist_run),
    .result_valid           (result_valid),
    .result_data            (result_data)
  );

  // Unit clock gates
  logic labeler_a_clk;
  logic labeler_b_clk;
  logic match_clk;
  logic queue_clk;
  logic result_unit_clk;
  logic mbist_clk;
  logic labeler_a_enable;
  logic labeler_b_enable;
  logic match_enable;
  logic queue_enable;
  logic result_enable;

  ccf_clock_gate u_cg_labeler_a (
    .clk         (core_clk),
    .enable      (labeler_a_enable),
    .test_enable (clock_gate_test_enable),
    .gclk        (labeler_a_clk)
  );

  ccf_clock_gate u_cg_labeler_b (
    .clk         (core_clk),
    .enable      (labeler_b_enable),
    .test_enable (clock_gate_test_enable),
    .gclk        (labeler_b_clk)
  );

  ccf_clock_gate u_cg_match (
    .clk         (core_clk),
    .enable      (match_enable),
    .test_enable (clock_gate_test_enable),
    .gclk        (match_clk)
  );

  ccf_clock_gate u_cg_queue (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (clock_gate_test_enable),
    .gclk        (queue_clk)
  );

  ccf_clock_gate u_cg_result (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (clock_gate_test_enable),
    .gclk        (result_unit_clk)
  );

  ccf_clock_gate u_cg_mbist (
    .clk         (core_clk),
    .enable      (bist_run),
    .test_enable (clock_gate_test_enable),
    .gclk        (mbist_clk)
  );

  // Link receivers
  logic        link_a_entry_valid;
  logic [33:0] link_a_entry;
  logic        link_a_entry_pop;
  logic [7:0]  link_a_overflow_gray;
  logic [7:0]  link_a_error_gray;
  logic        link_b_entry_valid;
  logic [33:0] link_b_entry;
  logic        link_b_entry_pop;
  logic [7:0]  link_b_overflow_gray;
  logic [7:0]  link_b_error_gray;

  ccf_link_rx #(
    .CHANNEL_A (1'b1)
  ) u_link_rx_a (
    .link_clk            (link_a_domain_clk),
    .link_rst_n          (link_a_rst_n),
    .link_valid          (link_a_valid),
    .link_data           (link_a_data),
    .test_enable         (clock_gate_test_enable),
    .overflow_count_gray (link_a_overflow_gray),
    .error_count_gray    (link_a_error_gray),
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .entry_pop           (link_a_entry_pop),
    .entry_valid         (link_a_entry_valid),
    .entry               (link_a_entry)
  );

  ccf_link_rx #(
    .CHANNEL_A (1'b0)
  ) u_link_rx_b (
    .link_clk            (link_b_domain_clk),
    .link_rst_n          (link_b_rst_n),
    .link_valid          (link_b_valid),
    .link_data           (link_b_data),
    .test_enable         (clock_gate_test_enable),
    .overflow_count_gray (link_b_overflow_gray),
    .error_count_gray    (link_b_error_gray),
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .entry_pop           (link_b_entry_pop),
    .entry_valid         (link_b_entry_valid),
    .entry               (link_b_entry)
  );

  // Configuration
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [7:0]  match_threshold;
  logic [5:0]  window_size;
  logic [15:0] min_pixels;
  logic [2:0]  row_tolerance;

  ccf_config #(
    .WINDOW_SIZE_RESET (WINDOW_DEPTH)
  ) u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .match_threshold (match_threshold),
    .window_size     (window_size),
    .min_pixels      (min_pixels),
    .row_tolerance   (row_tolerance)
  );

  // Memory BIST
  logic             bist_en;
  logic             single_men;
  logic             single_wen;
  logic             single_ren;
  logic [7:0]       single_addr;
  logic [63:0]      single_din;
  logic             two_port_a_men;
  logic             two_port_a_wen;
  logic             two_port_a_ren;
  logic [8:0]       two_port_a_addr;
  logic [31:0]      two_port_a_din;
  logic             two_port_b_men;
  logic             two_port_b_wen;
  logic             two_port_b_ren;
  logic [8:0]       two_port_b_addr;
  logic [31:0]      two_port_b_din;
  logic [1:0][31:0] previous_rdata_a;
  logic [1:0][31:0] previous_rdata_b;
  logic [1:0][15:0] parent_rdata;
  logic [1:0][63:0] box_rdata;
  logic [1:0][31:0] intensity_rdata;
  logic [63:0]      queue_rdata;

  ccf_mbist u_mbist (
    .clk              (mbist_clk),
    .rst_n            (core_rst_n),
    .bist_run         (bist_run),
    .done             (bist_done),
    .fail             (bist_fail),
    .bist_en          (bist_en),
    .single_men       (single_men),
    .single_wen       (single_wen),
    .single_ren       (single_ren),
    .single_addr      (single_addr),
    .single_din       (single_din),
    .two_port_a_men   (two_port_a_men),
    .two_port_a_wen   (two_port_a_wen),
    .two_port_a_ren   (two_port_a_ren),
    .two_port_a_addr  (two_port_a_addr),
    .two_port_a_din   (two_port_a_din),
    .two_port_b_men   (two_port_b_men),
    .two_port_b_wen   (two_port_b_wen),
    .two_port_b_ren   (two_port_b_ren),
    .two_port_b_addr  (two_port_b_addr),
    .two_port_b_din   (two_port_b_din),
    .previous_rdata_a (previous_rdata_a),
    .previous_rdata_b (previous_rdata_b),
    .parent_rdata     (parent_rdata),
    .box_rdata        (box_rdata),
    .intensity_rdata  (intensity_rdata),
    .queue_rdata      (queue_rdata)
  );

  // Labelers
  logic        a_close_valid;
  logic [47:0] a_close_box;
  logic [15:0] a_close_pixels;
  logic [25:0] a_close_sum;
  logic [5:0]  a_close_peak;
  logic [1:0]  a_close_frame;
  logic        a_close_status;
  logic [1:0]  a_progress_frame;
  logic [15:0] a_progress_rows;
  logic        a_progress_started;
  logic        pool_empty_a_event;
  logic        labeler_a_busy;

  logic        b_close_valid;
  logic [47:0] b_close_box;
  logic [25:0] b_close_sum;
  logic [1:0]  b_close_frame;
  logic [1:0]  b_progress_frame;
  logic [15:0] b_progress_rows;
  logic        b_progress_started;
  logic        pool_empty_b_event;
  logic        labeler_b_busy;

  // B closures keep box, frame and sum only, and configuration comes from link A
  logic [15:0] unused_b_pixels;
  logic [5:0]  unused_b_peak;
  logic        unused_b_status;
  logic        unused_b_cfg_valid;
  logic [7:0]  unused_b_cfg_addr;
  logic [15:0] unused_b_cfg_data;

  ccf_labeler #(
    .CHANNEL_A (1'b1)
  ) u_labeler_a (
    .clk                  (labeler_a_clk),
    .rst_n                (core_rst_n),
    .test_enable          (clock_gate_test_enable),
    .entry_valid          (link_a_entry_valid),
    .entry                (link_a_entry),
    .entry_pop            (link_a_entry_pop),
    .min_pixels           (min_pixels),
    .close_valid          (a_close_valid),
    .close_box            (a_close_box),
    .close_pixels         (a_close_pixels),
    .close_sum            (a_close_sum),
    .close_peak           (a_close_peak),
    .close_frame          (a_close_frame),
    .close_status         (a_close_status),
    .progress_frame       (a_progress_frame),
    .progress_rows        (a_progress_rows),
    .progress_started     (a_progress_started),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .pool_empty_event     (pool_empty_a_event),
    .busy                 (labeler_a_busy),
    .bist_runs_a_en       (bist_en),
    .bist_runs_a_men      (two_port_a_men),
    .bist_runs_a_wen      (two_port_a_wen),
    .bist_runs_a_ren      (two_port_a_ren),
    .bist_runs_a_addr     (two_port_a_addr),
    .bist_runs_a_din      (two_port_a_din),
    .bist_runs_a_rdata    (previous_rdata_a[0]),
    .bist_runs_b_en       (bist_en),
    .bist_runs_b_men      (two_port_b_men),
    .bist_runs_b_wen      (two_port_b_wen),
    .bist_runs_b_ren      (two_port_b_ren),
    .bist_runs_b_addr     (two_port_b_addr),
    .bist_runs_b_din      (two_port_b_din),
    .bist_runs_b_rdata    (previous_rdata_b[0]),
    .bist_parent_en       (bist_en),
    .bist_parent_men      (single_men),
    .bist_parent_wen      (single_wen),
    .bist_parent_ren      (single_ren),
    .bist_parent_addr     (single_addr),
    .bist_parent_din      (single_din[15:0]),
    .bist_parent_rdata    (parent_rdata[0]),
    .bist_box_en          (bist_en),
    .bist_box_men         (single_men),
    .bist_box_wen         (single_wen),
    .bist_box_ren         (single_ren),
    .bist_box_addr        (single_addr),
    .bist_box_din         (single_din),
    .bist_box_rdata       (box_rdata[0]),
    .bist_intensity_en    (bist_en),
    .bist_intensity_men   (single_men),
    .bist_intensity_wen   (single_wen),
    .bist_intensity_ren   (single_ren),
    .bist_intensity_addr  (single_addr),
    .bist_intensity_din   (single_din[31:0]),
    .bist_intensity_rdata (intensity_rdata[0])
  );

  ccf_labeler #(
    .CHANNEL_A (1'b0)
  ) u_labeler_b (
    .clk                  (labeler_b_clk),
    .rst_n                (core_rst_n),
    .test_enable          (clock_gate_test_enable),
    .entry_valid          (link_b_entry_valid),
    .entry                (link_b_entry),
    .entry_pop            (link_b_entry_pop),
    .min_pixels           (min_pixels),
    .close_valid          (b_close_valid),
    .close_box            (b_close_box),
    .close_pixels         (unused_b_pixels),
    .close_sum            (b_close_sum),
    .close_peak           (unused_b_peak),
    .close_frame          (b_close_frame),
    .close_status         (unused_b_status),
    .progress_frame       (b_progress_frame),
    .progress_rows        (b_progress_rows),
    .progress_started     (b_progress_started),
    .cfg_valid            (unused_b_cfg_valid),
    .cfg_addr             (unused_b_cfg_addr),
    .cfg_data             (unused_b_cfg_data),
    .pool_empty_event     (pool_empty_b_event),
    .busy                 (labeler_b_busy),
    .bist_runs_a_en       (bist_en),
    .bist_runs_a_men      (two_port_a_men),
    .bist_runs_a_wen      (two_port_a_wen),
    .bist_runs_a_ren      (two_port_a_ren),
    .bist_runs_a_addr     (two_port_a_addr),
    .bist_runs_a_din      (two_port_a_din),
    .bist_runs_a_rdata    (previous_rdata_a[1]),
    .bist_runs_b_en       (bist_en),
    .bist_runs_b_men      (two_port_b_men),
    .bist_runs_b_wen      (two_port_b_wen),
    .bist_runs_b_ren      (two_port_b_ren),
    .bist_runs_b_addr     (two_port_b_addr),
    .bist_runs_b_din      (two_port_b_din),
    .bist_runs_b_rdata    (previous_rdata_b[1]),
    .bist_parent_en       (bist_en),
    .bist_parent_men      (single_men),
    .bist_parent_wen      (single_wen),
    .bist_parent_ren      (single_ren),
    .bist_parent_addr     (single_addr),
    .bist_parent_din      (single_din[15:0]),
    .bist_parent_rdata    (parent_rdata[1]),
    .bist_box_en          (bist_en),
    .bist_box_men         (single_men),
    .bist_box_wen         (single_wen),
    .bist_box_ren         (single_ren),
    .bist_box_addr        (single_addr),
    .bist_box_din         (single_din),
    .bist_box_rdata       (box_rdata[1]),
    .bist_intensity_en    (bist_en),
    .bist_intensity_men   (single_men),
    .bist_intensity_wen   (single_wen),
    .bist_intensity_ren   (single_ren),
    .bist_intensity_addr  (single_addr),
    .bist_intensity_din   (single_din[31:0]),
    .bist_intensity_rdata (intensity_rdata[1])
  );

  // B queue
  logic        b_head_valid;
  logic [63:0] b_head;
  logic        b_pop;
  logic        b_empty;
  logic        queue_full_event;

  ccf_cluster_queue u_cluster_queue (
    .clk              (queue_clk),
    .rst_n            (core_rst_n),
    .push_valid       (b_close_valid),
    .push_box         (b_close_box),
    .push_frame       (b_close_frame),
    .push_sum         (b_close_sum),
    .head_valid       (b_head_valid),
    .head             (b_head),
    .pop              (b_pop),
    .empty            (b_empty),
    .queue_full_event (queue_full_event),
    .bist_en          (bist_en),
    .bist_men         (single_men),
    .bist_wen         (single_wen),
    .bist_ren         (single_ren),
    .bist_addr        (single_addr),
    .bist_din         (single_din),
    .bist_dout        (queue_rdata)
  );

  // A pending queue, status tokens in order with the clusters
  // Two entries beyond the 32 are kept for status tokens, so that a frame's status record
  // is not lost while its clusters wait for channel B.
  logic         a_push_valid;
  logic [100:0] a_push_data;
  logic [3:0]   a_close_count;
  logic         a_head_valid;
  logic [100:0] a_head;
  logic         a_pop;
  logic         a_pending_full_event;
  logic         unused_a_pending_full;

  assign a_push_valid = a_close_valid || a_close_status;
  assign a_push_data = {a_close_status, a_close_count, a_close_box, a_close_pixels, a_close_sum, a_close_peak};

  ccf_fifo #(
    .WIDTH    (101),
    .DEPTH    (34),
    .RESERVED (2)
  ) u_a_pending (
    .clk            (match_clk),
    .rst_n          (core_rst_n),
    .push_valid     (a_push_valid),
    .push_priority  (a_close_status),
    .push_data      (a_push_data),
    .pop            (a_pop),
    .head_valid     (a_head_valid),
    .head_data      (a_head),
    .full           (unused_a_pending_full),
    .overflow_event (a_pending_full_event)
  );

  // Matcher and classifier
  logic         match_valid;
  logic         match_ready;
  logic [98:0]  match_a;
  logic [24:0]  match_overlap;
  logic [13:0]  match_b_sum;
  logic         window_evicted_event;
  logic         matcher_busy;
  logic         classifier_busy;
  logic [79:0]  snapshot;
  logic         rec_valid;
  logic [127:0] rec;
  logic         rec_is_status;
  logic         rec_ready;

  ccf_matcher #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_matcher (
    .clk                  (match_clk),
    .rst_n                (core_rst_n),
    .test_enable          (clock_gate_test_enable),
    .a_close_frame        (a_close_frame),
    .a_close_count        (a_close_count),
    .a_head_valid         (a_head_valid),
    .a_head               (a_head),
    .a_pop                (a_pop),
    .b_head_valid         (b_head_valid),
    .b_head               (b_head),
    .b_empty              (b_empty),
    .b_pop                (b_pop),
    .a_progress_frame     (a_progress_frame),
    .a_progress_rows      (a_progress_rows),
    .a_progress_started   (a_progress_started),
    .b_progress_frame     (b_progress_frame),
    .b_progress_rows      (b_progress_rows),
    .b_progress_started   (b_progress_started),
    .row_tolerance        (row_tolerance),
    .window_size          (window_size),
    .match_valid          (match_valid),
    .match_ready          (match_ready),
    .match_a              (match_a),
    .match_overlap        (match_overlap),
    .match_b_sum          (match_b_sum),
    .window_evicted_event (window_evicted_event),
    .busy                 (matcher_busy)
  );

  ccf_classifier u_classifier (
    .clk             (match_clk),
    .rst_n           (core_rst_n),
    .match_valid     (match_valid),
    .match_ready     (match_ready),
    .match_a         (match_a),
    .match_overlap   (match_overlap),
    .match_b_sum     (match_b_sum),
    .match_threshold (match_threshold),
    .snapshot        (snapshot),
    .rec_valid       (rec_valid),
    .rec             (rec),
    .rec_is_status   (rec_is_status),
    .rec_ready       (rec_ready),
    .busy            (classifier_busy)
  );

  // Result port
  logic result_dropped_event;
  logic result_busy;

  ccf_result_tx u_result_tx (
    .free_clk             (core_clk),
    .clk                  (result_unit_clk),
    .rst_n                (core_rst_n),
    .rec_valid            (rec_valid),
    .rec                  (rec),
    .rec_is_status        (rec_is_status),
    .rec_ready            (rec_ready),
    .result_dropped_event (result_dropped_event),
    .busy                 (result_busy),
    .result_clk           (result_clk),
    .result_valid         (function_result_valid),
    .result_data          (function_result_data)
  );

  // Status counts
  ccf_status u_status (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .link_a_overflow_gray (link_a_overflow_gray),
    .link_b_overflow_gray (link_b_overflow_gray),
    .link_a_error_gray    (link_a_error_gray),
    .link_b_error_gray    (link_b_error_gray),
    .pool_empty_a_event   (pool_empty_a_event),
    .pool_empty_b_event   (pool_empty_b_event),
    .queue_full_event     (queue_full_event),
    .a_pending_full_event (a_pending_full_event),
    .result_dropped_event (result_dropped_event),
    .window_evicted_event (window_evicted_event),
    .snapshot             (snapshot)
  );

  // Gate enables
  // A gate opens in the cycle in which work arrives, because the edge that ends that cycle
  // must already reach the unit. Every unit runs in BIST so that its SRAM wrapper is clocked.
  assign labeler_a_enable = labeler_a_busy || link_a_entry_valid || bist_run;
  assign labeler_b_enable = labeler_b_busy || link_b_entry_valid || bist_run;
  assign queue_enable = b_close_valid || !b_empty || queue_full_event || bist_run;
  assign match_enable = a_push_valid || a_head_valid || matcher_busy || classifier_busy;
  assign result_enable = rec_valid || result_busy;

endmodule
