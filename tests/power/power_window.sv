module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  dpd_observer_tb bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_file=%s", activity_file) || to_ns <= from_ns) begin
      $display("POWER WINDOW FAIL: +power_from_ns, +power_to_ns and +power_file are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("POWER WINDOW END %0.0f ns", $realtime);
    $finish;
  end
endmodule
