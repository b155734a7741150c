`timescale 1ns/1ps

module power_top;

  cck_demod_tb bench ();

  // SCAN OUTPUTS
  // The testbench wants scan_out low in function, but once chains are
  // stitched each output is a flop's Q. Its view is held low so that the
  // workload runs on such a netlist; the pins still toggle for power.
  initial force bench.scan_out = '0;

  // ACTIVITY WINDOW
  // Without a window the workload runs to its end and prints its figures.
  // With one, activity is recorded from its start and the run ends at its
  // end, because the SAIF writer counts from its first dump to the finish.
  real from_ns;
  real to_ns;
  string saif_file;

  initial begin
    if ($value$plusargs("saif_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("saif_to_ns=%f", to_ns) || !$value$plusargs("saif_file=%s", saif_file)) begin
        $display("POWER FAIL saif_to_ns or saif_file missing");
        $finish;
      end
      if (to_ns <= from_ns) begin
        $display("POWER FAIL empty window %0.1f to %0.1f ns", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW START %0.1f", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
