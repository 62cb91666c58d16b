// Unit bench of the result port: byte timing, order, drops and waiting status records

`timescale 1ns / 1ps

module tb_result_tx;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = ~clk;

  logic         rec_valid = 1'b0;
  logic [127:0] rec = '0;
  logic         rec_is_status = 1'b0;
  logic         rec_ready;
  logic         result_dropped_event;
  logic         busy;
  logic         result_clk;
  logic         result_valid;
  logic [7:0]   result_data;

  int           errors = 0;
  int           dropped = 0;
  logic [127:0] sent [$];
  logic [127:0] received [$];

  ccf_result_tx u_dut (
    .free_clk             (clk),
    .clk                  (clk),
    .rst_n                (rst_n),
    .rec_valid            (rec_valid),
    .rec                  (rec),
    .rec_is_status        (rec_is_status),
    .rec_ready            (rec_ready),
    .result_dropped_event (result_dropped_event),
    .busy                 (busy),
    .result_clk           (result_clk),
    .result_valid         (result_valid),
    .result_data          (result_data)
  );

  // Outputs change only where result_clk falls
  logic       previous_clk;
  logic       previous_valid;
  logic [7:0] previous_data;

  logic       running = 1'b0;

  always @(posedge clk) begin
    running <= rst_n;
    previous_clk <= result_clk;
    previous_valid <= result_valid;
    previous_data <= result_data;
    if (result_dropped_event) begin
      dropped++;
    end
  end

  always @(negedge clk) begin
    if (running) begin
      if (result_clk == previous_clk) begin
        $display("FAIL result_clk did not toggle at %0t", $time);
        errors++;
      end
      if ((result_valid != previous_valid || result_data != previous_data) && !(previous_clk && !result_clk)) begin
        $display("FAIL outputs changed while result_clk rose at %0t", $time);
        errors++;
      end
      if (!result_valid && result_data != 8'd0) begin
        $display("FAIL idle data %h at %0t", result_data, $time);
        errors++;
      end
    end
  end

  // Host side: sample on the rising edge of result_clk
  logic [127:0] assembly;
  int           byte_count = 0;

  always @(posedge result_clk) begin
    if (result_valid) begin
      assembly = {assembly[119:0], result_data};
      byte_count++;
      if (byte_count == 16) begin
        received.push_back(assembly);
        byte_count = 0;
      end
    end else if (byte_count != 0) begin
      $display("FAIL valid dropped inside a record at %0t", $time);
      errors++;
      byte_count = 0;
    end
  end

  task automatic offer(input logic [127:0] record, input bit status);
    @(negedge clk);
    if (status) begin
      while (!rec_ready) begin
        @(negedge clk);
      end
    end
    rec_valid = 1'b1;
    rec = record;
    rec_is_status = status;
    if (status || rec_ready) begin
      sent.push_back(record);
    end
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  function automatic logic [127:0] pattern(input int number, input bit status);
    return {status ? 2'b10 : 2'b01, 6'(number), {15{8'(number * 16 + 1)}}};
  endfunction

  task automatic expect_received(input string name, input int count);
    int cycles;
    cycles = 0;
    while (received.size() < count && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (40) @(negedge clk);
    if (received.size() != count) begin
      $display("FAIL %s: %0d records received, expected %0d", name, received.size(), count);
      errors++;
    end
    for (int index = 0; index < received.size() && index < sent.size(); index++) begin
      if (received[index] !== sent[index]) begin
        $display("FAIL %s: record %0d is %h, expected %h", name, index, received[index], sent[index]);
        errors++;
      end
    end
    if (received.size() == count) begin
      $display("pass %s: %0d records in order", name, count);
    end
    received.delete();
    sent.delete();
  endtask

  int burst_cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // One record, then idle
    offer(pattern(1, 0), 0);
    expect_received("single record", 1);

    // Two records back to back: 32 result_clk cycles with valid high
    offer(pattern(2, 0), 0);
    offer(pattern(3, 0), 0);
    burst_cycles = 0;
    while (!result_valid) begin
      @(posedge result_clk);
    end
    burst_cycles = 1;
    while (result_valid) begin
      @(posedge result_clk);
      if (result_valid) begin
        burst_cycles++;
      end
    end
    if (burst_cycles != 32) begin
      $display("FAIL back to back: valid high for %0d bytes, expected 32", burst_cycles);
      errors++;
    end else begin
      $display("pass back to back: 32 bytes with valid high");
    end
    expect_received("back to back", 2);

    // Six cluster records at once: four fit, two are dropped
    dropped = 0;
    for (int number = 4; number < 10; number++) begin
      offer(pattern(number, 0), 0);
    end
    repeat (2) @(negedge clk);
    if (dropped != 2) begin
      $display("FAIL drops: %0d counted, expected 2", dropped);
      errors++;
    end else begin
      $display("pass drops: 2 counted");
    end
    expect_received("full FIFO", 4);

    // A status record waits for room instead
    dropped = 0;
    for (int number = 10; number < 14; number++) begin
      offer(pattern(number, 0), 0);
    end
    offer(pattern(14, 1), 1);
    if (dropped != 0) begin
      $display("FAIL status record counted as dropped");
      errors++;
    end
    expect_received("status record after a full FIFO", 5);

    if (errors == 0) begin
      $display("PASS tb_result_tx");
    end else begin
      $display("FAIL tb_result_tx: %0d errors", errors);
      $error("tb_result_tx failed");
    end
    $finish;
  end

endmodule
