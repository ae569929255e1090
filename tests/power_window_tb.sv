// Power window of the workload run
`timescale 1ns/1ps
module power_window_tb;
  dsv_guard_tb bench ();

  // Record every net of the design from time 0 up to +activity_until_ns
  // The SAIF writer counts from the start of the run whenever the dump starts, so a window is taken as the
  // difference of two runs that stop at its two ends.
  real until_ns;
  string saif;
  initial begin
    if ($value$plusargs("activity_until_ns=%f", until_ns)) begin
      if (!$value$plusargs("activity=%s", saif))
        saif = "activity.saif";
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(until_ns);
      $display("activity: recorded up to %0d ns", $rtoi($realtime));
      $finish;
    end
  end
endmodule
