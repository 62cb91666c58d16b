// Unit testbench of the labeler against the behavioural model's files
`timescale 1ns/1ps

module ccf_labeler_tb #(
  parameter bit CHANNEL_A = 1'b1
);

  localparam int MAX_LINES = 32768;
  localparam int FIFO_DEPTH = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  // case files
  string        directory;
  int           mode;
  int           seed;
  logic [35:0]  entries [MAX_LINES];
  logic [111:0] closes [MAX_LINES];
  logic [23:0]  configs [MAX_LINES];
  logic [39:0]  progress [MAX_LINES];
  logic [31:0]  info [6];

  // DUT ports
  logic        entry_valid;
  logic [33:0] entry;
  logic        entry_pop;
  logic [15:0] min_pixels;
  logic        close_valid;
  logic [47:0] close_box;
  logic [15:0] close_pixels;
  logic [25:0] close_sum;
  logic [5:0]  close_peak;
  logic [1:0]  close_frame;
  logic        close_status;
  logic [1:0]  progress_frame;
  logic [15:0] progress_rows;
  logic        progress_started;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        pool_empty_event;
  logic        busy;

  ccf_labeler #(.CHANNEL_A(CHANNEL_A)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .entry_valid          (entry_valid),
    .entry                (entry),
    .entry_pop            (entry_pop),
    .min_pixels           (min_pixels),
    .close_valid          (close_valid),
    .close_box            (close_box),
    .close_pixels         (close_pixels),
    .close_sum            (close_sum),
    .close_peak           (close_peak),
    .close_frame          (close_frame),
    .close_status         (close_status),
    .progress_frame       (progress_frame),
    .progress_rows        (progress_rows),
    .progress_started     (progress_started),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .pool_empty_event     (pool_empty_event),
    .busy                 (busy),
    .bist_runs_a_en       (1'b0),
    .bist_runs_a_men      (1'b0),
    .bist_runs_a_wen      (1'b0),
    .bist_runs_a_ren      (1'b0),
    .bist_runs_a_addr     (9'd0),
    .bist_runs_a_din      (32'd0),
    .bist_runs_a_rdata    (),
    .bist_runs_b_en       (1'b0),
    .bist_runs_b_men      (1'b0),
    .bist_runs_b_wen      (1'b0),
    .bist_runs_b_ren      (1'b0),
    .bist_runs_b_addr     (9'd0),
    .bist_runs_b_din      (32'd0),
    .bist_runs_b_rdata    (),
    .bist_parent_en       (1'b0),
    .bist_parent_men      (1'b0),
    .bist_parent_wen      (1'b0),
    .bist_parent_ren      (1'b0),
    .bist_parent_addr     (8'd0),
    .bist_parent_din      (16'd0),
    .bist_parent_rdata    (),
    .bist_box_en          (1'b0),
    .bist_box_men         (1'b0),
    .bist_box_wen         (1'b0),
    .bist_box_ren         (1'b0),
    .bist_box_addr        (8'd0),
    .bist_box_din         (64'd0),
    .bist_box_rdata       (),
    .bist_intensity_en    (1'b0),
    .bist_intensity_men   (1'b0),
    .bist_intensity_wen   (1'b0),
    .bist_intensity_ren   (1'b0),
    .bist_intensity_addr  (8'd0),
    .bist_intensity_din   (32'd0),
    .bist_intensity_rdata ()
  );

  // link FIFO model: entries enter when their last word has arrived
  int  entry_count;
  int  arrived;
  int  popped;
  int  next_arrival;
  int  arrived_next;
  int  popped_next;
  int  fifo_peak;
  int  overflow;
  int  cycle;
  int  fifo_check;

  assign entry = entries[popped][33:0];
  assign entry_valid = popped < arrived && !entries[popped][35];

  function automatic int words_of(logic [35:0] word);
    if (word[35]) begin
      return int'(word[15:0]);
    end
    return (word[33:32] == 2'd0 || word[33:32] == 2'd3) ? 2 : 1;
  endfunction

  // expected stream positions
  int close_index;
  int config_index;
  int progress_index;
  int pool_count;
  int errors;
  logic [1:0]  last_progress_frame;
  logic [15:0] last_progress_rows;
  logic        last_progress_started;

  // throughput and latency
  int run_pops;
  int first_run_cycle;
  int last_run_cycle;
  int pop_cycles [$];
  bit pop_idle [$];
  int latency_min;
  int latency_max;
  int idle_latency_max;
  bit run_found;
  int run_tokens;
  int parent_issue_cycle;
  int find_steps;
  int find_step_max;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // arrivals
      arrived_next = arrived;
      popped_next = popped;
      // Mode 1 delivers one link word per core cycle, mode 3 one word per
      // 1.15 core cycles (100 MHz), mode 2 entries at random times.
      if (mode == 1 || mode == 3) begin
        if (arrived < entry_count && cycle * 20 >= next_arrival * ((mode == 3) ? 23 : 20)) begin
          arrived_next = arrived + 1;
          if (arrived_next < entry_count) begin
            next_arrival = next_arrival + words_of(entries[arrived_next]);
          end
        end
      end else if (mode == 2) begin
        if (arrived < entry_count && ($urandom % 100) < 60) begin
          arrived_next = arrived + 1;
        end
      end else begin
        arrived_next = entry_count;
      end

      if (entry_valid && entry_pop) begin
        if (entry[33:32] == 2'd0) begin
          if (run_pops == 0) begin
            first_run_cycle = cycle;
          end
          last_run_cycle = cycle;
          run_pops++;
          pop_cycles.push_back(cycle);
          pop_idle.push_back(!busy);
        end
        popped_next = popped + 1;
      end
      while (arrived_next > popped_next && entries[popped_next][35]) begin
        popped_next = popped_next + 1;
      end
      if (arrived_next - popped_next > fifo_peak) begin
        fifo_peak = arrived_next - popped_next;
      end
      if (fifo_check != 0 && arrived_next - popped_next > FIFO_DEPTH && overflow == 0) begin
        overflow = cycle;
        fail($sformatf("link FIFO overflow at entry %0d", arrived_next));
      end
      arrived <= arrived_next;
      popped <= popped_next;

      // Label latency of a run that entered an idle labeler, touched one
      // root and needed no parent read; find steps between parent reads.
      if (dut.find_step || (dut.find_state == 2'd1 && dut.find_fire && !dut.held)) begin
        find_steps++;
        if (cycle - parent_issue_cycle > find_step_max) find_step_max = cycle - parent_issue_cycle;
      end
      if (dut.start_find || dut.find_step) begin
        parent_issue_cycle = cycle;
        run_found = 1'b1;
      end
      if (dut.run_commit) begin
        int latency;
        bit idle;
        latency = cycle - pop_cycles.pop_front();
        idle = pop_idle.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (idle && !run_found && run_tokens == 0 && dut.find_fire && dut.is_single &&
            latency > idle_latency_max) begin
          idle_latency_max = latency;
        end
        run_found = 1'b0;
        run_tokens = 0;
      end else if (dut.find_fire) begin
        run_tokens++;
      end

      if ($isunknown({entry_pop, close_valid, close_status, cfg_valid, pool_empty_event, busy,
                      progress_started, progress_frame, progress_rows})) begin
        fail("unknown control output");
      end

      // outputs
      if (close_valid || close_status) begin
        logic [111:0] got;
        got = {close_status ? 4'd2 : 4'd1, 2'b00, close_frame,
               close_status ? 48'd0 : close_box,
               close_status ? 16'd0 : close_pixels,
               close_status ? 32'd0 : {6'd0, close_sum},
               close_status ? 8'd0 : {2'd0, close_peak}};
        if (close_valid && close_status) begin
          fail("close_valid and close_status together");
        end
        if (close_index >= int'(info[1])) begin
          fail($sformatf("extra close %h", got));
        end else if (got !== closes[close_index]) begin
          fail($sformatf("close %0d: got %h expected %h", close_index, got, closes[close_index]));
        end
        close_index++;
      end

      if (cfg_valid) begin
        if (config_index >= int'(info[2])) begin
          fail("extra configuration write");
        end else if ({cfg_addr, cfg_data} !== configs[config_index]) begin
          fail($sformatf("config %0d: got %h expected %h", config_index, {cfg_addr, cfg_data},
                         configs[config_index]));
        end
        config_index++;
        if (cfg_addr == 8'd2) begin
          min_pixels <= cfg_data;
        end
      end

      if (pool_empty_event) begin
        pool_count++;
      end

      if ({progress_started, progress_frame, progress_rows} !==
          {last_progress_started, last_progress_frame, last_progress_rows}) begin
        int found;
        found = -1;
        for (int i = progress_index; i < int'(info[3]); i++) begin
          if (found < 0 && progress[i][23:0] == {3'd0, progress_started, 2'd0, progress_frame, progress_rows}) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("progress %b %0d %0d not expected", progress_started, progress_frame, progress_rows));
        end else begin
          if (int'(progress[found][39:24]) != close_index) begin
            fail($sformatf("progress %0d %0d after %0d closes, expected after %0d",
                           progress_frame, progress_rows, close_index, progress[found][39:24]));
          end
          progress_index = found + 1;
        end
        last_progress_started <= progress_started;
        last_progress_frame <= progress_frame;
        last_progress_rows <= progress_rows;
      end
    end
  end

  initial begin
    int idle_cycles;
    int limit;
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "no +dir");
    end
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = 0;
    end
    if (!$value$plusargs("fifo_check=%d", fifo_check)) begin
      fifo_check = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/entries.hex"}, entries, 0, int'(info[0]) - 1);
    if (info[1] != 0) $readmemh({directory, "/closes.hex"}, closes, 0, int'(info[1]) - 1);
    if (info[2] != 0) $readmemh({directory, "/config.hex"}, configs, 0, int'(info[2]) - 1);
    if (info[3] != 0) $readmemh({directory, "/progress.hex"}, progress, 0, int'(info[3]) - 1);
    entry_count = int'(info[0]);

    arrived = 0;
    popped = 0;
    next_arrival = words_of(entries[0]);
    fifo_peak = 0;
    overflow = 0;
    cycle = 0;
    close_index = 0;
    config_index = 0;
    progress_index = 0;
    pool_count = 0;
    errors = 0;
    run_pops = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    idle_latency_max = 0;
    run_found = 1'b0;
    run_tokens = 0;
    parent_issue_cycle = 0;
    find_steps = 0;
    find_step_max = 0;
    min_pixels = 16'd1;
    last_progress_started = 1'b0;
    last_progress_frame = 2'd0;
    last_progress_rows = 16'd0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    idle_cycles = 0;
    limit = 200 * entry_count + 2000;
    while ((popped < entry_count || idle_cycles < 20) && cycle < limit) begin
      @(posedge clk);
      if (popped >= entry_count && !busy) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end

    if (cycle >= limit) fail("time-out: the labeler stopped taking entries");
    if (close_index != int'(info[1])) fail($sformatf("%0d closes, expected %0d", close_index, info[1]));
    if (config_index != int'(info[2])) fail($sformatf("%0d config writes, expected %0d", config_index, info[2]));
    if (pool_count != int'(info[4])) fail($sformatf("%0d pool-empty events, expected %0d", pool_count, info[4]));
    if (progress_index != int'(info[3])) fail($sformatf("last progress %0d of %0d", progress_index, info[3]));
    if (idle_latency_max > 7) fail($sformatf("label %0d cycles after the pop", idle_latency_max));
    if (find_step_max > 2) fail($sformatf("find step of %0d cycles", find_step_max));

    $display("RESULT %s mode %0d: runs %0d, closes %0d, cycles per run %0.3f, latency %0d..%0d (idle %0d), find steps %0d (%0d cycles), FIFO peak %0d, %s",
             directory, mode, run_pops, close_index,
             (run_pops > 1) ? real'(last_run_cycle - first_run_cycle) / real'(run_pops - 1) : 0.0,
             latency_min, latency_max, idle_latency_max, find_steps, find_step_max, fifo_peak,
             errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
