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

  // STIMULUS RECORD
  // For a replay on a netlist with delays: every change of the dut's inputs
  // with its time in ps, and its outputs at every falling edge of either clock.
  wire [95:0] dut_inputs = {bench.clk_core, bench.pclk, bench.core_rst_n, bench.presetn, bench.run_en,
                            bench.chip_i, bench.chip_q, bench.chip_valid, bench.chip_first, bench.chip_phase,
                            bench.chip_last, bench.tap_i, bench.tap_q, bench.tap_valid, bench.apb_sel,
                            bench.apb_enable, bench.apb_write, bench.apb_addr, bench.apb_wdata,
                            bench.test_mode, bench.scan_en, bench.scan_in};
  wire [43:0] dut_outputs = {bench.tap_ready, bench.dec_valid, bench.dec_data, bench.apb_ready,
                             bench.apb_slverr, bench.apb_rdata};
  int stimulus = 0;
  int expected = 0;
  string stimulus_file;
  string expected_file;

  initial begin
    if ($value$plusargs("stimulus_file=%s", stimulus_file)) stimulus = $fopen(stimulus_file, "w");
    if ($value$plusargs("expected_file=%s", expected_file)) expected = $fopen(expected_file, "w");
  end

  always @(dut_inputs)
    if (stimulus != 0) $fwrite(stimulus, "%0d %h\n", longint'($realtime * 1000.0 + 0.5), dut_inputs);

  always @(negedge bench.clk_core or negedge bench.pclk)
    if (expected != 0) $fwrite(expected, "%0d %h\n", longint'($realtime * 1000.0 + 0.5), dut_outputs);

endmodule
