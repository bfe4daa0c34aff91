// Activity dump around the testbench

module idle_power_top;

  blencathra_eq_tb bench ();

  // Dump the design's activity between two chips of the run
  initial begin : window
    int    from_chip;
    int    to_chip;
    string saif_path;
    real   start_ns;
    if (!$value$plusargs("from_chip=%d", from_chip) || !$value$plusargs("to_chip=%d", to_chip) ||
        !$value$plusargs("saif=%s", saif_path)) begin
      $display("ACTIVITY FAIL: +from_chip, +to_chip and +saif are needed");
      $finish;
    end
    wait (bench.chips_sent >= from_chip);
    start_ns = $realtime;
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
    $display("[%0.3f ns] activity dump started at chip %0d", $realtime, bench.chips_sent);
    wait (bench.chips_sent >= to_chip);
    $display("[%0.3f ns] activity dump stopped at chip %0d, %0d errors and %0d mismatches so far", $realtime,
             bench.chips_sent, bench.error_count, bench.mismatch_count);
    $display("ACTIVITY WINDOW %0.3f %0.3f ns", start_ns, $realtime);
    $finish;
  end

endmodule
