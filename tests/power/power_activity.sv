`timescale 1ns/100fs

module power_activity;

  pacc_slice_tb bench ();

  // The testbench writes no files, so its activity is dumped from here, over one window
  // of a run whose edges an earlier run of the same netlist printed.
  initial begin
    string path;
    real from_ns;
    real to_ns;
    if (!$value$plusargs("dump_file=%s", path) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $fatal(1, "power_activity needs +dump_file, +dump_from_ns and +dump_to_ns");
    end
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("DUMP %s %0.1f %0.1f", path, from_ns, to_ns);
    $finish;
  end

endmodule
