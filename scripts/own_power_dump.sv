`timescale 1ns/1ps

// Net activity of the chip netlist inside a bench run's power window

module own_power_dump;

  realtime from_ns;
  realtime to_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file_name) || to_ns <= from_ns) begin
      $fatal(1, "power dump: give +dump_from_ns, +dump_to_ns and +dump_file");
    end
    #(from_ns);
    $dumpfile(file_name);
    // The netlist is flat, so its own nets carry every pin's activity.
    $dumpvars(1, huacho_ccf_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    // The bench runs on to its own verdict. $dumpoff marks every net
    // unknown in the dump, so the dump is cut at that line before use.
    $dumpoff;
    $display("power dump: %0.0f to %0.0f ns written", from_ns, to_ns);
  end

endmodule
