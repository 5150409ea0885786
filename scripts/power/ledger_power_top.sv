`timescale 1ns/1ps

module ledger_power_top;

  ledger_mlpb_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // the trace starts at $dumpvars and $dumpoff has no effect in Verilator, so the run ends with the window
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER window %0.0f to %0.0f ns dumped", from_ns, to_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
