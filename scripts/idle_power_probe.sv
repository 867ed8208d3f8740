// ============================================================================
// idle_power_probe.sv    Activity dump over one power window
// ============================================================================

module idle_power_probe;

  timeunit 1ns;
  timeprecision 1ps;

  real   from_ns;
  real   to_ns;
  string dump_file;

  // The simulator ignores the scope of $dumpvars and any $dumpoff, so the run stops at the end of
  // the window to keep later activity out of the file.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) &&
        $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_dump=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, rsm_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end

endmodule

bind rsm_tb idle_power_probe probe ();
