`timescale 1ps/1ps

module timed_gate;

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
  reg [8*512-1:0] to_gate_name;
  reg [8*512-1:0] from_gate_name;
  reg [8*512-1:0] sdf_file;
  reg [8*512-1:0] vcd_file;

  initial begin
    if (!$value$plusargs("to_gate=%s", to_gate_name) || !$value$plusargs("from_gate=%s", from_gate_name)
        || !$value$plusargs("vcd_file=%s", vcd_file)) begin
      $display("TIMED FAIL missing plusargs");
      $finish;
    end
    if ($value$plusargs("sdf_file=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
    else $display("TIMED NOTE no SDF, zero-delay cells");
  end

  // READ CHECK
  // The testbench reads the core outputs at falling clk_core edges and the
  // APB outputs at falling pclk edges and 2 ns after them. Its view of an
  // output is the answer to the last fetch before the read, or to a fetch at
  // the read itself, so a read is exact only if the output held from the
  // last earlier fetch through the read.
  reg [63:0] fetched_now = 0;
  reg [63:0] fetched_before = 0;
  reg [63:0] core_changed = 0;
  reg [63:0] apb_changed = 0;
  reg [63:0] core_read = 0;
  reg [63:0] apb_read = 0;
  reg [63:0] reads = 0;
  reg [63:0] late_reads = 0;
  reg signed [63:0] core_margin = 64'sh7fff_ffff_ffff_ffff;
  reg signed [63:0] apb_margin = 64'sh7fff_ffff_ffff_ffff;
  reg [63:0] core_margin_at = 0;
  reg [63:0] apb_margin_at = 0;

  task late_read(input [63:0] changed, input [63:0] fetched, input [8*8-1:0] group);
    begin
      late_reads = late_reads + 1;
      if (late_reads <= 10)
        $display("TIMED LATE READ of the %0s outputs at %0d ps: changed at %0d ps, last fetched at %0d ps",
                 group, $time, changed, fetched);
    end
  endtask

  task read_check(input apb);
    reg [63:0] fetched;
    reg [63:0] changed;
    reg signed [63:0] margin;
    begin
      fetched = fetched_now < $time ? fetched_now : fetched_before;
      changed = apb ? apb_changed : core_changed;
      margin = $signed(fetched) - $signed(changed);
      reads = reads + 1;
      if (apb) begin
        apb_read = $time;
        if (margin < apb_margin) begin
          apb_margin = margin;
          apb_margin_at = $time;
        end
      end else begin
        core_read = $time;
        if (margin < core_margin) begin
          core_margin = margin;
          core_margin_at = $time;
        end
      end
      if (margin <= 0) late_read(changed, fetched, apb ? "APB" : "core");
    end
  endtask

  always @(outputs[43:34]) begin
    core_changed = $time;
    if ($time == core_read) late_read($time, $time, "core");
  end

  always @(outputs[33:0]) begin
    apb_changed = $time;
    if ($time == apb_read) late_read($time, $time, "APB");
  end

  always @(negedge inputs[95])
    if ($time > 0) read_check(1'b0);

  always @(negedge inputs[94])
    if ($time > 0) begin
      read_check(1'b1);
      #2000 read_check(1'b1);
    end

  // LINK
  integer to_gate;
  integer from_gate;
  integer count;
  reg [63:0] at_ps;
  reg [31:0] with_inputs;
  reg [95:0] value;
  reg [63:0] requests = 0;

  initial begin
    #0;
    to_gate = $fopen(to_gate_name, "r");
    from_gate = $fopen(from_gate_name, "w");
    if (to_gate == 0 || from_gate == 0) begin
      $display("TIMED FAIL cannot open the link");
      $finish;
    end
    forever begin
      count = $fscanf(to_gate, "%d %d %h", at_ps, with_inputs, value);
      if (count != 3) begin
        $display("TIMED LINK CLOSED at %0d ps after %0d requests", $time, requests);
        report;
        $finish;
      end
      if (at_ps < $time) begin
        $display("TIMED FAIL request for %0d ps at %0d ps", at_ps, $time);
        $finish;
      end
      if (at_ps > $time) #(at_ps - $time);
      if ($time > fetched_now) begin
        fetched_before = fetched_now;
        fetched_now = $time;
      end
      $fwrite(from_gate, "%h\n", {outputs, scan_out});
      $fflush(from_gate);
      if (with_inputs != 0) inputs = value;
      requests = requests + 1;
    end
  end

  task report;
    begin
      $display("TIMED REQUESTS %0d", requests);
      $display("TIMED READS %0d, %0d late", reads, late_reads);
      $display("TIMED CORE MARGIN %0d ps at %0d ps", core_margin, core_margin_at);
      $display("TIMED APB MARGIN %0d ps at %0d ps", apb_margin, apb_margin_at);
    end
  endtask

  // ACTIVITY
  initial begin
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
  end

endmodule
