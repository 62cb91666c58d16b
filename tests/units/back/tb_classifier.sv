// Unit bench of the classifier: ratio, tag, record layout and status records

`timescale 1ns / 1ps

module tb_classifier;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  logic         match_valid = 1'b0;
  logic         match_ready;
  logic [98:0]  match_a = '0;
  logic [24:0]  match_overlap = '0;
  logic [13:0]  match_b_sum = '0;
  logic [7:0]   match_threshold = 8'd128;
  logic [79:0]  snapshot = '0;
  logic         rec_valid;
  logic [127:0] rec;
  logic         rec_is_status;
  logic         rec_ready = 1'b1;
  logic         busy;

  int           errors = 0;
  int           checks = 0;

  ccf_classifier u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .busy            (busy)
  );

  // Offers a match and returns the record and the cycles it took
  task automatic classify(input logic [98:0] a_entry, input int overlap, input int b_sum, output logic [127:0] record, output int cycles);
    @(negedge clk);
    match_a = a_entry;
    match_overlap = 25'(overlap);
    match_b_sum = 14'(b_sum);
    match_valid = 1'b1;
    cycles = 0;
    while (!rec_valid && cycles < 100) begin
      if (match_ready) begin
        @(posedge clk);
        #1 match_valid = 1'b0;
      end
      @(negedge clk);
      cycles++;
    end
    record = rec;
    if (!rec_valid) begin
      $display("FAIL no record");
      errors++;
    end
    match_valid = 1'b0;
  endtask

  function automatic logic [98:0] cluster(input int min_column, input int max_column, input int min_row, input int max_row, input int frame, input int pixels, input int sum, input int peak);
    return {1'b0, 2'(frame), 8'(min_column), 8'(max_column), 16'(min_row), 16'(max_row), 16'(pixels), 26'(sum), 6'(peak)};
  endfunction

  // Expected record from the interface formulas
  function automatic logic [127:0] expected_record(input logic [98:0] a_entry, input longint overlap, input int b_sum, input int threshold);
    longint area;
    longint ratio;
    logic [1:0] tag;
    area = (longint'(a_entry[87:80]) - longint'(a_entry[95:88]) + 1) * (longint'(a_entry[63:48]) - longint'(a_entry[79:64]) + 1);
    ratio = (overlap * 256) / area;
    if (ratio > 255) begin
      ratio = 255;
    end
    if (overlap == 0) begin
      tag = 2'd0;
    end else if (overlap * 256 >= longint'(threshold) * area) begin
      tag = 2'd2;
    end else begin
      tag = 2'd1;
    end
    return {2'b01, tag, a_entry[97:96], 2'b00, 8'(ratio), a_entry[95:48], a_entry[47:32], a_entry[5:0], a_entry[31:6], 2'b00, 14'(b_sum)};
  endfunction

  task automatic check_case(input string name, input logic [98:0] a_entry, input int overlap, input int b_sum, input int threshold, input int ratio, input int tag);
    logic [127:0] record;
    logic [127:0] expected;
    int cycles;
    match_threshold = 8'(threshold);
    classify(a_entry, overlap, b_sum, record, cycles);
    expected = expected_record(a_entry, overlap, b_sum, threshold);
    checks++;
    if (record !== expected || record[119:112] != 8'(ratio) || record[125:124] != 2'(tag) || rec_is_status) begin
      $display("FAIL %s: record %h, expected %h (ratio %0d tag %0d)", name, record, expected, ratio, tag);
      errors++;
    end else if (name != "") begin
      $display("pass %s: ratio %0d tag %0d in %0d cycles", name, record[119:112], record[125:124], cycles);
    end
  endtask

  initial begin
    logic [127:0] record;
    logic [98:0]  a_entry;
    int           cycles;
    int           area_columns;
    int           area_rows;
    longint       overlap;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Hand-worked cases, A box 10 columns by 5 rows (area 50)
    a_entry = cluster(10, 19, 100, 104, 2, 45, 123456, 33);
    check_case("21 of 50, threshold 128", a_entry, 21, 4321, 128, 107, 1);
    check_case("21 of 50, threshold 107", a_entry, 21, 4321, 107, 107, 2);
    check_case("21 of 50, threshold 108", a_entry, 21, 4321, 108, 107, 1);
    check_case("full overlap saturates", a_entry, 50, 16383, 255, 255, 2);
    check_case("unmatched", a_entry, 0, 0, 0, 0, 0);
    check_case("one pixel, threshold 0", a_entry, 1, 9, 0, 5, 2);

    // Largest box, area 2^24
    a_entry = cluster(0, 255, 0, 65535, 3, 65535, 67108863, 63);
    check_case("largest box, full overlap", a_entry, 16777216, 1, 255, 255, 2);
    check_case("largest box, one short", a_entry, 16777215, 1, 255, 255, 2);
    check_case("largest box, 65536 pixels", a_entry, 65536, 2, 1, 1, 2);
    check_case("largest box, 65535 pixels", a_entry, 65535, 2, 1, 0, 1);
    a_entry = cluster(7, 7, 9, 9, 1, 1, 5, 1);
    check_case("single pixel box", a_entry, 1, 3, 255, 255, 2);

    // Random boxes against the formulas
    for (int trial = 0; trial < 2000; trial++) begin
      int min_column;
      int min_row;
      int threshold;
      min_column = $urandom_range(0, 255);
      area_columns = $urandom_range(1, 256 - min_column);
      min_row = $urandom_range(0, 65535);
      area_rows = (trial % 4 == 0) ? $urandom_range(1, 65536 - min_row) : $urandom_range(1, ((65536 - min_row) < 40) ? (65536 - min_row) : 40);
      overlap = longint'($urandom_range(1, area_columns)) * longint'($urandom_range(1, area_rows));
      if (trial % 7 == 0) begin
        overlap = 0;
      end
      threshold = $urandom_range(0, 255);
      a_entry = cluster(min_column, min_column + area_columns - 1, min_row, min_row + area_rows - 1, trial % 4, $urandom_range(0, 65535), $urandom, $urandom_range(0, 63));
      check_case("", a_entry, int'(overlap), $urandom_range(0, 16383), threshold, int'(expected_record(a_entry, overlap, 0, threshold) >> 112) & 255, int'(expected_record(a_entry, overlap, 0, threshold) >> 124) & 3);
    end
    $display("random cases: %0d checked", checks);

    // Status record waits for room and carries the latest counts
    rec_ready = 1'b0;
    snapshot = 80'h0102030405060708090a;
    @(negedge clk);
    match_a = {1'b1, 2'd3, 96'd0};
    match_valid = 1'b1;
    repeat (10) @(negedge clk);
    if (!rec_valid || !rec_is_status || match_ready) begin
      $display("FAIL status record not held while the FIFO is full");
      errors++;
    end
    snapshot = 80'h1112131415161718191a;
    repeat (2) @(negedge clk);
    rec_ready = 1'b1;
    #1;
    record = rec;
    if (!match_ready) begin
      $display("FAIL status token not released");
      errors++;
    end
    @(posedge clk);
    #1 match_valid = 1'b0;
    @(negedge clk);
    if (record !== {8'b1000_0011, 80'h1112131415161718191a, 40'd0}) begin
      $display("FAIL status record %h", record);
      errors++;
    end else begin
      $display("pass status record %h", record);
    end
    @(negedge clk);
    if (rec_valid) begin
      $display("FAIL status record sent twice");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_classifier");
    end else begin
      $display("FAIL tb_classifier: %0d errors", errors);
      $error("tb_classifier failed");
    end
    $finish;
  end

endmodule
