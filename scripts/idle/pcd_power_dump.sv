`timescale 1ns/1ps

// Bench wrapper that dumps the design's activity over one window of a run
module pcd_power_dump;
  pcd_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP %s from %0.3f to %0.3f ns", file, start_ns, end_ns);
      $finish;
    end
  end
endmodule
