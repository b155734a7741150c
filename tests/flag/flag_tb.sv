`timescale 1ns/1ps

module flag_tb;

  import flag_tally::*;

  // REGISTER MAP AND STATES
  localparam logic [11:0] ADDR_ABORT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int IDLE = 0;
  localparam int TAPS = 1;
  localparam int BUILD = 2;
  localparam int READY = 3;
  localparam int RUN = 4;
  localparam int FLUSH = 5;

  // LIMITS
  localparam int CHIP_GAP = 13;
  localparam int BUILD_WAIT = 1200;      // enabled cycles, more than the build's 1,100
  localparam int RESET_CORE_CYCLES = 28;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int STATE_WAIT = 5000;
  localparam int SEARCH_LAST = 74;       // search_cycle ahead of the flush's last cycle

  // DUT PORTS
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b1;
  logic [5:0] chip_i = '0;
  logic [5:0] chip_q = '0;
  logic chip_valid = 1'b0;
  logic chip_first = 1'b0;
  logic [1:0] chip_phase = '0;
  logic chip_last = 1'b0;
  logic [7:0] tap_i = '0;
  logic [7:0] tap_q = '0;
  logic tap_valid = 1'b0;
  logic tap_ready;
  logic run_en = 1'b1;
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

  // SETTINGS
  real core_period = 6.993;
  int seed = 1;
  bit skip_tap_abort = 1'b0;
  int rounds = 400;

  // CLOCKS
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(high) clk_core = 1'b1;
      #(core_period - high) clk_core = 1'b0;
    end
  end

  // pclk starts at an odd offset so that the two clocks meet in many phases
  initial begin
    #3.7183;
    forever #12.5 pclk = ~pclk;
  end

  longint core_edges = 0;
  longint pclk_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h5EED_F1A6;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // DESIGN STATE, READ ONLY TO PLACE EVENTS
  function automatic int state_now();
    return int'(dut.u_sequencer.state_code);
  endfunction

  // WAITS
  task automatic cycles(input int number);
    repeat (number) @(negedge clk_core);
  endtask

  task automatic wait_state(input int state, input string what);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (state_now() != state) begin
      @(negedge clk_core);
      waited++;
      if (waited > STATE_WAIT) begin
        fail($sformatf("%s: state %0d, still not %0d after %0d cycles", what, state_now(), state, STATE_WAIT));
        $finish;
      end
    end
  endtask

  task automatic wait_abort_pending(input string what);
    int waited;
    waited = 0;
    while (dut.abort_pending !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: abort not pending 400 cycles after the write", what));
        $finish;
      end
    end
  endtask

  task automatic wait_abort_taken(input string what);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (dut.abort_pending !== 1'b0) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: abort still pending after 400 cycles", what));
        $finish;
      end
    end
  endtask

  task automatic wait_tap_ready(input string what);
    int waited;
    waited = 0;
    while (tap_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: tap_ready still low after 2000 cycles", what));
        $finish;
      end
    end
  endtask

  // PORT DRIVERS
  // Inputs change at the falling edge of their clock. Chips that are not
  // valid carry random marks, which the design must ignore.
  task automatic send_tap(input string what);
    @(negedge clk_core);
    wait_tap_ready(what);
    tap_valid = 1'b1;
    tap_i = 8'(random32());
    tap_q = 8'(random32());
    @(negedge clk_core);
    tap_valid = 1'b0;
  endtask

  task automatic send_taps(input int taps, input string what);
    repeat (taps) send_tap(what);
  endtask

  // A chip waits for 13 edges with run_en high since the last one, and
  // run_en may drop at random meanwhile.
  int since_chip = 1000000;
  bit wobble_on = 1'b0;

  always @(posedge clk_core) begin
    if (chip_valid) since_chip <= 0;
    else if (run_en && since_chip < 1000000) since_chip <= since_chip + 1;
  end

  task automatic send_chip(input bit first, input bit last);
    @(negedge clk_core);
    while (since_chip < CHIP_GAP - 1) begin
      if (wobble_on) run_en = random_below(4) != 0;
      @(negedge clk_core);
    end
    run_en = 1'b1;
    chip_valid = 1'b1;
    chip_i = 6'(random32());
    chip_q = 6'(random32());
    chip_first = first;
    chip_last = last;
    chip_phase = 2'(random32());
    @(negedge clk_core);
    chip_valid = 1'b0;
    chip_first = 1'(random32());
    chip_last = 1'(random32());
  endtask

  // chips 0 to chips - 1 of a packet, chip_last on chip last_at
  task automatic send_chips(input int chips, input int last_at);
    for (int n = 0; n < chips; n++) send_chip(n == 0, n == last_at);
  endtask

  task automatic send_more_chips(input int chips);
    repeat (chips) send_chip(1'b0, 1'b0);
  endtask

  // the taps of a packet, then its build
  task automatic packet_ready(input int taps, input string what);
    send_taps(taps, what);
    wait_state(READY, what);
  endtask

  // a whole packet with its normal end
  task automatic packet(input int symbols, input string what);
    packet_ready(8, what);
    send_chips(8 * symbols, 8 * symbols - 1);
    wait_state(IDLE, what);
  endtask

  // a packet in RUN after its first chips
  task automatic packet_running(input int chips, input string what);
    packet_ready(8, what);
    send_chips(chips, -1);
  endtask

  // a two-symbol packet up to the cycle of FLUSH with this search_cycle
  task automatic packet_flushing(input int cycle, input string what);
    packet_ready(8, what);
    send_chips(16, 15);
    while (!(state_now() == FLUSH && int'(dut.u_sequencer.search_cycle) == cycle)) @(negedge clk_core);
  endtask

  // APB MASTER
  // One transfer at a time: the STATUS poller and the test share the bus.
  bit apb_busy = 1'b0;
  bit poll_on = 1'b0;
  bit status_captured = 1'b0;
  logic [31:0] status_expected = '0;
  int status_reads = 0;
  bit status_differed = 1'b0;           // the last read differed, reported once

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    if (!write && address == ADDR_STATUS) status_captured = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    while (apb_ready !== 1'b1) begin
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h still waiting after %0d pclk cycles", address, waits));
        break;
      end
      @(negedge pclk);
      waits++;
    end
    error = apb_slverr;
    read_data = apb_rdata;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 12'(random32());
    apb_busy = 1'b0;
  endtask

  // STATUS READ PATH
  // The word is taken at the clk_core edge where the read is answered, from
  // the flag as the rules give it.
  always @(posedge clk_core) begin
    if (dut.u_apb_regs.read_answer && !dut.u_apb_regs.read_template && dut.u_apb_regs.register_select == 3'd2) begin
      status_captured <= 1'b1;
      status_expected <= {27'd0, flag_tally::expected_flag, dut.run[3], dut.u_sequencer.state_code};
    end
  end

  task automatic read_status(input string what);
    logic [31:0] value;
    bit error;
    apb_transfer(1'b0, ADDR_STATUS, '0, value, error);
    if (error) return;
    status_reads++;
    if (!status_captured) begin
      fail($sformatf("%s: STATUS read ended without an answer from the core", what));
    end else if (value !== status_expected) begin
      if (!status_differed)
        fail($sformatf("%s: STATUS %08h, expected %08h (error_flag %0b, expected %0b)", what, value,
                       status_expected, value[4], status_expected[4]));
      status_differed = 1'b1;
    end else begin
      status_differed = 1'b0;
    end
    count(value[4] ? STATUS_READ_SET : STATUS_READ_CLEAR);
  endtask

  task automatic write_abort(input string what);
    logic [31:0] value;
    bit error;
    apb_transfer(1'b1, ADDR_ABORT, 32'h1, value, error);
    if (error) fail($sformatf("%s: ABORT write ended with apb_slverr", what));
  endtask

  initial begin
    forever begin
      @(negedge pclk);
      if (poll_on && presetn && core_rst_n) begin
        read_status("poll");
        repeat (random_below(6)) @(negedge pclk);
      end
    end
  end

  task automatic pause_polls();
    poll_on = 1'b0;
    while (apb_busy) @(negedge pclk);
  endtask

  // RESETS
  // Resets assert 1.3 ns after a clk_core edge, so that no clk_core edge
  // meets the assertion, and release at a falling edge of their clock.
  task automatic hold_reset(input bit core, input bit apb);
    longint core_from;
    longint pclk_from;
    pause_polls();
    @(posedge clk_core);
    #1.3;
    if (apb && !core) count(flag_tally::expected_flag ? PRESETN_FLAG_SET : PRESETN_FLAG_CLEAR);
    core_from = core_edges;
    pclk_from = pclk_edges;
    if (core) core_rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    while (!(core_edges - core_from >= RESET_CORE_CYCLES && pclk_edges - pclk_from >= RESET_PCLK_CYCLES))
      @(negedge clk_core);
    if (apb) begin
      @(negedge pclk);
      presetn = 1'b1;
    end
    if (core) begin
      @(negedge clk_core);
      core_rst_n = 1'b1;
      @(negedge clk_core);
      wait_tap_ready("after the core reset");
    end
    cycles(8);
    read_status("after the reset");
    poll_on = 1'b1;
  endtask

  // FLAG SETTERS
  task automatic error_in_idle(input string what);
    @(negedge clk_core);
    if (state_now() != IDLE) fail($sformatf("%s: state %0d, expected IDLE", what, state_now()));
    send_chip(1'b1, 1'b0);
  endtask

  task automatic check_flag(input bit flag, input string what);
    cycles(2);
    if (flag_tally::expected_flag !== flag)
      fail($sformatf("%s: the rules give error_flag %0b, the scenario wants %0b", what, flag_tally::expected_flag, flag));
    read_status(what);
  endtask

  // SCENARIOS
  task automatic chip_errors();
    // in IDLE
    error_in_idle("chip_first in IDLE");
    check_flag(1'b1, "chip_first in IDLE");
    error_in_idle("chip_first in IDLE, flag set");
    check_flag(1'b1, "chip_first in IDLE, flag set");
    packet(2, "packet after chip_first in IDLE");
    check_flag(1'b0, "normal end");

    // in TAPS
    send_taps(3, "three taps");
    wait_state(TAPS, "three taps");
    send_chip(1'b1, 1'b0);
    check_flag(1'b1, "chip_first in TAPS");
    packet(1, "packet after chip_first in TAPS");
    check_flag(1'b0, "normal end");

    // in BUILD, which runs on to its end
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    cycles(200);
    send_chip(1'b1, 1'b0);
    check_flag(1'b1, "chip_first in BUILD");
    cycles(BUILD_WAIT);
    packet(2, "packet after chip_first in BUILD");
    check_flag(1'b0, "normal end");

    // in READY with chip_last
    packet_ready(8, "taps");
    send_chip(1'b1, 1'b1);
    check_flag(1'b1, "chip_first with chip_last in READY");
    packet(1, "packet after chip_first with chip_last");

    // in RUN
    packet_running(11, "packet to RUN");
    send_chip(1'b1, 1'b0);
    check_flag(1'b1, "chip_first in RUN");
    packet(2, "packet after chip_first in RUN");

    // chip_last off the eighth chip
    packet_ready(8, "taps");
    send_chips(13, 12);
    check_flag(1'b1, "chip_last on chip 12");
    packet(2, "packet after chip_last on chip 12");

    // in FLUSH
    packet_flushing(30, "packet to FLUSH");
    send_chip(1'b1, 1'b0);
    check_flag(1'b1, "chip_first in FLUSH");
    packet(1, "packet after chip_first in FLUSH");
    check_flag(1'b0, "normal end");
  endtask

  // A tap in BUILD, READY or RUN ends the packet and is tap 0 of the next.
  task automatic tap_errors();
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    cycles(300);
    send_tap("tap in BUILD");
    check_flag(1'b1, "tap in BUILD");
    send_taps(7, "rest of the new packet's taps");
    wait_state(READY, "new packet");
    send_chips(16, 15);
    wait_state(IDLE, "new packet");
    check_flag(1'b0, "normal end after the tap in BUILD");

    packet_ready(8, "taps");
    send_tap("tap in READY");
    check_flag(1'b1, "tap in READY");
    packet_ready(7, "rest of the new packet's taps");
    send_chips(8, 7);
    wait_state(IDLE, "new packet");
    check_flag(1'b0, "normal end after the tap in READY");

    packet_running(20, "packet to RUN");
    send_tap("tap in RUN");
    check_flag(1'b1, "tap in RUN");
    packet_ready(7, "rest of the new packet's taps");
    send_chips(16, 15);
    wait_state(IDLE, "new packet");
    check_flag(1'b0, "normal end after the tap in RUN");
  endtask

  // An error chip captured at the edge ahead of the flush's last cycle, so
  // that the sequencer sees it in that cycle.
  task automatic error_in_flush_last();
    packet_flushing(SEARCH_LAST - 1, "packet to FLUSH");
    if (flag_tally::expected_flag) fail("error in the flush's last cycle: flag set before it");
    send_chip(1'b1, 1'b0);
    check_flag(1'b1, "chip_first in the flush's last cycle");
    packet(1, "packet after the error in the flush's last cycle");
  endtask

  task automatic aborts();
    // in IDLE and in TAPS with the flag clear
    write_abort("abort in IDLE");
    wait_abort_taken("abort in IDLE");
    check_flag(1'b0, "abort in IDLE");
    send_taps(4, "four taps");
    wait_state(TAPS, "four taps");
    write_abort("abort in TAPS");
    wait_abort_taken("abort in TAPS");
    check_flag(1'b0, "abort in TAPS");

    // in BUILD and RUN with the flag set
    error_in_idle("flag set for the aborts");
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    write_abort("abort in BUILD");
    wait_abort_taken("abort in BUILD");
    check_flag(1'b1, "abort in BUILD");
    cycles(BUILD_WAIT);
    packet_running(12, "packet to RUN");
    write_abort("abort in RUN");
    wait_abort_taken("abort in RUN");
    check_flag(1'b1, "abort in RUN");
    packet(1, "packet after the aborts");
    check_flag(1'b0, "normal end");
  endtask

  // run_en is held low until an abort is pending and raised with an error
  // chip, so both act at the same enabled edge.
  task automatic abort_with_chip_error(input int state, input string what);
    bit flag;
    @(negedge clk_core);
    if (state_now() != state) fail($sformatf("%s: state %0d, expected %0d", what, state_now(), state));
    flag = flag_tally::expected_flag;
    cycles(CHIP_GAP);
    run_en = 1'b0;
    cycles(4);
    write_abort(what);
    wait_abort_pending(what);
    @(negedge clk_core);
    run_en = 1'b1;
    chip_valid = 1'b1;
    chip_first = 1'b1;
    chip_last = 1'b0;
    @(negedge clk_core);
    chip_valid = 1'b0;
    wait_abort_taken(what);
    check_flag(flag, what);
  endtask

  // With the flag set, run_en is held low from the flush's last cycle until
  // an abort is pending, so the abort meets the normal end.
  task automatic abort_in_flush_last();
    error_in_idle("flag set for the abort in the flush's last cycle");
    packet_flushing(SEARCH_LAST, "packet to FLUSH");
    run_en = 1'b0;
    cycles(4);
    write_abort("abort in the flush's last cycle");
    wait_abort_pending("abort in the flush's last cycle");
    cycles(6);
    run_en = 1'b1;
    wait_abort_taken("abort in the flush's last cycle");
    check_flag(1'b1, "abort in the flush's last cycle");
    packet(1, "packet after the abort in the flush's last cycle");
  endtask

  // RUN ENABLE LOW
  // A tap that would end the packet waits in the buffer while run_en is
  // low, and the normal end waits at the flush's last cycle.
  task automatic run_low_across_set_and_clear();
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    cycles(100);
    run_en = 1'b0;
    cycles(3);
    send_tap("tap in BUILD with run_en low");
    cycles(40);
    check_flag(1'b0, "tap waiting with run_en low");
    run_en = 1'b1;
    check_flag(1'b1, "tap in BUILD after run_en rises");
    packet_ready(7, "rest of the new packet's taps");
    send_chips(8, 7);
    while (!(state_now() == FLUSH && int'(dut.u_sequencer.search_cycle) == SEARCH_LAST)) @(negedge clk_core);
    run_en = 1'b0;
    cycles(40);
    check_flag(1'b1, "normal end waiting with run_en low");
    run_en = 1'b1;
    wait_state(IDLE, "normal end after run_en rises");
    check_flag(1'b0, "normal end after run_en rises");

    // short lows with the flag set and clear
    packet_running(10, "packet with run_en low in RUN");
    run_en = 1'b0;
    cycles(17);
    run_en = 1'b1;
    send_more_chips(5);
    send_chip(1'b0, 1'b1);
    wait_state(IDLE, "packet with run_en low in RUN");
    error_in_idle("flag set for run_en low");
    cycles(3);
    run_en = 1'b0;
    cycles(25);
    run_en = 1'b1;
    check_flag(1'b1, "run_en low with the flag set");
    packet(1, "packet after run_en low");
  endtask

  // TAP WITH ABORT
  // A tap waits in the buffer with run_en low while the abort becomes
  // pending, and both reach the sequencer at the first enabled edge.
  task automatic tap_with_abort_held(input int state, input string what);
    bit flag;
    wait_state(state, what);
    flag = flag_tally::expected_flag;
    cycles(5);
    run_en = 1'b0;
    cycles(3);
    send_tap(what);
    write_abort(what);
    wait_abort_pending(what);
    @(negedge clk_core);
    run_en = 1'b1;
    wait_abort_taken(what);
    check_flag(flag, what);
  endtask

  // With run_en high the tap must enter the buffer at the edge where the
  // abort becomes pending: it is offered when the abort request's rising
  // edge is seen on clk_core, one cycle ahead. Offered one edge later, it is
  // taken at the port at the edge that takes the abort, and the same flush
  // drops it.
  task automatic tap_with_abort_running(input bit at_abort, input string what);
    bit flag;
    flag = flag_tally::expected_flag;
    fork
      write_abort(what);
      begin
        @(negedge clk_core);
        while (dut.u_apb_regs.u_abort_crossing.request_rise !== 1'b1) @(negedge clk_core);
        if (at_abort) @(negedge clk_core);
        if (tap_ready !== 1'b1) fail($sformatf("%s: tap_ready low as the abort arrives", what));
        tap_valid = 1'b1;
        tap_i = 8'(random32());
        tap_q = 8'(random32());
        @(negedge clk_core);
        tap_valid = 1'b0;
      end
    join
    wait_abort_taken(what);
    if (dut.tap_available !== 1'b0) fail($sformatf("%s: a tap is left in the buffer after the abort", what));
    check_flag(flag, what);
  endtask

  always @(posedge clk_core) begin
    if (tap_valid && tap_ready && dut.abort_taken) count(TAP_TAKEN_AT_ABORT);
  end

  task automatic taps_with_aborts();
    // flag clear, run_en held low: BUILD, READY, RUN
    send_taps(8, "taps");
    tap_with_abort_held(BUILD, "tap with abort in BUILD, run_en held");
    cycles(BUILD_WAIT);
    packet_ready(8, "taps");
    tap_with_abort_held(READY, "tap with abort in READY, run_en held");
    packet_running(9, "packet to RUN");
    tap_with_abort_held(RUN, "tap with abort in RUN, run_en held");

    // flag set, run_en held low and high
    error_in_idle("flag set for the taps with aborts");
    packet_ready(8, "taps");
    tap_with_abort_held(READY, "tap with abort in READY, flag set, run_en held");
    packet_ready(8, "taps");
    tap_with_abort_running(1'b0, "tap with abort in READY, flag set, run_en high");
    packet_running(14, "packet to RUN");
    tap_with_abort_running(1'b0, "tap with abort in RUN, flag set, run_en high");
    packet_ready(8, "taps");
    tap_with_abort_running(1'b1, "tap taken at the abort edge in READY, flag set");
    packet(1, "packet after the taps with aborts");
    check_flag(1'b0, "normal end");

    // flag clear, run_en high, and in IDLE, where the tap would start a packet
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    cycles(50);
    tap_with_abort_running(1'b0, "tap with abort in BUILD, run_en high");
    cycles(BUILD_WAIT);
    tap_with_abort_running(1'b0, "tap with abort in IDLE, run_en high");
    packet_running(20, "packet to RUN");
    tap_with_abort_running(1'b1, "tap taken at the abort edge in RUN, flag clear");
    tap_with_abort_running(1'b1, "tap taken at the abort edge in IDLE");
    check_flag(1'b0, "taps with aborts");
  endtask

  task automatic resets();
    // presetn alone, flag set then clear
    error_in_idle("flag set for presetn");
    hold_reset(1'b0, 1'b1);
    check_flag(1'b1, "presetn alone, flag set");
    packet(1, "packet after presetn");
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    hold_reset(1'b0, 1'b1);
    check_flag(1'b0, "presetn alone in BUILD, flag clear");
    wait_state(READY, "build after presetn");
    send_chips(8, 7);
    wait_state(IDLE, "packet after presetn");

    // core reset with the flag set in IDLE and in RUN, clear in BUILD
    error_in_idle("flag set for the core reset");
    hold_reset(1'b1, 1'b0);
    check_flag(1'b0, "core reset, flag set in IDLE");
    error_in_idle("flag set for the core reset in RUN");
    packet_running(12, "packet to RUN");
    hold_reset(1'b1, 1'b0);
    check_flag(1'b0, "core reset, flag set in RUN");
    send_taps(8, "taps");
    wait_state(BUILD, "taps");
    hold_reset(1'b1, 1'b0);
    check_flag(1'b0, "core reset in BUILD, flag clear");

    // both with the flag set
    error_in_idle("flag set for both resets");
    hold_reset(1'b1, 1'b1);
    check_flag(1'b0, "both resets, flag set");
    packet(1, "packet after both resets");
  endtask


  // RANDOM ROUNDS
  // A packet with one disturbance at a random step: an abort, an error chip,
  // a tap, either reset or a low of run_en. The packet goes on after presetn
  // and run_en, and after a tap the new packet is completed.
  localparam int STEP_TAPS = 0;
  localparam int STEP_BUILD = 1;
  localparam int STEP_READY = 2;
  localparam int STEP_RUN = 3;
  localparam int STEP_FLUSH = 4;
  localparam int DO_ABORT = 0;
  localparam int DO_CHIP_ERROR = 1;
  localparam int DO_TAP = 2;
  localparam int DO_CORE_RESET = 3;
  localparam int DO_PRESETN = 4;
  localparam int DO_RUN_LOW = 5;

  task automatic disturb(input int kind, output bit ended);
    int state;
    state = state_now();
    ended = 1'b1;
    case (kind)
      DO_ABORT: begin
        write_abort("random abort");
        wait_abort_taken("random abort");
      end
      DO_CHIP_ERROR: begin
        if (state == RUN && random_below(2) == 0) send_chip(1'b0, 1'b1);
        else send_chip(1'b1, state == READY);
      end
      DO_TAP: begin
        send_tap("random tap");
        send_taps(7, "random tap's packet");
        wait_state(READY, "random tap's packet");
        send_chips(8, 7);
      end
      DO_CORE_RESET: hold_reset(1'b1, 1'b0);
      DO_PRESETN: begin
        hold_reset(1'b0, 1'b1);
        ended = 1'b0;
      end
      default: begin
        @(negedge clk_core);
        run_en = 1'b0;
        cycles(1 + random_below(random_below(2) == 0 ? 4 : 120));
        run_en = 1'b1;
        ended = 1'b0;
      end
    endcase
  endtask

  task automatic settle_round();
    int waited;
    wobble_on = 1'b0;
    run_en = 1'b1;
    waited = 0;
    while (state_now() != IDLE && waited < STATE_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (state_now() != IDLE) begin
      fail($sformatf("random round: state %0d after the disturbance", state_now()));
      $finish;
    end
    cycles(BUILD_WAIT);
  endtask

  task automatic random_round();
    int symbols;
    int step;
    int kind;
    int taps_first;
    int chip_at;
    bit ended;
    symbols = 1 + random_below(3);
    step = random_below(5);
    kind = random_below(6);
    if (step == STEP_TAPS && kind == DO_TAP) kind = DO_ABORT;
    taps_first = step == STEP_TAPS ? 1 + random_below(7) : 8;
    chip_at = random_below(8 * symbols);
    wobble_on = random_below(2) == 0;

    send_taps(taps_first, "random round");
    if (step == STEP_TAPS) begin
      wait_state(TAPS, "random round");
      cycles(random_below(20));
      disturb(kind, ended);
      if (ended) begin
        settle_round();
        return;
      end
      send_taps(8 - taps_first, "random round");
    end

    wait_state(BUILD, "random round");
    if (step == STEP_BUILD) begin
      cycles(random_below(900));
      disturb(kind, ended);
      if (ended) begin
        settle_round();
        return;
      end
    end

    wait_state(READY, "random round");
    if (step == STEP_READY) begin
      cycles(random_below(40));
      disturb(kind, ended);
      if (ended) begin
        settle_round();
        return;
      end
    end

    for (int n = 0; n < 8 * symbols; n++) begin
      send_chip(n == 0, n == 8 * symbols - 1);
      if (step == STEP_RUN && n == chip_at && n < 8 * symbols - 1) begin
        cycles(random_below(12));
        disturb(kind, ended);
        if (ended) begin
          settle_round();
          return;
        end
      end
    end

    if (step == STEP_FLUSH) begin
      chip_at = 40 + random_below(40);
      while (state_now() == FLUSH && int'(dut.u_sequencer.search_cycle) < chip_at) @(negedge clk_core);
      disturb(kind, ended);
    end
    settle_round();
  endtask

  // SUMMARY
  task automatic summary();
    int missing;
    missing = 0;
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      $display("FLAG EVENT %-28s %0d", event_name[kind], event_count[kind]);
    end
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      if (event_count[kind] == 0) begin
        $display("FLAG FAIL %s never reached", event_name[kind]);
        missing++;
      end
    end
    if (!assertions_live) begin
      $display("FLAG FAIL assertions are off in this model (build it with --assert)");
      missing++;
    end
    $display("FLAG SUMMARY edges %0d enabled %0d status_reads %0d tap_with_abort %0d failures %0d missing %0d cycles %0d",
             edges_checked, enabled_edges, status_reads, event_count[TAP_WITH_ABORT], failures, missing, core_edges);
    if (failures == 0 && missing == 0) $display("FLAG PASS");
    else $display("FLAG FAIL");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    skip_tap_abort = $test$plusargs("skip_tap_abort");
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    void'($value$plusargs("rounds=%d", rounds));
    $display("flag rules: seed %0d, clk_core %0.3f ns, %0d random rounds", seed, core_period, rounds);
    if (skip_tap_abort) $display("flag rules: taps with aborts skipped");
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES + 1) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_tap_ready("after start-up");
    poll_on = 1'b1;
    check_flag(1'b0, "after start-up");

    packet(2, "first packet");
    chip_errors();
    tap_errors();
    error_in_flush_last();
    aborts();
    abort_with_chip_error(IDLE, "abort with chip_first in IDLE");
    packet_running(10, "packet to RUN");
    abort_with_chip_error(RUN, "abort with chip_first in RUN");
    abort_in_flush_last();
    run_low_across_set_and_clear();
    if (!skip_tap_abort) taps_with_aborts();
    resets();
    for (int round = 0; round < rounds; round++) random_round();

    pause_polls();
    summary();
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0e6);
    fail("watchdog: the run did not end within 20 ms");
    summary();
    $finish;
  end

endmodule
