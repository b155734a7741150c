`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 20.0;        // 25 MHz shift, both clocks in phase
  localparam int EXTRA_CYCLES = 256;
  localparam int MAX_CYCLES = 8192;

  // DUT PORTS
  logic clock = 1'b0;
  logic [7:0] dec_data;
  logic dec_valid;
  logic tap_ready;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  cck_demod dut (
    .clk_core(clock),
    .core_rst_n(1'b1),
    .chip_i(6'd0),
    .chip_q(6'd0),
    .chip_valid(1'b0),
    .chip_first(1'b0),
    .chip_phase(2'd0),
    .chip_last(1'b0),
    .tap_i(8'd0),
    .tap_q(8'd0),
    .tap_valid(1'b0),
    .tap_ready(tap_ready),
    .run_en(1'b0),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .pclk(clock),
    .presetn(1'b1),
    .apb_addr(12'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_NS) clock = ~clock;

  // EXPECTED CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // PATTERN
  logic [31:0] random_state = 32'h6B8B_4567;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // SHIFT
  // Inputs change and outputs are read at the falling edge, so the bit sent
  // at cycle c leaves a chain of length L at cycle c + L.
  initial begin
    int cycles;
    int failures;
    int mismatches;
    int delay;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL length%0d not given", chain);
        $finish;
      end
      inverted[chain] = 1'b0;
      if ($test$plusargs($sformatf("inverted%0d", chain))) inverted[chain] = 1'b1;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops are longer than this harness holds", longest);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'(random32());
      scan_in = sent[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) mismatches++;
      end
      if (mismatches == 0) begin
        $display("SCAN CHAIN %0d length %0d shifted %0d bits", chain, length[chain], cycles - length[chain]);
      end else begin
        failures++;
        delay = -1;
        for (int trial = 1; trial < cycles - 64 && delay < 0; trial++) begin
          mismatches = 0;
          for (int cycle = trial; cycle < cycles; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - trial][chain] ^ inverted[chain])) mismatches++;
          end
          if (mismatches == 0) delay = trial;
        end
        if (delay > 0)
          $display("SCAN FAIL chain %0d: the pattern leaves after %0d cycles, its length is %0d", chain, delay, length[chain]);
        else
          $display("SCAN FAIL chain %0d: the pattern never leaves intact (length %0d)", chain, length[chain]);
      end
    end
    if (failures == 0) $display("SCAN PASS");
    $finish;
  end

endmodule
