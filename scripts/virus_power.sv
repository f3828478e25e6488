// ---------------------------------------------------------------------------
// virus_power.sv  Activity window of a bench run
// ---------------------------------------------------------------------------
// Top above the bench. With +power_from_ns and +power_to_ns it dumps
// SAIF of the design from a quarter period after the first bound to a
// quarter period after the second, then ends the run, so the window holds
// exactly the clock edges after its start up to and including its end.
module virus_power;

  lpm_tb bench ();

  real   period_ns;
  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    period_ns = 0.68;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("power_saif=%s", file))
        file = "activity.saif";
      #((from_ns + period_ns / 4.0) * 1.0ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW %0.2f %0.2f", from_ns, to_ns);
      #((to_ns - from_ns) * 1.0ns);
      $display("POWER END %0.2f", $realtime / 1.0ns);
      $finish;
    end
  end

  // Cycles at which the bench took its marked beats
  final begin
    foreach (bench.mark_cycle[mark])
      $display("POWER MARK %0d %0d", mark, bench.mark_cycle[mark]);
  end

endmodule
