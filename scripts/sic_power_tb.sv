module sic_power_tb;

  sic_tb bench ();

  // The SAIF writer ignores $dumpoff and counts from the dump start to the end of the run,
  // so the activity run stops where the measurement window closes.
  initial begin
    string activity_file;

    if ($value$plusargs("saif=%s", activity_file)) begin
      wait (bench.window_open);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      wait (!bench.window_open);
      $display("activity window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
