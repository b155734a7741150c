`timescale 1ns/1ps

module flag_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        run,
  input logic        abort_pending,
  input logic        tap_available,
  input logic        chip_start,
  input logic        chip_end,
  input logic        symbol_end,
  input logic        emit,
  input logic [2:0]  state_code,
  input logic [15:0] error_count,
  input logic        error_flag
);

  import flag_tally::*;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] TAPS  = 3'd1;
  localparam logic [2:0] BUILD = 3'd2;
  localparam logic [2:0] READY = 3'd3;
  localparam logic [2:0] RUN   = 3'd4;
  localparam logic [2:0] FLUSH = 3'd5;
  localparam int FLUSH_LAST = 75;      // enabled edges in FLUSH, the last one the normal end

  // EVENTS AT THE COMING EDGE
  logic tap_in_packet;
  logic first_outside_ready;
  logic first_with_last;
  logic last_off_eighth;
  logic error_event;
  logic flush_last;
  int   flush_edges;                   // enabled edges in FLUSH before the coming one

  assign tap_in_packet       = tap_available && (state_code == BUILD || state_code == READY || state_code == RUN);
  assign first_outside_ready = chip_start && state_code != READY;
  assign first_with_last     = chip_start && chip_end;
  assign last_off_eighth     = chip_end && !symbol_end && state_code == RUN;
  assign error_event         = tap_in_packet || first_outside_ready || first_with_last || last_off_eighth;
  assign flush_last          = state_code == FLUSH && flush_edges == FLUSH_LAST - 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_edges <= 0;
    end else if (run) begin
      flush_edges <= state_code == FLUSH ? flush_edges + 1 : 0;
    end
  end

  // EXPECTED FLAG AND COUNT
  // At an enabled edge an abort leaves the flag as it is, an error sets it
  // and the flush's last cycle clears it, in that order of precedence.
  logic        expected_flag;
  logic [15:0] expected_errors;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_flag   <= 1'b0;
      expected_errors <= 16'd0;
    end else if (run && !abort_pending) begin
      if (error_event) begin
        expected_flag   <= 1'b1;
        expected_errors <= expected_errors + 16'd1;
      end else if (flush_last) begin
        expected_flag <= 1'b0;
      end
    end
  end

  always_comb flag_tally::expected_flag = expected_flag;

  // CHECKS
  // Concurrent checks sample before the edge, so each judges what the edge
  // before it left behind. A flag that differs is reported at the first edge
  // of each difference only, so that one fault does not fill the log.
  a_flag: assert property (@(posedge clk) error_flag == expected_flag || $past(error_flag != expected_flag))
    else fail($sformatf("error_flag %0b, expected %0b (state %0d, run %0b)", $sampled(error_flag),
                        $sampled(expected_flag), $sampled(state_code), $sampled(run)));

  a_reset: assert property (@(posedge clk) !rst_n |-> !error_flag)
    else fail("error_flag 1 while the core reset is asserted");

  a_count: assert property (@(posedge clk) error_count == expected_errors)
    else fail($sformatf("error_count %0d, expected %0d: the events differ from those that ERRORS counts",
                        $sampled(error_count), $sampled(expected_errors)));

  a_last_decision: assert property (@(posedge clk) disable iff (!rst_n)
                                    run && flush_last && !abort_pending && !error_event |-> emit)
    else fail("no decision leaves in the flush's last cycle");

  a_flush_length: assert property (@(posedge clk) disable iff (!rst_n) state_code == FLUSH |-> flush_edges < FLUSH_LAST)
    else fail($sformatf("FLUSH outlasts %0d enabled edges", FLUSH_LAST));

  // This assertion fails on purpose: its action runs only in a model built
  // with assertions, and the summary refuses a model without them.
  initial begin
    assert (1'b0) else flag_tally::assertions_live = 1'b1;
  end

  // EVENT COUNTS
  always @(posedge clk) begin
    if (rst_n) begin
      edges_checked++;
      if (run) begin
        enabled_edges++;
        if (abort_pending) begin
          count(ABORT);
          if (expected_flag) count(ABORT_ON_SET_FLAG);
          if (flush_last) count(ABORT_IN_FLUSH_LAST);
          if (first_outside_ready || first_with_last || last_off_eighth) count(ABORT_WITH_CHIP_ERROR);
          if (tap_in_packet) count(TAP_WITH_ABORT);
          if (tap_in_packet && expected_flag) count(TAP_WITH_ABORT_ON_SET_FLAG);
        end else begin
          if (tap_in_packet && state_code == BUILD) count(TAP_IN_BUILD);
          if (tap_in_packet && state_code == READY) count(TAP_IN_READY);
          if (tap_in_packet && state_code == RUN) count(TAP_IN_RUN);
          if (first_outside_ready && state_code == IDLE) count(FIRST_IN_IDLE);
          if (first_outside_ready && state_code == TAPS) count(FIRST_IN_TAPS);
          if (first_outside_ready && state_code == BUILD) count(FIRST_IN_BUILD);
          if (first_outside_ready && state_code == RUN) count(FIRST_IN_RUN);
          if (first_outside_ready && state_code == FLUSH) count(FIRST_IN_FLUSH);
          if (first_with_last && state_code == READY) count(FIRST_WITH_LAST);
          if (last_off_eighth) count(LAST_OFF_EIGHTH);
          if (error_event && expected_flag) count(ERROR_ON_SET_FLAG);
          if (error_event && flush_last) count(ERROR_IN_FLUSH_LAST);
          if (!error_event && flush_last) count(NORMAL_END);
          if (!error_event && flush_last && expected_flag) count(NORMAL_END_CLEARS);
        end
      end else begin
        count(expected_flag ? RUN_LOW_FLAG_SET : RUN_LOW_FLAG_CLEAR);
        if (!abort_pending && error_event && !expected_flag) count(RUN_LOW_SET_WAITS);
        if (!abort_pending && !error_event && flush_last && expected_flag) count(RUN_LOW_CLEAR_WAITS);
      end
    end
  end

  always @(negedge rst_n) begin
    count(expected_flag ? CORE_RESET_FLAG_SET : CORE_RESET_FLAG_CLEAR);
  end

endmodule

bind sequencer flag_rules u_flag_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .run           (run),
  .abort_pending (abort_pending),
  .tap_available (tap_available),
  .chip_start    (chip_start),
  .chip_end      (chip_end),
  .symbol_end    (symbol_end),
  .emit          (emit),
  .state_code    (state_code),
  .error_count   (error_count),
  .error_flag    (error_flag)
);
