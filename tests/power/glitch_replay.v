`timescale 1ps/1ps

module glitch_replay;

  reg [95:0] inputs = 96'd0;
  wire [43:0] outputs;
  wire [7:0] scan_out;

  cck_demod dut (
    .clk_core   (inputs[95]),
    .pclk       (inputs[94]),
    .core_rst_n (inputs[93]),
    .presetn    (inputs[92]),
    .run_en     (inputs[91]),
    .chip_i     (inputs[90:85]),
    .chip_q     (inputs[84:79]),
    .chip_valid (inputs[78]),
    .chip_first (inputs[77]),
    .chip_phase (inputs[76:75]),
    .chip_last  (inputs[74]),
    .tap_i      (inputs[73:66]),
    .tap_q      (inputs[65:58]),
    .tap_valid  (inputs[57]),
    .apb_sel    (inputs[56]),
    .apb_enable (inputs[55]),
    .apb_write  (inputs[54]),
    .apb_addr   (inputs[53:42]),
    .apb_wdata  (inputs[41:10]),
    .test_mode  (inputs[9]),
    .scan_en    (inputs[8]),
    .scan_in    (inputs[7:0]),
    .tap_ready  (outputs[43]),
    .dec_valid  (outputs[42]),
    .dec_data   (outputs[41:34]),
    .apb_ready  (outputs[33]),
    .apb_slverr (outputs[32]),
    .apb_rdata  (outputs[31:0]),
    .scan_out   (scan_out)
  );

  // SETTINGS
  reg [8*512-1:0] stimulus_file;
  reg [8*512-1:0] expected_file;
  reg [8*512-1:0] sdf_file;
  reg [8*512-1:0] vcd_file;
  reg [63:0] from_ps;
  reg [63:0] to_ps;
  reg [63:0] check_from_ps;
  integer samples = 0;
  integer mismatches = 0;
  integer core_mismatches = 0;  // tap_ready, dec_valid, dec_data

  initial begin
    if (!$value$plusargs("stimulus_file=%s", stimulus_file) || !$value$plusargs("expected_file=%s", expected_file)
        || !$value$plusargs("vcd_file=%s", vcd_file) || !$value$plusargs("from_ps=%d", from_ps)
        || !$value$plusargs("to_ps=%d", to_ps) || !$value$plusargs("check_from_ps=%d", check_from_ps)) begin
      $display("GLITCH FAIL missing plusargs");
      $finish;
    end
    if ($value$plusargs("sdf_file=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
    else $display("GLITCH NOTE no SDF, zero-delay cells");
  end

  // INPUTS
  integer stimulus;
  reg [63:0] at_ps;
  reg [95:0] value;

  initial begin
    #0;
    stimulus = $fopen(stimulus_file, "r");
    if (stimulus == 0) begin
      $display("GLITCH FAIL cannot read %0s", stimulus_file);
      $finish;
    end
    while ($fscanf(stimulus, "%d %h\n", at_ps, value) == 2) begin
      if (at_ps > $time) #(at_ps - $time);
      inputs = value;
    end
    $display("GLITCH FAIL stimulus ended at %0d ps, before the window did", $time);
    $finish;
  end

  // OUTPUT CHECK
  // Outputs are compared where the testbench reads them, each at a falling
  // edge of its own clock, and a data bus only with its strobe. The record
  // holds both clocks' edges, so each sample is taken 1 ps late, after the
  // edge that made it.
  integer expected;
  reg [63:0] check_ps;
  reg [43:0] want;
  reg [43:0] care;
  reg [63:0] core_fell_ps = 0;
  reg [63:0] pclk_fell_ps = 0;

  always @(negedge inputs[95]) core_fell_ps = $time;
  always @(negedge inputs[94]) pclk_fell_ps = $time;

  initial begin
    #0;
    expected = $fopen(expected_file, "r");
    if (expected == 0) begin
      $display("GLITCH FAIL cannot read %0s", expected_file);
      $finish;
    end
    while ($fscanf(expected, "%d %h\n", check_ps, want) == 2) begin
      if (check_ps + 1 > $time) #(check_ps + 1 - $time);
      if (check_ps >= check_from_ps) begin
        care = {{10{core_fell_ps == check_ps}} & {2'b11, {8{want[42]}}},
                {34{pclk_fell_ps == check_ps}} & {2'b11, {32{want[33]}}}};
        samples = samples + 1;
        if (((outputs ^ want) & care) !== 44'd0) begin
          mismatches = mismatches + 1;
          if (((outputs ^ want) & care & {10'h3ff, 34'd0}) !== 44'd0) begin
            core_mismatches = core_mismatches + 1;
            if (core_mismatches <= 10)
              $display("GLITCH CORE MISMATCH at %0d ps: outputs %h, zero-delay run %h", $time, outputs, want);
          end
          if (mismatches <= 10)
            $display("GLITCH MISMATCH at %0d ps: outputs %h, zero-delay run %h", $time, outputs, want);
        end
      end
    end
  end

  // ACTIVITY WINDOW
  initial begin
    #(from_ps);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    $display("GLITCH WINDOW START %0d", $time);
    #(to_ps - from_ps);
    $display("GLITCH WINDOW END %0d", $time);
    $display("GLITCH OUTPUTS %0d samples, %0d mismatches", samples, mismatches);
    $display("GLITCH CORE OUTPUTS %0d mismatches", core_mismatches);
    $finish;
  end

endmodule
