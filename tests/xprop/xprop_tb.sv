`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 3.4965;
  localparam real APB_HALF_NS = 12.5;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int TAP_LEAD = 1200;        // enabled cycles from the last tap to chip_first
  localparam int CHIP_GAP = 13;
  localparam int DECISION_WAIT = 400;
  localparam int BUILD_LEAD = 50;        // cycles from the eighth tap to the tap that ends the build
  localparam int FLAG_WAIT = 20;         // cycles from that tap to the STATUS read

  // DUT PORTS
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b1;
  logic [5:0] chip_i = '0;
  logic [5:0] chip_q = '0;
  logic chip_valid = 1'b0;
  logic chip_first = 1'b0;
  logic [1:0] chip_phase = 2'd1;
  logic chip_last = 1'b0;
  logic [7:0] tap_i = '0;
  logic [7:0] tap_q = '0;
  logic tap_valid = 1'b0;
  logic tap_ready;
  logic run_en = 1'b0;
  logic [7:0] dec_data;
  logic dec_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cck_demod dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .chip_valid(chip_valid),
    .chip_first(chip_first),
    .chip_phase(chip_phase),
    .chip_last(chip_last),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .run_en(run_en),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #(APB_HALF_NS) pclk = ~pclk;
  end

  // MONITOR
  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after they may change, so zero-delay glitches inside a time step are not
  // taken for unknowns.
  bit armed = 1'b0;
  bit decided = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int decisions = 0;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) $display("XPROP FAIL t=%0.1fns %s is %s", $realtime, name, value);
  endtask

  always @(negedge clk_core) begin
    if (armed) begin
      core_samples++;
      if ($isunknown(tap_ready)) report_unknown("tap_ready", $sformatf("%b", tap_ready));
      if ($isunknown(dec_valid)) report_unknown("dec_valid", $sformatf("%b", dec_valid));
      if (dec_valid === 1'b1) begin
        decided = 1'b1;
        decisions++;
      end
      if (decided && $isunknown(dec_data)) report_unknown("dec_data", $sformatf("%b", dec_data));
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      apb_samples++;
      if ($isunknown(apb_ready)) report_unknown("apb_ready", $sformatf("%b", apb_ready));
      if ($isunknown(apb_slverr)) report_unknown("apb_slverr", $sformatf("%b", apb_slverr));
    end
  end

  // PATTERN SOURCE
  logic [31:0] random_state = 32'h1D87_2B41;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // STATUS WATCH
  // Every STATUS read must return known bits, with ERROR (bit 4) at
  // status_flag, the value that the last event gave it.
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERRORS_ADDRESS = 12'h014;
  bit status_flag = 1'b0;
  int status_reads = 0;
  logic [31:0] read_data;

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(negedge pclk);
    apb_addr = address;
    apb_write = 1'b0;
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 1;
    while (apb_ready !== 1'b1 && waits < 32) begin
      @(negedge pclk);
      waits++;
    end
    $display("apb read %03h: rdata %08h slverr %b after %0d pclk cycles", address, apb_rdata, apb_slverr, waits);
    read_data = apb_rdata;
    if (address == STATUS_ADDRESS && apb_ready === 1'b1) begin
      status_reads++;
      if ($isunknown(apb_rdata)) begin
        report_unknown("STATUS", $sformatf("%b", apb_rdata));
      end else if (apb_rdata[4] !== status_flag) begin
        $display("XPROP FAIL STATUS %08h has ERROR (bit 4) at %b, expected %b", apb_rdata, apb_rdata[4], status_flag);
        unknowns++;
      end
    end
    if (apb_ready !== 1'b1) begin
      $display("XPROP FAIL apb read of %03h never ended", address);
      unknowns++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // CORE CYCLES
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // TAPS
  task automatic send_taps(input int count);
    int waited;
    for (int tap = 0; tap < count; tap++) begin
      tap_valid = 1'b1;
      tap_i = 8'(random32());
      tap_q = 8'(random32());
      waited = 0;
      while (tap_ready !== 1'b1 && waited < 100) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(1);
      tap_valid = 1'b0;
    end
  endtask

  // STIMULUS
  // A one-symbol packet follows the taps, so that dec_data is seen after a
  // decision and not only its unreset value.
  initial begin
    int waited;

    // both resets for exactly 8 pclk cycles
    @(negedge pclk);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    armed = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    // reads in IDLE
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h800);

    // taps
    run_en = 1'b1;
    waited = 0;
    while (tap_ready !== 1'b1 && waited < 300) begin
      core_cycles(1);
      waited++;
    end
    if (tap_ready !== 1'b1) begin
      $display("XPROP FAIL tap_ready still low %0d cycles after the resets", waited);
      unknowns++;
    end
    send_taps(8);

    // build, with run enable held low for a while and a read meanwhile
    core_cycles(200);
    run_en = 1'b0;
    apb_read(12'h008);
    core_cycles(40);
    run_en = 1'b1;
    core_cycles(TAP_LEAD);

    // one symbol
    for (int chip = 0; chip < 8; chip++) begin
      chip_valid = 1'b1;
      chip_first = chip == 0;
      chip_last = chip == 7;
      chip_i = 6'(random32());
      chip_q = 6'(random32());
      core_cycles(1);
      chip_valid = 1'b0;
      chip_first = 1'b0;
      chip_last = 1'b0;
      core_cycles(CHIP_GAP - 1);
    end
    waited = 0;
    while (!decided && waited < DECISION_WAIT) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(40);
    apb_read(12'h010);
    apb_read(STATUS_ADDRESS);

    // error: a tap in BUILD ends the next packet and sets ERROR
    // The read ends on a pclk edge, and a tap set up there would be dropped
    // if a clk_core falling edge came first.
    core_cycles(1);
    send_taps(8);
    core_cycles(BUILD_LEAD);
    send_taps(1);
    status_flag = 1'b1;
    core_cycles(FLAG_WAIT);
    apb_read(STATUS_ADDRESS);
    $display("error: STATUS %08h after a tap in BUILD", read_data);
    apb_read(ERRORS_ADDRESS);
    $display("error: ERRORS %08h", read_data);
    if ($isunknown(read_data)) report_unknown("ERRORS", $sformatf("%b", read_data));
    $display("status: %0d STATUS reads watched", status_reads);

    // verdict
    $display("sampled %0d clk_core and %0d pclk cycles after reset, %0d decisions, last dec_data %b",
             core_samples, apb_samples, decisions, dec_data);
    if (!decided) $display("XPROP FAIL no decision within %0d cycles of the last chip", DECISION_WAIT);
    if (unknowns == 0 && decided) $display("XPROP PASS");
    else $display("XPROP FAIL %0d unknown samples", unknowns);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $display("XPROP FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
