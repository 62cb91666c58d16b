`timescale 1ns/1ps

// Chip-level testbench of huacho_ccf, at the pins only

module huacho_ccf_tb;

  localparam int WORDS_MAX = 65536;
  localparam int RECORDS_MAX = 8192;
  localparam real LAUNCH_NS = 2.0;
  localparam real RESET_NS = 100.0;
  localparam real LEAD_NS = 2000.0;
  localparam real QUIET_NS = 4000.0;
  localparam real RECORD_WAIT_NS = 60000.0;
  localparam int BURST_BASE = WORDS_MAX / 2;

  // receiver modes
  localparam int IGNORE = 0;
  localparam int EXACT = 1;
  localparam int FORMED = 2;

  // record kinds
  localparam logic [1:0] CLUSTER = 2'b01;
  localparam logic [1:0] STATUS = 2'b10;

  // status record bytes
  localparam int OVERFLOW_A = 1;
  localparam int OVERFLOW_B = 2;
  localparam int PROTOCOL_A = 3;
  localparam int PROTOCOL_B = 4;
  localparam int POOL_A = 5;
  localparam int POOL_B = 6;
  localparam int QUEUE_FULL = 7;
  localparam int PENDING_FULL = 8;
  localparam int RESULT_DROPPED = 9;
  localparam int WINDOW_EVICTED = 10;

  // capacity stripes
  localparam int STRIPE_ROWS = 32;
  localparam int STRIPES = 128;

  // virus and overload traffic
  localparam int VIRUS_ROWS = 24;
  localparam int VIRUS_FRAME_ROWS = 8;
  localparam real VIRUS_WARMUP_NS = 5000.0;
  localparam real VIRUS_STEADY_NS = 10000.0;
  localparam real VIRUS_GAP_NS = 5000.0;
  localparam int OVERLOAD_ROWS = 3;

  // scan and overflow traffic
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int FLUSH_CYCLES = 20000;
  localparam int SCAN_CHECK_CYCLES = 200;
  localparam int CAPTURE_CYCLES = 4;
  localparam int SPARSE_STEP = 64;
  localparam int FLOOD_ROWS = 300;
  localparam int TAIL_ROWS = 8;
  localparam int DRAIN_CYCLES = 2000;
  localparam int TAIL_GAP_CYCLES = 40;
  localparam int WINDOW_MIN = 8;
  localparam int WINDOW_MAX = 32;
  localparam real LONE_RECORD_NS = 1000.0;
  localparam real BEHIND_WAIT_NS = 40000.0;

  // BIST done edge, counted from the rise of rst_n
  localparam int BIST_DONE_EDGE = 10252;
  localparam int BIST_HOLD_CYCLES = 500;

  // pins
  logic core_clk;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic bist_mode;
  logic link_a_clk;
  logic link_a_valid;
  logic [15:0] link_a_data;
  logic link_b_clk;
  logic link_b_valid;
  logic [15:0] link_b_data;
  wire result_clk;
  wire result_valid;
  wire [7:0] result_data;

  huacho_ccf dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .link_a_clk   (link_a_clk),
    .link_a_valid (link_a_valid),
    .link_a_data  (link_a_data),
    .link_b_clk   (link_b_clk),
    .link_b_valid (link_b_valid),
    .link_b_data  (link_b_data),
    .result_clk   (result_clk),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // Loop bounds are variables, so the simulator keeps the loops rolled.
  int row_columns = 256;
  int stripe_count = STRIPES;
  int stripe_rows = STRIPE_ROWS;
  int sweep_steps = 16;
  int channels = 2;
  int virus_rows = VIRUS_ROWS;
  int virus_blocks = 44;
  int overload_rows = OVERLOAD_ROWS;
  int lead_rows = 5;
  int random_cycles = 60;
  int burst_rows = 10;
  int flood_rows = FLOOD_ROWS;
  int tail_rows = TAIL_ROWS;
  int window_groups = WINDOW_MAX + 1;
  int hazard_groups = 8;

  // run settings
  string test_name = "";
  real core_period = 8.696;
  real link_a_period = 10.0;
  real link_b_period = 10.0;
  logic core_running = 1'b0;
  logic link_a_running = 1'b0;
  logic link_b_running = 1'b0;
  logic idle_junk = 1'b0;
  realtime deadline_ns = 1.0e9;
  realtime reset_release_ns = 0.0;
  realtime core_rise_ns = -1.0;
  logic scan_watch = 1'b0;
  logic scan_flushed = 1'b0;

  // traffic and expected records
  logic [16:0] a_words [0:WORDS_MAX-1];
  logic [16:0] b_words [0:WORDS_MAX-1];
  logic [127:0] expected [0:RECORDS_MAX-1];
  logic [31:0] case_info [0:2];
  int lines [2] = '{0, 0};
  int expected_count = 0;

  // player state
  logic play_stop = 1'b0;
  int players_active = 0;
  int runs_sent [2] = '{0, 0};
  realtime first_run_ns [2] = '{-1.0, -1.0};
  realtime last_run_ns [2] = '{-1.0, -1.0};
  realtime last_word_ns [2] = '{-1.0, -1.0};
  int junk_index = 0;
  int play_offset = 0;
  int burst_lines [2] = '{0, 0};

  // receiver state
  int receive_mode = IGNORE;
  logic judge_outputs = 1'b0;
  logic [127:0] record_shift = '0;
  int record_bytes = 0;
  int received = 0;
  int clusters_received = 0;
  logic [127:0] received_records [0:RECORDS_MAX-1];
  realtime last_record_ns = 0.0;
  realtime first_record_ns = -1.0;
  logic threshold_known = 1'b0;
  logic result_clk_seen = 1'b0;
  logic [8:0] result_seen = '0;

  // verdict
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, at %0.3f ns)", reason, test_name, $realtime);
    $fatal(1);
  endfunction

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run did not finish in time");
      end
    end
  end

  // mode pin protocol
  // The functional constraints cut paths from bist_mode on the promise that
  // it changes only while rst_n is low.
  always @(bist_mode) begin
    if ($realtime > 0.0 && rst_n === 1'b1) begin
      fail("bist_mode changed while rst_n was high");
    end
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (core_running);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise_ns = $realtime;
      end
    end
  end

  initial begin
    link_a_clk = 1'b0;
    forever begin
      wait (link_a_running);
      #(link_a_period / 2.0);
      link_a_clk = 1'b1;
      #(link_a_period / 2.0);
      link_a_clk = 1'b0;
    end
  end

  initial begin
    link_b_clk = 1'b0;
    forever begin
      wait (link_b_running);
      #(link_b_period / 2.0);
      link_b_clk = 1'b1;
      #(link_b_period / 2.0);
      link_b_clk = 1'b0;
    end
  end

  // Both link clocks stop low, then restart at their own offset from a core edge.
  task automatic set_link_clocks(input real period_a, input real period_b, input real phase_a, input real phase_b);
    link_a_running = 1'b0;
    link_b_running = 1'b0;
    #(2.0 * (link_a_period > link_b_period ? link_a_period : link_b_period) + 1.0);
    link_a_period = period_a;
    link_b_period = period_b;
    @(posedge core_clk);
    fork
      begin
        #(phase_a);
        link_a_running = 1'b1;
      end
      begin
        #(phase_b);
        link_b_running = 1'b1;
      end
    join
    $display("link clocks: A %0.4f ns, B %0.4f ns, offsets %0.3f and %0.3f ns from a core edge", period_a, period_b, phase_a, phase_b);
  endtask

  // The tester holds every link pin low in the scan and BIST modes.
  task automatic stop_links();
    link_a_running = 1'b0;
    link_b_running = 1'b0;
    link_a_valid = 1'b0;
    link_a_data = 16'h0000;
    link_b_valid = 1'b0;
    link_b_data = 16'h0000;
    #(2.0 * (link_a_period > link_b_period ? link_a_period : link_b_period) + 1.0);
    if (link_a_clk !== 1'b0 || link_b_clk !== 1'b0) begin
      fail("link clocks did not stop low");
    end
  endtask

  // record fields
  function automatic logic [7:0] byte_of(input logic [127:0] record, input int index);
    return record[127 - 8 * index -: 8];
  endfunction

  function automatic logic [1:0] kind_of(input logic [127:0] record);
    return record[127:126];
  endfunction

  function automatic logic [127:0] cluster_record(input logic [1:0] tag, input logic [7:0] ratio, input logic [1:0] frame,
                                                  input logic [7:0] min_column, input logic [7:0] max_column,
                                                  input logic [15:0] min_row, input logic [15:0] max_row,
                                                  input logic [15:0] pixels, input logic [5:0] peak,
                                                  input logic [25:0] sum, input logic [13:0] b_sum);
    return {2'b01, tag, frame, 2'b00, ratio, min_column, max_column, min_row, max_row, pixels, peak, sum, 2'b00, b_sum};
  endfunction

  function automatic logic [127:0] status_head(input logic [1:0] frame);
    return {2'b10, 4'b0000, frame, 120'h0};
  endfunction

  // Tag, ratio and B sum of a cluster record cleared to the unmatched form.
  function automatic logic [127:0] unmatched_form(input logic [127:0] record);
    logic [127:0] result;
    result = record;
    result[125:124] = 2'b00;
    result[119:112] = 8'h00;
    result[15:0] = 16'h0000;
    return result;
  endfunction

  function automatic string form_problem(input logic [127:0] record);
    logic [7:0] head;
    logic [1:0] tag;
    logic [7:0] ratio;
    int min_column;
    int max_column;
    int min_row;
    int max_row;
    int pixels;
    longint area;
    if ($isunknown(record)) begin
      return "unknown bits";
    end
    head = byte_of(record, 0);
    if (head[7:6] == CLUSTER) begin
      tag = head[5:4];
      ratio = byte_of(record, 1);
      min_column = byte_of(record, 2);
      max_column = byte_of(record, 3);
      min_row = {byte_of(record, 4), byte_of(record, 5)};
      max_row = {byte_of(record, 6), byte_of(record, 7)};
      pixels = {byte_of(record, 8), byte_of(record, 9)};
      area = longint'(max_column - min_column + 1) * longint'(max_row - min_row + 1);
      if (head[1:0] != 2'b00) begin
        return "cluster byte 0 has bits 1:0 set";
      end
      if (tag == 2'd3) begin
        return "tag code 3";
      end
      if (min_column > max_column) begin
        return "min column above max column";
      end
      if (min_row > max_row) begin
        return "min row above max row";
      end
      if (pixels == 0) begin
        return "no pixels";
      end
      if (longint'(pixels) > area) begin
        return "more pixels than the box holds";
      end
      if (byte_of(record, 14) > 8'h3F) begin
        return "B sum bits 15:14 set";
      end
      if (tag == 2'd0 && (ratio != 8'd0 || record[13:0] != 14'd0)) begin
        return "unmatched with a ratio or B sum";
      end
      if (threshold_known && tag == 2'd2 && ratio < 8'd128) begin
        return "particle with ratio below the threshold 128";
      end
      if (threshold_known && tag == 2'd1 && ratio >= 8'd128) begin
        return "pattern with ratio at or above the threshold 128";
      end
    end else if (head[7:6] == STATUS) begin
      if (head[5:2] != 4'b0000) begin
        return "status byte 0 has bits 5:2 set";
      end
      if (record[39:0] != 40'h0) begin
        return "status bytes 11 to 15 not 0";
      end
    end else begin
      return "unknown record kind";
    end
    return "";
  endfunction

  // result receiver
  function automatic void take_record(input logic [127:0] record);
    string problem;
    if (received >= RECORDS_MAX) begin
      fail($sformatf("more than %0d records", RECORDS_MAX));
    end
    received_records[received] = record;
    last_record_ns = $realtime;
    if (received == 0) begin
      first_record_ns = $realtime;
    end
    if (kind_of(record) == CLUSTER) begin
      clusters_received = clusters_received + 1;
    end
    if (receive_mode == EXACT) begin
      if (received >= expected_count) begin
        fail($sformatf("record %0d is extra: received %032h after all %0d expected", received, record, expected_count));
      end
      if (record !== expected[received]) begin
        fail($sformatf("record %0d differs: received %032h, expected %032h", received, record, expected[received]));
      end
    end else begin
      problem = form_problem(record);
      if (problem != "") begin
        fail($sformatf("record %0d is malformed (%s): %032h", received, problem, record));
      end
    end
    received = received + 1;
  endfunction

  always @(posedge result_clk) begin
    if (receive_mode != IGNORE) begin
      if (result_valid === 1'b1) begin
        record_shift = {record_shift[119:0], result_data};
        record_bytes = record_bytes + 1;
        if (record_bytes == 16) begin
          record_bytes = 0;
          take_record(record_shift);
        end
      end else if (result_valid === 1'b0) begin
        if (record_bytes != 0) begin
          fail($sformatf("record %0d cut short after %0d bytes", received, record_bytes));
        end
        if (result_data !== 8'h00) begin
          fail($sformatf("result_data is %02h with result_valid low", result_data));
        end
      end else begin
        fail("result_valid unknown");
      end
    end
  end

  // The byte must stay put while result_clk is high, because the host samples it on the rising edge.
  always @(negedge core_clk) begin
    if (judge_outputs) begin
      if ($isunknown({result_clk, result_valid, result_data})) begin
        fail("result outputs unknown after reset");
      end
      if (result_clk === result_clk_seen) begin
        fail("result_clk is not core_clk divided by 2");
      end
      if (result_clk === 1'b1 && {result_valid, result_data} !== result_seen) begin
        fail("result byte changed on a rising edge of result_clk");
      end
    end
    result_clk_seen = result_clk;
    result_seen = {result_valid, result_data};
  end

  // Scan outputs replace the record port, so no record may show while scan_mode is 1, and
  // once zeros have been shifted through every chain the scan outputs are 0.
  always @(negedge core_clk) begin
    if (scan_watch && result_valid !== 1'b0) begin
      fail("scan mode: result_valid is not 0");
    end
    if (scan_flushed && result_data !== 8'h00) begin
      fail($sformatf("shift mode: result_data is %02h after zeros were shifted through the chains", result_data));
    end
  end

  task automatic start_receiver(input int mode);
    record_bytes = 0;
    received = 0;
    clusters_received = 0;
    last_record_ns = $realtime;
    first_record_ns = -1.0;
    receive_mode = mode;
  endtask

  task automatic wait_records(input int count, input real limit_ns);
    realtime start_ns;
    start_ns = $realtime;
    while (received < count) begin
      #100.0;
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%0d of %0d records received after %0.0f ns of waiting", received, count, limit_ns));
      end
    end
  endtask

  // Waits for every expected record, then for a quiet period in which nothing may arrive.
  task automatic finish_exact(input string name, input real quiet_ns);
    wait_records(expected_count, RECORD_WAIT_NS);
    #(quiet_ns);
    if (received != expected_count || record_bytes != 0) begin
      fail($sformatf("case %s: %0d records and %0d bytes received, %0d expected", name, received, record_bytes, expected_count));
    end
    $display("case %s: %0d records exact", name, received);
  endtask

  // status records received
  function automatic int status_index(input int number);
    int seen;
    seen = 0;
    for (int index = 0; index < received; index++) begin
      if (kind_of(received_records[index]) == STATUS) begin
        if (seen == number) begin
          return index;
        end
        seen = seen + 1;
      end
    end
    return -1;
  endfunction

  function automatic int status_count();
    int seen;
    seen = 0;
    for (int index = 0; index < received; index++) begin
      if (kind_of(received_records[index]) == STATUS) begin
        seen = seen + 1;
      end
    end
    return seen;
  endfunction

  function automatic void print_status(input logic [127:0] record);
    $display("status frame %0d: overflow %0d/%0d, protocol %0d/%0d, pool empty %0d/%0d, queue full %0d, pending full %0d, result dropped %0d, window evicted %0d",
             record[121:120], byte_of(record, OVERFLOW_A), byte_of(record, OVERFLOW_B), byte_of(record, PROTOCOL_A),
             byte_of(record, PROTOCOL_B), byte_of(record, POOL_A), byte_of(record, POOL_B), byte_of(record, QUEUE_FULL),
             byte_of(record, PENDING_FULL), byte_of(record, RESULT_DROPPED), byte_of(record, WINDOW_EVICTED));
  endfunction

  // Received records must appear in the expected list in order; only cluster records may be missing.
  // With loose tags a cluster record may also come unmatched, where the window depth decides the match.
  function automatic void check_ordered(input logic loose);
    int next;
    logic [127:0] record;
    logic [127:0] model;
    logic found;
    next = 0;
    for (int index = 0; index < received; index++) begin
      record = received_records[index];
      found = 1'b0;
      while (!found && next < expected_count) begin
        model = expected[next];
        if (kind_of(model) == STATUS) begin
          found = byte_of(record, 0) == byte_of(model, 0);
        end else begin
          found = record === model || (loose && record === unmatched_form(model));
        end
        if (!found && kind_of(model) == STATUS) begin
          fail($sformatf("status record (expected %0d) missing before record %0d: %032h", next, index, record));
        end
        next = next + 1;
      end
      if (!found) begin
        fail($sformatf("record %0d is not in the expected order: %032h", index, record));
      end
    end
    if (next != expected_count) begin
      fail($sformatf("only %0d of %0d expected records were passed, the last status record is missing", next, expected_count));
    end
  endfunction

  // Drop counts: each status record's result dropped count, plus its A pending full count unless
  // the model places no such drop, must equal the cluster records missing before it. Every other
  // count must equal the model's, but for those that free_counts marks as timing-dependent.
  // Run once the records have been checked for order.
  function automatic void check_drop_counts(input string name, input logic pending_known, input logic [15:0] free_counts);
    int next;
    int missing;
    int dropped;
    logic [127:0] record;
    logic [127:0] model;
    next = 0;
    missing = 0;
    for (int index = 0; index < received; index++) begin
      record = received_records[index];
      while (next < expected_count && kind_of(expected[next]) == CLUSTER && expected[next] !== record) begin
        missing = missing + 1;
        next = next + 1;
      end
      if (next >= expected_count) begin
        fail($sformatf("%s: record %0d not found in the expected list: %032h", name, index, record));
      end
      model = expected[next];
      next = next + 1;
      if (kind_of(record) == STATUS) begin
        print_status(record);
        if (missing >= 255) begin
          fail($sformatf("%s: %0d cluster records missing before status record %0d, beyond what a count holds", name, missing, index));
        end
        dropped = byte_of(record, RESULT_DROPPED);
        if (pending_known) begin
          if (byte_of(record, PENDING_FULL) != byte_of(model, PENDING_FULL)) begin
            fail($sformatf("%s: status record %0d counts %0d pending full, expected %0d", name, index, byte_of(record, PENDING_FULL),
                           byte_of(model, PENDING_FULL)));
          end
        end else begin
          dropped = dropped + byte_of(record, PENDING_FULL);
        end
        if (dropped != missing) begin
          fail($sformatf("%s: status record %0d of frame %0d counts %0d dropped, but %0d cluster records are missing before it",
                         name, index, record[121:120], dropped, missing));
        end
        for (int position = OVERFLOW_A; position <= WINDOW_EVICTED; position++) begin
          if (position != RESULT_DROPPED && position != PENDING_FULL && !free_counts[position] &&
              byte_of(record, position) != byte_of(model, position)) begin
            fail($sformatf("%s: status record %0d, byte %0d is %0d, expected %0d", name, index, position, byte_of(record, position),
                           byte_of(model, position)));
          end
        end
      end
    end
    $display("%s: %0d status records, each counting the %0d cluster records missing before it", name, status_count(), missing);
  endfunction

  // link drivers
  function automatic logic is_single(input logic [15:0] word);
    return word == 16'hFF00 || word[15:2] == 14'b1111_1111_0001_00;
  endfunction

  // Data words with valid low must be ignored, so some runs send markers and config heads there.
  function automatic logic [15:0] junk_word();
    logic [15:0] word;
    case (junk_index % 4)
      0: word = 16'hFF00;
      1: word = 16'hFF11;
      2: word = 16'hFE02;
      default: word = 16'h0103;
    endcase
    junk_index = junk_index + 1;
    return word;
  endfunction

  function automatic void drive_link(input int channel, input logic [16:0] entry);
    logic [15:0] data;
    data = entry[15:0];
    if (!entry[16] && idle_junk) begin
      data = junk_word();
    end
    if (channel == 0) begin
      link_a_valid = entry[16];
      link_a_data = data;
    end else begin
      link_b_valid = entry[16];
      link_b_data = data;
    end
  endfunction

  task automatic link_edge(input int channel);
    if (channel == 0) begin
      @(posedge link_a_clk);
    end else begin
      @(posedge link_b_clk);
    end
    #(LAUNCH_NS);
  endtask

  task automatic play_link(input int channel, input int count);
    logic [16:0] entry;
    logic second;
    logic run_word;
    players_active = players_active + 1;
    second = 1'b0;
    run_word = 1'b0;
    for (int index = 0; index < count; index++) begin
      entry = (channel == 0) ? a_words[play_offset + index] : b_words[play_offset + index];
      link_edge(channel);
      if (play_stop) begin
        break;
      end
      drive_link(channel, entry);
      if (entry[16]) begin
        last_word_ns[channel] = $realtime;
        if (second) begin
          second = 1'b0;
          if (run_word) begin
            runs_sent[channel] = runs_sent[channel] + 1;
            last_run_ns[channel] = $realtime;
          end
        end else begin
          run_word = entry[15:8] <= entry[7:0];
          second = run_word || !is_single(entry[15:0]);
          if (run_word && first_run_ns[channel] < 0.0) begin
            first_run_ns[channel] = $realtime;
          end
        end
      end
    end
    if (!play_stop) begin
      link_edge(channel);
      drive_link(channel, 17'h0);
    end
    players_active = players_active - 1;
  endtask

  task automatic clear_counts();
    runs_sent = '{0, 0};
    first_run_ns = '{-1.0, -1.0};
    last_run_ns = '{-1.0, -1.0};
    last_word_ns = '{-1.0, -1.0};
  endtask

  task automatic play_both();
    clear_counts();
    play_stop = 1'b0;
    fork
      play_link(0, lines[0]);
      play_link(1, lines[1]);
    join
  endtask

  function automatic real runs_per_us(input int channel, input int accepted);
    real span_ns;
    real period;
    period = (channel == 0) ? link_a_period : link_b_period;
    span_ns = last_run_ns[channel] - first_run_ns[channel] + period;
    if (first_run_ns[channel] < 0.0 || span_ns <= 0.0) begin
      return 0.0;
    end
    return accepted * 1000.0 / span_ns;
  endfunction

  // generated traffic
  function automatic void clear_traffic();
    lines = '{0, 0};
    expected_count = 0;
  endfunction

  function automatic void put_entry(input int channel, input logic [16:0] entry);
    if (lines[channel] >= WORDS_MAX) begin
      fail("generated traffic exceeds the word buffer");
    end
    if (channel == 0) begin
      a_words[lines[0]] = entry;
    end else begin
      b_words[lines[1]] = entry;
    end
    lines[channel] = lines[channel] + 1;
  endfunction

  function automatic void put_word(input int channel, input logic [15:0] word);
    put_entry(channel, {1'b1, word});
  endfunction

  function automatic void put_idle(input int channel, input int count);
    for (int index = 0; index < count; index++) begin
      put_entry(channel, 17'h0);
    end
  endfunction

  function automatic void put_run(input int channel, input int first, input int last, input int peak, input int sum);
    put_word(channel, {first[7:0], last[7:0]});
    put_word(channel, {peak[5:0], sum[9:0]});
  endfunction

  function automatic void put_row_end(input int channel);
    put_word(channel, 16'hFF00);
  endfunction

  function automatic void put_frame(input int channel, input int frame);
    put_word(channel, {14'b1111_1111_0001_00, frame[1:0]});
  endfunction

  function automatic void put_expected(input logic [127:0] record);
    if (expected_count >= RECORDS_MAX) begin
      fail("generated records exceed the record buffer");
    end
    expected[expected_count] = record;
    expected_count = expected_count + 1;
  endfunction

  // case files, played up to their last word because the links stay idle after it
  function automatic int last_valid(input int channel, input int count);
    for (int index = count - 1; index >= 0; index--) begin
      if ((channel == 0) ? a_words[index][16] : b_words[index][16]) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_info[0] = 32'hFFFF_FFFF;
    case_info[1] = 32'hFFFF_FFFF;
    case_info[2] = 32'hFFFF_FFFF;
    $readmemh({folder, "info.hex"}, case_info);
    if (case_info[0] > WORDS_MAX || case_info[1] > WORDS_MAX || case_info[2] > RECORDS_MAX) begin
      fail($sformatf("case %s: info.hex missing or sizes above the buffers (%0h %0h %0h)", name, case_info[0], case_info[1], case_info[2]));
    end
    lines[0] = case_info[0];
    lines[1] = case_info[1];
    expected_count = case_info[2];
    $readmemh({folder, "a.hex"}, a_words);
    $readmemh({folder, "b.hex"}, b_words);
    if (expected_count > 0) begin
      expected[expected_count - 1] = '0;
      $readmemh({folder, "records.hex"}, expected);
      if (expected[expected_count - 1] == '0) begin
        fail($sformatf("case %s: records.hex holds fewer than %0d records", name, expected_count));
      end
    end
    lines[0] = last_valid(0, lines[0]) + 1;
    lines[1] = last_valid(1, lines[1]) + 1;
    $display("case %s: %0d and %0d link cycles up to the last word, %0d records", name, lines[0], lines[1], expected_count);
  endtask

  // The core leaves reset on the second core edge after rst_n rises, so result_clk may rise on the third at the earliest.
  // A release on a core edge leaves the count open and is not judged.
  task automatic check_release();
    #0.01;
    if (core_rise_ns < reset_release_ns) begin
      repeat (2) @(posedge core_clk);
      #(core_period / 4.0);
      if (rst_n === 1'b1 && result_clk !== 1'b0) begin
        fail("result_clk rose before the core domain had left reset");
      end
    end
  endtask

  // reset
  task automatic reset_chip(input real length_ns);
    receive_mode = IGNORE;
    judge_outputs = 1'b0;
    rst_n = 1'b0;
    #(length_ns);
    // In scan mode result_data carries the chain ends, which need not be reset.
    if (result_clk !== 1'b0 || result_valid !== 1'b0 || (!scan_mode && result_data !== 8'h00)) begin
      fail($sformatf("result outputs %b/%b/%02h at the end of reset, not 0", result_clk, result_valid, result_data));
    end
    rst_n = 1'b1;
    reset_release_ns = $realtime;
    fork
      begin
        #(20.0 * core_period);
        judge_outputs = !bist_mode && !scan_mode;
      end
    join_none
    if (!scan_mode) begin
      fork
        check_release();
      join_none
    end
  endtask

  task automatic run_case(input string name, input real period_a, input real period_b, input real phase_a, input real phase_b);
    load_case(name);
    set_link_clocks(period_a, period_b, phase_a, phase_b);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    play_both();
    finish_exact(name, QUIET_NS);
  endtask

  // case plan, run from one place to keep the compiled bench small
  localparam int PLAN_MAX = 12;
  string plan_name [0:PLAN_MAX-1];
  real plan_period_a [0:PLAN_MAX-1];
  real plan_period_b [0:PLAN_MAX-1];
  real plan_phase_a [0:PLAN_MAX-1];
  real plan_phase_b [0:PLAN_MAX-1];
  int plan_count = 0;

  function automatic void plan_case(input string name, input real period_a, input real period_b, input real phase_a, input real phase_b);
    if (plan_count >= PLAN_MAX) begin
      fail($sformatf("more than %0d cases planned", PLAN_MAX));
    end
    plan_name[plan_count] = name;
    plan_period_a[plan_count] = period_a;
    plan_period_b[plan_count] = period_b;
    plan_phase_a[plan_count] = phase_a;
    plan_phase_b[plan_count] = phase_b;
    plan_count = plan_count + 1;
  endfunction

  task automatic run_plan();
    idle_junk = 1'b1;
    deadline_ns = 1.5e6;
    for (int index = 0; index < plan_count; index++) begin
      run_case(plan_name[index], plan_period_a[index], plan_period_b[index], plan_phase_a[index], plan_phase_b[index]);
      if (plan_name[index] == "latency") begin
        $display("latency: label resolution inside the labeler is not observable at the pins, the unit bench measures it");
      end
    end
  endtask

  // sustained workload
  task automatic run_sustained();
    real rate_a;
    real rate_b;
    realtime from_ns;
    deadline_ns = 1.0e6;
    load_case("sustained");
    set_link_clocks(10.0, 10.0, 1.7, 6.6);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    from_ns = $realtime;
    play_both();
    if (first_run_ns[0] < 0.0 || first_run_ns[1] < 0.0) begin
      fail("sustained: a channel sent no run");
    end
    $display("FIGURE sustained_from_ns %0.0f", first_run_ns[0] < first_run_ns[1] ? first_run_ns[0] : first_run_ns[1]);
    $display("FIGURE sustained_to_ns %0.0f", last_run_ns[0] > last_run_ns[1] ? last_run_ns[0] : last_run_ns[1]);
    rate_a = runs_per_us(0, runs_sent[0]);
    rate_b = runs_per_us(1, runs_sent[1]);
    $display("sustained: %0d runs on A at %0.2f a us, %0d on B at %0.2f a us", runs_sent[0], rate_a, runs_sent[1], rate_b);
    $display("FIGURE sustained_runs_per_us %0.2f", rate_a < rate_b ? rate_a : rate_b);
    finish_exact("sustained", QUIET_NS);
  endtask

  // idle after a burst
  task automatic run_idle();
    realtime from_ns;
    deadline_ns = 1.0e6;
    load_case("latency");
    set_link_clocks(10.0, 10.0, 2.2, 5.3);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    play_both();
    wait_records(expected_count, RECORD_WAIT_NS);
    #1000.0;
    from_ns = $realtime;
    #20000.0;
    if (received != expected_count || record_bytes != 0) begin
      fail($sformatf("%0d records and %0d bytes after 20 us idle, %0d expected", received, record_bytes, expected_count));
    end
    $display("FIGURE idle_from_ns %0.0f", from_ns);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    $display("idle: %0d burst records exact, nothing sent in 20 us idle", received);
  endtask

  // Capacity: A stripes on even columns and B stripes on odd ones, so nothing matches and the records are known.
  function automatic int stripe_peak(input int stripe);
    return (stripe * 5 + 1) % 64;
  endfunction

  function automatic int stripe_sum(input int stripe, input int row);
    return (stripe * 37 + row * 11 + 5) % 1024;
  endfunction

  int capacity_accepted [2] = '{0, 0};
  real capacity_span [2] = '{0.0, 0.0};

  task automatic capacity_session(input int rows);
    int sum;
    int overflow;
    logic [127:0] status;
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
      for (int row = 0; row < rows; row++) begin
        for (int stripe = 0; stripe < stripe_count; stripe++) begin
          put_run(channel, 2 * stripe + channel, 2 * stripe + channel, stripe_peak(stripe), stripe_sum(stripe, row));
        end
        put_row_end(channel);
      end
    end

    // B's counts in the status record are final only when B is idle at A's frame marker.
    put_idle(0, 300);
    put_frame(0, 1);
    put_frame(1, 1);
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      sum = 0;
      for (int row = 0; row < rows; row++) begin
        sum = sum + stripe_sum(stripe, row);
      end
      put_expected(cluster_record(2'd0, 8'd0, 2'd0, 2 * stripe, 2 * stripe, 0, rows - 1, rows, stripe_peak(stripe), sum, 0));
    end
    put_expected(status_head(2'd0));

    set_link_clocks(core_period, core_period, 1.1, 4.7);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    while (status_count() == 0) begin
      #100.0;
      if ($realtime - last_run_ns[0] > RECORD_WAIT_NS) begin
        fail("capacity: no status record after the stripes");
      end
    end
    #(QUIET_NS);
    if (status_count() != 1) begin
      fail($sformatf("capacity: %0d status records, 1 expected", status_count()));
    end
    status = received_records[status_index(0)];
    print_status(status);
    for (int channel = 0; channel < channels; channel++) begin
      overflow = byte_of(status, channel == 0 ? OVERFLOW_A : OVERFLOW_B);
      if (overflow == 255) begin
        fail("capacity: link FIFO overflow count saturated, runs lost unknown");
      end
      capacity_accepted[channel] = runs_sent[channel] - overflow;
      capacity_span[channel] = last_run_ns[channel] - first_run_ns[channel] + core_period;
      $display("capacity: %0d rows, channel %s sent %0d runs, lost %0d, %0.2f accepted a us over the frame", rows,
               channel == 0 ? "A" : "B", runs_sent[channel], overflow, runs_per_us(channel, capacity_accepted[channel]));
    end
    if (byte_of(status, PROTOCOL_A) != 0 || byte_of(status, PROTOCOL_B) != 0 || byte_of(status, POOL_A) != 0 ||
        byte_of(status, POOL_B) != 0 || byte_of(status, QUEUE_FULL) != 0) begin
      fail("capacity: protocol error, pool empty or queue full count above 0");
    end
    if (byte_of(status, OVERFLOW_A) != 0) begin
      $display("capacity: runs were lost on A, so the stripe records are only checked for form");
    end else begin
      check_ordered(1'b0);
      if (clusters_received + byte_of(status, PENDING_FULL) + byte_of(status, RESULT_DROPPED) != stripe_count) begin
        fail($sformatf("capacity: %0d stripe records received, %0d pending full and %0d result dropped, not %0d",
                       clusters_received, byte_of(status, PENDING_FULL), byte_of(status, RESULT_DROPPED), stripe_count));
      end
      $display("capacity: %0d of %0d stripe records received in order, the rest counted as dropped", clusters_received, stripe_count);
    end
  endtask

  // The figure is the difference of a short and a long frame, so the link FIFO's start-up fill cancels out.
  task automatic run_capacity();
    int short_accepted [2];
    real short_span [2];
    real rate [2];
    deadline_ns = 1.5e6;
    threshold_known = 1'b1;
    capacity_session(stripe_rows);
    short_accepted = capacity_accepted;
    short_span = capacity_span;
    capacity_session(3 * stripe_rows);
    for (int channel = 0; channel < channels; channel++) begin
      rate[channel] = (capacity_accepted[channel] - short_accepted[channel]) * 1000.0 / (capacity_span[channel] - short_span[channel]);
      $display("capacity: channel %s accepts %0.2f runs a us in steady state", channel == 0 ? "A" : "B", rate[channel]);
    end
    $display("FIGURE runs_per_us %0.2f", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // Particle rows: 64 one-pixel runs on columns 4k, closed by the empty row after them.
  function automatic int particle_peak(input int column, input int row);
    return (column + row * 3) % 63 + 1;
  endfunction

  function automatic int particle_sum(input int column, input int row);
    return (column * 13 + row * 7 + 9) % 1024;
  endfunction

  function automatic void put_dot_row(input int channel, input int row, input int step);
    for (int column = 0; column < row_columns; column = column + step) begin
      put_run(channel, column, column, particle_peak(column, row), particle_sum(column, row));
    end
    put_row_end(channel);
  endfunction

  function automatic void expect_dot_row(input int frame, input int row, input int step);
    for (int column = 0; column < row_columns; column = column + step) begin
      put_expected(cluster_record(2'd2, 8'd255, frame[1:0], column, column, row, row, 1, particle_peak(column, row),
                                  particle_sum(column, row), particle_sum(column, row)));
    end
  endfunction

  function automatic void put_particle_row(input int channel, input int row);
    put_dot_row(channel, row, 4);
  endfunction

  function automatic void expect_particle_row(input int frame, input int row);
    expect_dot_row(frame, row, 4);
  endfunction

  // One overload session from reset. B clusters beyond what the queue can take are counted as
  // queue full, less the runs that B's link FIFO lost, each a one-pixel cluster.
  task automatic overload_session(input string name, input int b_clusters);
    logic [127:0] status;
    int statuses;
    int clusters;
    int dropped;
    int pending_full;
    int queue_full;
    statuses = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (kind_of(expected[index]) == STATUS) begin
        statuses = statuses + 1;
      end
    end
    clusters = expected_count - statuses;
    set_link_clocks(10.0, 10.0, 3.3, 5.9);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    while (status_count() < statuses) begin
      #100.0;
      if ($realtime - last_run_ns[0] > RECORD_WAIT_NS) begin
        fail($sformatf("overload %s: %0d of %0d status records", name, status_count(), statuses));
      end
    end
    #(QUIET_NS);
    if (status_count() != statuses) begin
      fail($sformatf("overload %s: %0d status records, %0d expected", name, status_count(), statuses));
    end
    status = received_records[status_index(statuses - 1)];
    print_status(status);
    dropped = byte_of(status, RESULT_DROPPED);
    pending_full = byte_of(status, PENDING_FULL);
    if (dropped == 0) begin
      fail($sformatf("overload %s: result dropped count is 0", name));
    end
    queue_full = b_clusters - byte_of(status, OVERFLOW_B) - 256;
    queue_full = queue_full < 0 ? 0 : queue_full;
    if (byte_of(status, QUEUE_FULL) != queue_full) begin
      fail($sformatf("overload %s: queue full count %0d, expected %0d", name, byte_of(status, QUEUE_FULL), queue_full));
    end
    if (byte_of(status, PROTOCOL_A) != 0 || byte_of(status, PROTOCOL_B) != 0 || byte_of(status, POOL_A) != 0 ||
        byte_of(status, POOL_B) != 0) begin
      fail($sformatf("overload %s: protocol error or pool empty count above 0", name));
    end
    if (byte_of(status, OVERFLOW_A) != 0) begin
      $display("overload %s: runs were lost on A, so the records are only checked for form", name);
    end else begin
      check_ordered(1'b1);
      if (clusters_received + dropped + pending_full != clusters) begin
        fail($sformatf("overload %s: %0d received, %0d result dropped and %0d pending full, not the %0d clusters sent",
                       name, clusters_received, dropped, pending_full, clusters));
      end
    end
    $display("overload %s: %0d of %0d cluster records received in order, %0d result dropped, %0d pending full",
             name, clusters_received, clusters, dropped, pending_full);
  endtask

  // overload
  task automatic run_overload();
    deadline_ns = 1.0e6;
    threshold_known = 1'b1;

    // both channels together
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 2);
      for (int pair = 0; pair < overload_rows; pair++) begin
        put_particle_row(channel, 2 * pair);
        put_row_end(channel);
      end
      put_frame(channel, 3);
    end
    for (int pair = 0; pair < overload_rows; pair++) begin
      expect_particle_row(2, 2 * pair);
    end
    put_expected(status_head(2'd2));
    overload_session("together", 64 * overload_rows);

    // B a frame ahead, with more clusters than the queue holds while A waits in the older frame
    clear_traffic();
    put_row_end(1);
    put_frame(1, 0);
    put_frame(1, 1);
    for (int pair = 0; pair < lead_rows; pair++) begin
      put_particle_row(1, 2 * pair);
      put_row_end(1);
    end
    put_frame(1, 2);
    put_row_end(0);
    put_frame(0, 0);
    put_idle(0, lines[1] + 200);
    put_frame(0, 1);
    for (int pair = 0; pair < 2; pair++) begin
      put_particle_row(0, 2 * pair);
      put_row_end(0);
    end
    put_frame(0, 2);
    put_expected(status_head(2'd0));
    expect_particle_row(1, 0);
    expect_particle_row(1, 2);
    put_expected(status_head(2'd1));
    overload_session("B ahead", 64 * lead_rows);

    overflow_session();
    progress_session();
    burst_session();
    behind_session();
    skip_session();
  endtask

  // Case played from reset with the receiver checking form only, until every expected status record
  // has come, each within limit_ns of the last word or record before it.
  task automatic play_statuses(input string name, input real limit_ns, input real phase_a, input real phase_b);
    int statuses;
    realtime from_ns;
    statuses = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (kind_of(expected[index]) == STATUS) begin
        statuses = statuses + 1;
      end
    end
    set_link_clocks(10.0, 10.0, phase_a, phase_b);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    while (status_count() < statuses) begin
      #100.0;
      from_ns = last_record_ns > last_word_ns[0] ? last_record_ns : last_word_ns[0];
      from_ns = from_ns > last_word_ns[1] ? from_ns : last_word_ns[1];
      if ($realtime - from_ns > limit_ns) begin
        fail($sformatf("%s: %0d of %0d status records, then nothing for %0.0f ns", name, status_count(), statuses, limit_ns));
      end
    end
    #(QUIET_NS);
  endtask

  // A waiting cluster three numbers behind B's frame: A's frame 1 closes 46 clusters with B in
  // frame 3, and B's marker 0 comes while they wait. With no further input, every kept record and
  // the status records must come out, and the counts must account for the rest. The queue drains
  // at a record each 32 core cycles, about 9 us, so 40 us leaves room.
  task automatic behind_session();
    load_case("behind");
    play_statuses("behind", BEHIND_WAIT_NS, 1.4, 8.1);
    check_ordered(1'b0);
    check_drop_counts("behind", 1'b0, 16'h0);
  endtask

  // Skipped frame number: B's link FIFO is full when its markers 2 and 3 arrive back to back, so
  // marker 3 is dropped and B's number goes from 2 to 0. The case's records take that marker as
  // dropped. Every record must come in order, the cluster records exactly, and the status counts
  // but B's overflow and window evicted, which depend on when B's FIFO fills, must equal the model's.
  task automatic skip_session();
    load_case("skip");
    play_statuses("skip", RECORD_WAIT_NS, 4.9, 0.6);
    if (received != expected_count) begin
      fail($sformatf("skip: %0d records received, %0d expected", received, expected_count));
    end
    for (int index = 0; index < received; index++) begin
      if (kind_of(expected[index]) == CLUSTER ? received_records[index] !== expected[index] :
          byte_of(received_records[index], 0) != byte_of(expected[index], 0)) begin
        fail($sformatf("skip: record %0d is %032h, expected %032h", index, received_records[index], expected[index]));
      end
    end
    check_drop_counts("skip", 1'b1, 16'h1 << OVERFLOW_B | 16'h1 << WINDOW_EVICTED);
  endtask

  // Result drops: frames of 5 to 24 closures compared at once, with B a frame ahead, overrun the
  // 4-record result FIFO, and each frame's status token follows its last compare.
  task automatic burst_session();
    load_case("burst");
    play_statuses("burst", RECORD_WAIT_NS, 2.7, 6.4);
    check_ordered(1'b0);
    check_drop_counts("burst", 1'b1, 16'h0);
  endtask

  // Loads on A's progress: A has taken its frame marker and ended no row, so B's row 0 clusters
  // may enter the window (max row + 1 at most D) and leave the queue, while the later dot rows
  // wait in it. Rows 2 and 4 fill the 256 entries exactly and row 6 finds it full. Each closing
  // of 128 clusters gets 2 us of idle link, so B's link FIFO never overflows.
  task automatic progress_session();
    logic [127:0] status;
    realtime from_ns;
    clear_traffic();
    put_row_end(1);
    put_frame(1, 0);
    for (int pair = 0; pair < 4; pair++) begin
      put_dot_row(1, 2 * pair, 2);
      put_row_end(1);
      put_idle(1, 200);
    end
    put_row_end(0);
    put_frame(0, 0);
    put_idle(0, lines[1] + 400);
    put_frame(0, 1);

    set_link_clocks(10.0, 10.0, 4.4, 0.8);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    from_ns = $realtime;
    while (status_count() == 0) begin
      #100.0;
      if ($realtime - from_ns > RECORD_WAIT_NS) begin
        fail("progress: no status record");
      end
    end
    #(QUIET_NS);
    status = received_records[status_index(0)];
    print_status(status);
    if (received != 1 || byte_of(status, 0) != byte_of(status_head(2'd0), 0)) begin
      fail($sformatf("progress: %0d records, one status record of frame 0 expected", received));
    end
    if (byte_of(status, QUEUE_FULL) != 128) begin
      fail($sformatf("progress: queue full count %0d, expected 128 with B's row 0 moved into the window", byte_of(status, QUEUE_FULL)));
    end
    if (byte_of(status, OVERFLOW_B) != 0 || byte_of(status, POOL_B) != 0 || byte_of(status, PROTOCOL_B) != 0) begin
      fail("progress: B overflow, pool empty or protocol error count above 0");
    end
  endtask

  // Channel A overflow: rows of one run at one word per core cycle overrun the labeler, so the
  // link FIFO fills and row ends are held. Every run is a cluster of its own, and B is a frame
  // ahead, so each kept run ends as a record, a result drop or a pending full drop.
  // The tail rows come after a drain and one record time apart, because the result FIFO holds only 4.
  task automatic overflow_session();
    logic [127:0] status;
    int column;
    int kept;
    int overflow;
    int dropped;
    int pending_full;
    int tail_first;
    realtime from_ns;
    clear_traffic();
    put_row_end(0);
    put_frame(0, 0);
    for (int row = 0; row < flood_rows + tail_rows; row++) begin
      if (row == flood_rows) begin
        put_idle(0, DRAIN_CYCLES);
      end
      column = (4 * row) % row_columns;
      put_run(0, column, column, particle_peak(column, row), particle_sum(column, row));
      put_row_end(0);
      if (row >= flood_rows) begin
        put_idle(0, TAIL_GAP_CYCLES);
      end
      put_expected(cluster_record(2'd0, 8'd0, 2'd0, column, column, row, row, 1, particle_peak(column, row),
                                  particle_sum(column, row), 0));
    end
    put_row_end(0);
    put_frame(0, 1);
    put_expected(status_head(2'd0));
    put_row_end(1);
    put_frame(1, 0);
    put_frame(1, 1);

    set_link_clocks(core_period, 10.0, 1.9, 4.1);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    from_ns = $realtime;
    while (status_count() == 0) begin
      #100.0;
      if ($realtime - from_ns > RECORD_WAIT_NS) begin
        fail("overflow: no status record");
      end
    end
    #(QUIET_NS);
    if (status_count() != 1) begin
      fail($sformatf("overflow: %0d status records, 1 expected", status_count()));
    end
    status = received_records[status_index(0)];
    print_status(status);
    check_ordered(1'b0);

    // The tail follows a drain, so none of it is lost and its rows show that no held row end went missing.
    tail_first = received - 1 - tail_rows;
    if (tail_first < 0) begin
      fail($sformatf("overflow: %0d records, fewer than the tail", received));
    end
    for (int index = 0; index < tail_rows; index++) begin
      if (received_records[tail_first + index] !== expected[expected_count - 1 - tail_rows + index]) begin
        fail($sformatf("overflow: tail record %0d is %032h, expected %032h", index, received_records[tail_first + index],
                       expected[expected_count - 1 - tail_rows + index]));
      end
    end

    // lost runs against the count
    overflow = byte_of(status, OVERFLOW_A);
    dropped = byte_of(status, RESULT_DROPPED);
    pending_full = byte_of(status, PENDING_FULL);
    kept = clusters_received + dropped + pending_full + byte_of(status, POOL_A);
    $display("overflow: %0d runs sent on A, %0d received, %0d result dropped, %0d pending full, %0d counted as link FIFO overflow",
             runs_sent[0], clusters_received, dropped, pending_full, overflow);
    if (overflow == 0 || overflow == 255 || dropped == 255 || pending_full == 255) begin
      fail("overflow: a count is 0 or saturated, so the lost runs cannot be checked");
    end
    if (overflow != runs_sent[0] - kept) begin
      fail($sformatf("overflow: link FIFO overflow count %0d, but %0d of %0d runs are missing", overflow, runs_sent[0] - kept, runs_sent[0]));
    end
    if (byte_of(status, OVERFLOW_B) != 0 || byte_of(status, PROTOCOL_A) != 0 || byte_of(status, PROTOCOL_B) != 0 ||
        byte_of(status, POOL_A) != 0 || byte_of(status, POOL_B) != 0 || byte_of(status, QUEUE_FULL) != 0 ||
        byte_of(status, WINDOW_EVICTED) != 0) begin
      fail("overflow: a count other than A's overflow and the two drops is above 0");
    end
  endtask

  // Virus rows. On the left, blocks of three columns cycle through two one-pixel tops, a bridge
  // under both that merges them, and nothing, so each row end closes a third of the blocks. B's
  // blocks sit two columns to the right, so an A box overlaps two B boxes. On the right, lines on
  // even columns cost the labeler less than their link time. They keep the FIFO from overflowing,
  // because an overflowing link FIFO is written less often and draws less.
  int virus_runs [2] = '{0, 0};

  function automatic void put_virus_run(input int channel, input int first, input int last);
    if (virus_runs[channel] % 2 == 0) begin
      put_run(channel, first, last, 6'h2A, 10'h155);
    end else begin
      put_run(channel, first, last, 6'h15, 10'h2AA);
    end
    virus_runs[channel] = virus_runs[channel] + 1;
  endfunction

  function automatic void put_virus_row(input int channel, input int row);
    int first;
    int phase;
    for (int block = 0; block < virus_blocks - channel; block++) begin
      first = 4 * block + 2 * channel;
      phase = (row + block) % 3;
      if (phase == 0) begin
        put_virus_run(channel, first, first);
        put_virus_run(channel, first + 2, first + 2);
      end else if (phase == 1) begin
        put_virus_run(channel, first, first + 2);
      end
    end
    for (int column = 4 * virus_blocks; column < row_columns; column = column + 2) begin
      put_virus_run(channel, column, column);
    end
    put_row_end(channel);
  endfunction

  task automatic run_virus();
    realtime from_ns;
    realtime to_ns;
    realtime gap_ns;
    logic [127:0] status;
    logic [127:0] previous;
    int frame;
    int statuses;
    deadline_ns = 1.0e6;
    threshold_known = 1'b1;
    clear_traffic();
    virus_runs = '{0, 0};
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
      // Row tolerance 0, so an A cluster is compared once B has ended the same row.
      if (channel == 0) begin
        put_word(channel, 16'hFE03);
        put_word(channel, 16'h0000);
      end
      frame = 0;
      for (int row = 0; row < virus_rows; row++) begin
        put_virus_row(channel, row);
        if (row % VIRUS_FRAME_ROWS == VIRUS_FRAME_ROWS - 1) begin
          frame = frame + 1;
          put_frame(channel, frame);
        end
      end
    end

    set_link_clocks(10.0, 10.0, 0.6, 5.2);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    fork
      play_both();
      begin
        #(VIRUS_WARMUP_NS);
        from_ns = $realtime;
        gap_ns = 0.0;
        while ($realtime - from_ns < VIRUS_STEADY_NS) begin
          #100.0;
          if ($realtime - (last_record_ns > from_ns ? last_record_ns : from_ns) > gap_ns) begin
            gap_ns = $realtime - (last_record_ns > from_ns ? last_record_ns : from_ns);
          end
        end
        to_ns = $realtime;
      end
    join
    $display("FIGURE virus_from_ns %0.0f", from_ns);
    $display("FIGURE virus_to_ns %0.0f", to_ns);
    $display("virus: %0d runs on A and %0d on B, longest gap between records %0.0f ns in the steady part",
             runs_sent[0], runs_sent[1], gap_ns);
    if (gap_ns > VIRUS_GAP_NS) begin
      fail($sformatf("virus: no record for %0.0f ns in the steady part", gap_ns));
    end

    // The A pending queue drains at the port rate, so the last status records can come well after the traffic.
    while (status_count() < frame) begin
      #100.0;
      if ($realtime - last_record_ns > RECORD_WAIT_NS) begin
        fail($sformatf("virus: %0d of %0d status records, then nothing for %0.0f ns", status_count(), frame, RECORD_WAIT_NS));
      end
    end
    #(QUIET_NS);
    statuses = status_count();
    if (statuses != frame) begin
      fail($sformatf("virus: %0d status records, %0d expected", statuses, frame));
    end
    previous = '0;
    for (int number = 0; number < statuses; number++) begin
      status = received_records[status_index(number)];
      print_status(status);
      if (status[121:120] != number[1:0]) begin
        fail($sformatf("virus: status record %0d is of frame %0d", number, status[121:120]));
      end
      for (int position = 1; position <= 10; position++) begin
        if (byte_of(status, position) < byte_of(previous, position)) begin
          fail($sformatf("virus: status byte %0d fell from %0d to %0d", position, byte_of(previous, position), byte_of(status, position)));
        end
      end
      previous = status;
    end
    if (byte_of(status, PROTOCOL_A) != 0 || byte_of(status, PROTOCOL_B) != 0 || byte_of(status, POOL_A) != 0 ||
        byte_of(status, POOL_B) != 0) begin
      fail("virus: protocol error or pool empty count above 0");
    end
    if (byte_of(status, RESULT_DROPPED) == 0) begin
      fail("virus: result dropped count is 0 at a closing rate above the port's");
    end
    $display("virus: %0d cluster records, all well formed", clusters_received);
  endtask

  // Link words during and right after reset, none of them a sync pair.
  function automatic logic [15:0] garbage_word(input int index);
    case (index % 10)
      0: return 16'hFE02;
      1: return 16'hFFFF;
      2: return 16'hFF12;
      3: return 16'h1012;
      4: return 16'h3F3F;
      5: return 16'hFF00;
      6: return 16'h0405;
      7: return 16'h0123;
      8: return 16'hFE00;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic drive_garbage(input int channel, input int cycles_after);
    int index;
    int after;
    index = 0;
    after = 0;
    while (after < cycles_after) begin
      link_edge(channel);
      drive_link(channel, {1'b1, garbage_word(index)});
      index = index + 1;
      if (rst_n) begin
        after = after + 1;
      end
    end
    link_edge(channel);
    drive_link(channel, 17'h0);
  endtask

  // One reset of the minimum length, started offset_ns after a link A edge in mid-traffic.
  // pause 1 stops link A from before the reset to after it, pause 2 stops link B from mid-reset.
  task automatic reset_in_traffic(input string name, input real offset_ns, input int pause);
    $display("reset: offset %0.3f ns after a link A edge, pause %0d", offset_ns, pause);
    receive_mode = IGNORE;
    play_stop = 1'b0;
    play_offset = BURST_BASE;
    fork
      play_link(0, burst_lines[0]);
      play_link(1, burst_lines[1]);
    join_none
    #600.0;
    @(posedge link_a_clk);
    if (pause == 1) begin
      #(offset_ns - 20.0 < 0.0 ? 0.0 : offset_ns - 20.0);
      link_a_running = 1'b0;
      #(offset_ns < 20.0 ? offset_ns : 20.0);
    end else begin
      #(offset_ns);
    end
    play_stop = 1'b1;
    fork
      reset_chip(RESET_NS);
      begin
        if (pause == 1) begin
          #(RESET_NS + 60.0);
          link_a_running = 1'b1;
        end
        if (pause == 2) begin
          #(RESET_NS / 2.0);
          link_b_running = 1'b0;
          #(RESET_NS / 2.0 + 200.0);
          link_b_running = 1'b1;
        end
      end
      drive_garbage(0, 8);
      drive_garbage(1, 8);
    join
    wait (players_active == 0);
    #(reset_release_ns + LEAD_NS - $realtime);
    play_stop = 1'b0;
    play_offset = 0;
    start_receiver(EXACT);
    play_both();
    finish_exact(name, 1500.0);
  endtask

  task automatic run_reset();
    string name;
    name = "latency";
    idle_junk = 1'b1;
    deadline_ns = 1.5e6;
    set_link_clocks(10.001, 9.9995, 2.8, 6.1);

    // A word on every link cycle, so each reset meets words in every stage of the crossing.
    lines = '{BURST_BASE, BURST_BASE};
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 1);
      for (int row = 0; row < burst_rows; row++) begin
        put_particle_row(channel, row);
      end
    end
    burst_lines[0] = lines[0] - BURST_BASE;
    burst_lines[1] = lines[1] - BURST_BASE;
    load_case(name);

    // random start
    for (int cycle = 0; cycle < random_cycles; cycle++) begin
      link_edge(0);
      link_a_valid = $urandom_range(1);
      link_a_data = $urandom_range(16'hFFFF);
      link_b_valid = $urandom_range(1);
      link_b_data = $urandom_range(16'hFFFF);
    end
    reset_chip(RESET_NS);
    fork
      drive_garbage(0, 8);
      drive_garbage(1, 8);
    join
    #(reset_release_ns + LEAD_NS - $realtime);
    start_receiver(EXACT);
    play_both();
    finish_exact(name, 1500.0);

    // sweep over a link period
    for (int step = 0; step < sweep_steps; step++) begin
      reset_in_traffic(name, 0.625 * step, 0);
    end
    reset_in_traffic(name, 3.0, 1);
    reset_in_traffic(name, 7.0, 2);
  endtask

  // Window depth: group k puts its B partner behind k newer B clusters, so the A cluster of
  // group k can only match window entry k. Groups below WINDOW_DEPTH must match and the rest
  // come unmatched. The specification allows a depth of 8 to 32, so the bench finds the cutoff
  // and holds it to that range. Groups are 40 link cycles apart, so the 4-record result FIFO
  // never fills.
  task automatic run_window();
    int row;
    int a_sum;
    int b_sum;
    int depth_seen;
    logic [127:0] model;
    deadline_ns = 1.5e6;
    threshold_known = 1'b1;
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
    end
    for (int group = 0; group < window_groups; group++) begin
      row = 4 * group;
      a_sum = (group * 97 + 13) % 1024;
      b_sum = (group * 53 + 101) % 1024;
      put_run(0, 0, 3, group % 63 + 1, a_sum);
      put_run(1, 0, 3, 40, b_sum);
      for (int newer = 0; newer < group; newer++) begin
        put_run(1, 8 + 4 * newer, 8 + 4 * newer, 7, newer * 31 + 7);
      end
      for (int channel = 0; channel < channels; channel++) begin
        repeat (4) put_row_end(channel);
        put_idle(channel, 40);
      end
      put_expected(cluster_record(2'd2, 8'd255, 2'd0, 0, 3, row, row, 4, group % 63 + 1, a_sum, b_sum));
    end
    set_link_clocks(10.0, 10.0, 3.7, 8.8);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(FORMED);
    play_both();
    wait_records(expected_count, RECORD_WAIT_NS);
    #(QUIET_NS);
    if (received != expected_count || record_bytes != 0) begin
      fail($sformatf("window: %0d records and %0d bytes, %0d expected", received, record_bytes, expected_count));
    end
    depth_seen = 0;
    while (depth_seen < expected_count && received_records[depth_seen] === expected[depth_seen]) begin
      depth_seen = depth_seen + 1;
    end
    for (int group = depth_seen; group < expected_count; group++) begin
      model = unmatched_form(expected[group]);
      if (received_records[group] !== model) begin
        fail($sformatf("window: group %0d gave %032h, expected %032h or its unmatched form", group, received_records[group], expected[group]));
      end
    end
    $display("window: the partner is matched up to window entry %0d", depth_seen - 1);
    if (depth_seen < WINDOW_MIN || depth_seen > WINDOW_MAX) begin
      fail($sformatf("window: %0d entries compared, outside %0d to %0d", depth_seen, WINDOW_MIN, WINDOW_MAX));
    end
  endtask

  // Merge hazard: the bottom run touches a, b and c in that order, where b and c belong to one
  // cluster and b's label loses the merge with a's. c's label is then a loser whose parent write
  // is still on its way, so it must not count as a root of its own. The second group puts a
  // fourth run of the same cluster behind c. Both channels get the same rows, so every record
  // is a particle with the ratio 255.
  int merge_pixels;
  int merge_sum;
  int merge_peak;

  function automatic void put_merge_run(input int first, input int last, input int peak, input int sum);
    for (int channel = 0; channel < channels; channel++) begin
      put_run(channel, first, last, peak, sum);
    end
    merge_pixels = merge_pixels + last - first + 1;
    merge_sum = merge_sum + sum;
    merge_peak = peak > merge_peak ? peak : merge_peak;
  endfunction

  function automatic void put_merge_row_end();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
    end
  endfunction

  task automatic run_merge();
    int row;
    int last_column;
    deadline_ns = 1.5e6;
    threshold_known = 1'b1;
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
    end
    for (int group = 0; group < 2; group++) begin
      row = 8 * group;
      last_column = 20 + 4 * group;
      merge_pixels = 0;
      merge_sum = 0;
      merge_peak = 0;
      put_merge_run(0, 2, 11 + group, 101);
      put_merge_run(10, last_column, 12, 203);
      put_merge_row_end();
      put_merge_run(0, 2, 13, 305);
      put_merge_run(10, 12, 9, 407);
      put_merge_run(16, 17, 8, 509);
      if (group > 0) begin
        put_merge_run(20, 21, 7, 611);
      end
      put_merge_row_end();
      put_merge_run(0, last_column, 5 + group, 713);
      repeat (6) put_merge_row_end();
      put_expected(cluster_record(2'd2, 8'd255, 2'd0, 0, last_column, row, row + 2, merge_pixels, merge_peak, merge_sum, merge_sum));
    end
    set_link_clocks(10.0, 10.0, 5.1, 2.3);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    play_both();
    finish_exact("merge", QUIET_NS);
  endtask

  // Read hazard: at one word per core cycle the run of row y reads the previous-row entry of
  // row y - 1 before that run's write has landed. The same bank and column still hold row y - 3's
  // run, a cluster that has closed, so a read that did not wait would join the wrong label.
  // Each group holds nine link entries (three runs and six row ends), one more than a multiple
  // of 8, to move the hazard one place along any short entry queue of the labeler per group.
  // Groups are 200 link cycles apart, so the result FIFO takes all their records.
  task automatic run_hazard();
    int row;
    deadline_ns = 1.5e6;
    threshold_known = 1'b1;
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
    end
    for (int group = 0; group < hazard_groups; group++) begin
      row = 6 * group;
      for (int channel = 0; channel < channels; channel++) begin
        put_run(channel, 0, 1, 20 + group, 100 + group);
        put_row_end(channel);
        put_row_end(channel);
        put_run(channel, 0, 1, 30 + group, 200 + group);
        put_row_end(channel);
        put_run(channel, 0, 1, 40 + group, 300 + group);
        repeat (3) put_row_end(channel);
        put_idle(channel, 200);
      end
      put_expected(cluster_record(2'd2, 8'd255, 2'd0, 0, 1, row, row, 2, 20 + group, 100 + group, 100 + group));
      put_expected(cluster_record(2'd2, 8'd255, 2'd0, 0, 1, row + 2, row + 3, 4, 40 + group, 500 + 2 * group, 500 + 2 * group));
    end
    for (int channel = 0; channel < channels; channel++) begin
      repeat (3) put_row_end(channel);
    end
    set_link_clocks(core_period, core_period, 1.3, 6.1);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    play_both();
    finish_exact("hazard", QUIET_NS);
  endtask

  // In both scan modes the tester holds the link clocks and valid lines low, and the link data
  // pins carry only scan inputs. The RTL has no chains, so there the record port must stay
  // silent. On a netlist the zeros shifted in must also come out on every chain end.
  task automatic run_scan();
    real function_period;
    realtime latency_ns;
    deadline_ns = 1.0e6;
    threshold_known = 1'b1;
    stop_links();
    function_period = core_period;
    core_period = SCAN_PERIOD_NS;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_watch = 1'b1;

    // Shift zeros. The chip has fewer than FLUSH_CYCLES flops, so after that many cycles every chain holds zeros.
    reset_chip(2.0 * RESET_NS);
    repeat (FLUSH_CYCLES) @(posedge core_clk);
    scan_flushed = 1'b1;
    repeat (SCAN_CHECK_CYCLES) @(posedge core_clk);
    scan_flushed = 1'b0;

    // capture pulses, a reset in capture, and shift again
    @(negedge core_clk);
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(posedge core_clk);
    reset_chip(2.0 * RESET_NS);
    repeat (CAPTURE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b1;
    repeat (SCAN_CHECK_CYCLES) @(posedge core_clk);

    // Back to func on a low core_clk with the link clocks stopped low, so no clock mux makes an edge.
    @(negedge core_clk);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_watch = 1'b0;
    core_period = function_period;

    // A's dots wait in the pending queue until B ends row 3, long after A has gone quiet.
    clear_traffic();
    for (int channel = 0; channel < channels; channel++) begin
      put_row_end(channel);
      put_frame(channel, 0);
    end
    put_dot_row(0, 0, SPARSE_STEP);
    repeat (3) put_row_end(0);
    put_idle(1, lines[0] + 300);
    put_dot_row(1, 0, SPARSE_STEP);
    repeat (3) put_row_end(1);
    put_idle(0, lines[1] - lines[0] + 200);
    put_frame(0, 1);
    expect_dot_row(0, 0, SPARSE_STEP);
    put_expected(status_head(2'd0));
    set_link_clocks(10.0, 10.0, 2.6, 7.3);
    reset_chip(2.0 * RESET_NS);
    #(LEAD_NS);
    start_receiver(EXACT);
    play_both();
    finish_exact("scan", QUIET_NS);

    // A lone compare must not wait for other traffic to open its clock gates. The record's bytes
    // take 278 ns and the crossing, row end, compare and divide some 40 core cycles (348 ns), so
    // 1 us leaves about 370 ns of margin and still ends well before A's frame marker arrives.
    latency_ns = first_record_ns - last_word_ns[1];
    $display("scan: first record complete %0.1f ns after B's last word", latency_ns);
    if (latency_ns > LONE_RECORD_NS) begin
      fail($sformatf("scan: first record %0.1f ns after B's last word, more than %0.0f ns", latency_ns, LONE_RECORD_NS));
    end
  endtask

  // memory BIST, with every link pin low, then a reset into func mode
  // Done must be 0 after each rising core_clk edge before BIST_DONE_EDGE and 1 after that edge,
  // each edge counted from the rise of rst_n and judged half a cycle after it.
  task automatic run_bist();
    int edges;
    logic clock_seen;
    deadline_ns = 1.0e6;
    stop_links();
    bist_mode = 1'b1;
    reset_chip(2.0 * RESET_NS);
    if ($realtime - core_rise_ns < 1.0 || core_rise_ns + core_period - $realtime < 1.0) begin
      fail("bist: rst_n rose within 1 ns of a rising core_clk edge, so the edge count is open");
    end
    edges = 0;
    clock_seen = 1'b0;
    while (1) begin
      @(posedge core_clk);
      edges = edges + 1;
      @(negedge core_clk);
      if (result_valid !== 1'b0 || result_data[7:1] !== 7'b0) begin
        fail($sformatf("bist mode: result_valid %b, result_data %02h after core_clk edge %0d", result_valid, result_data, edges));
      end
      if (edges > 8 && result_clk === clock_seen) begin
        fail("bist mode: result_clk is not core_clk divided by 2");
      end
      clock_seen = result_clk;
      if (result_data[0] === 1'b1) begin
        break;
      end
      if (result_data[0] !== 1'b0) begin
        fail("bist mode: done flag unknown");
      end
      if (edges >= BIST_DONE_EDGE) begin
        fail($sformatf("BIST done still 0 after core_clk edge %0d", edges));
      end
    end
    $display("BIST done from core_clk edge %0d after the rise of rst_n, fail flag %b", edges, result_data[1]);
    if (edges != BIST_DONE_EDGE) begin
      fail($sformatf("BIST done from core_clk edge %0d after the rise of rst_n, not %0d", edges, BIST_DONE_EDGE));
    end
    for (int hold = 0; hold < BIST_HOLD_CYCLES; hold++) begin
      @(negedge core_clk);
      if (result_data !== 8'h01 || result_valid !== 1'b0) begin
        fail($sformatf("bist mode: result_data %02h, result_valid %b after done, not held", result_data, result_valid));
      end
    end

    // bist_mode falls inside a reset, and the labelers must then work from the memories that BIST left.
    rst_n = 1'b0;
    #(RESET_NS);
    bist_mode = 1'b0;
    idle_junk = 1'b1;
    run_case("latency", 10.0, 10.0, 1.0, 2.0);
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.696;
    end
    rst_n = (test_name == "reset") ? 1'b1 : 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    link_a_valid = 1'b0;
    link_a_data = 16'h0000;
    link_b_valid = 1'b0;
    link_b_data = 16'h0000;
    core_running = 1'b1;
    $display("test %s, core clock %0.3f ns", test_name, core_period);
    #100.0;
    case (test_name)
      "directed": begin
        plan_case("directed", 10.0, 10.0, 1.3, 5.7);
        plan_case("latency", 10.0, 10.0, 3.1, 0.4);
        plan_case("comb", 10.0, 10.0, 0.7, 2.9);
        plan_case("pool", 10.0, 10.0, 4.4, 8.2);
        plan_case("frames", 10.0, 10.0, 6.0, 1.9);
        plan_case("closure", 10.0, 10.0, 2.0, 7.5);
        plan_case("aged", 10.0, 10.0, 5.2, 3.3);
        plan_case("order", 10.0, 10.0, 8.4, 4.6);
        plan_case("sync_b_ahead", 10.0, 10.0, 1.1, 3.9);
        // B's sync marker 0.5 ns before A's, in the same link cycle
        plan_case("sync_a_ahead", 10.0, 10.0, 3.0, 2.5);
        plan_case("sync_lag", 10.0, 10.0, 7.2, 0.3);
        plan_case("pixels", 10.0, 10.0, 5.5, 1.6);
        run_window();
        run_merge();
        run_hazard();
        run_plan();
      end
      "random": begin
        plan_case("random1", 10.0, 10.0015, 0.9, 6.3);
        plan_case("random2", 10.05, 10.049, 4.6, 2.2);
        plan_case("random3", 9.95, 9.9512, 7.7, 3.8);
        run_plan();
      end
      "config", "error": begin
        plan_case(test_name, 10.0, 10.0, 2.4, 7.1);
        run_plan();
      end
      "sustained": run_sustained();
      "virus": run_virus();
      "idle": run_idle();
      "capacity": run_capacity();
      "overload": run_overload();
      "reset": run_reset();
      "bist": run_bist();
      "scan": run_scan();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
