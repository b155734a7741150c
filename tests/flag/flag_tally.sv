`timescale 1ns/1ps

package flag_tally;

  typedef enum int {
    TAP_IN_BUILD,
    TAP_IN_READY,
    TAP_IN_RUN,
    FIRST_IN_IDLE,
    FIRST_IN_TAPS,
    FIRST_IN_BUILD,
    FIRST_IN_RUN,
    FIRST_IN_FLUSH,
    FIRST_WITH_LAST,
    LAST_OFF_EIGHTH,
    ERROR_ON_SET_FLAG,
    NORMAL_END,
    NORMAL_END_CLEARS,
    ERROR_IN_FLUSH_LAST,
    ABORT,
    ABORT_ON_SET_FLAG,
    ABORT_IN_FLUSH_LAST,
    ABORT_WITH_CHIP_ERROR,
    TAP_WITH_ABORT,
    TAP_WITH_ABORT_ON_SET_FLAG,
    TAP_TAKEN_AT_ABORT,
    RUN_LOW_FLAG_SET,
    RUN_LOW_FLAG_CLEAR,
    RUN_LOW_SET_WAITS,
    RUN_LOW_CLEAR_WAITS,
    CORE_RESET_FLAG_SET,
    CORE_RESET_FLAG_CLEAR,
    PRESETN_FLAG_SET,
    PRESETN_FLAG_CLEAR,
    STATUS_READ_SET,
    STATUS_READ_CLEAR,
    EVENT_KINDS
  } event_t;

  // reached at least once, or the run fails
  const string event_name [EVENT_KINDS] = '{
    "tap_in_build",
    "tap_in_ready",
    "tap_in_run",
    "chip_first_in_idle",
    "chip_first_in_taps",
    "chip_first_in_build",
    "chip_first_in_run",
    "chip_first_in_flush",
    "chip_first_with_chip_last",
    "chip_last_off_eighth",
    "error_on_set_flag",
    "normal_end",
    "normal_end_clears_flag",
    "error_in_flush_last_cycle",
    "abort",
    "abort_on_set_flag",
    "abort_in_flush_last_cycle",
    "abort_with_chip_error",
    "tap_with_abort",
    "tap_with_abort_on_set_flag",
    "tap_taken_at_abort_edge",
    "run_low_edges_flag_set",
    "run_low_edges_flag_clear",
    "run_low_edges_set_waiting",
    "run_low_edges_clear_waiting",
    "core_reset_flag_set",
    "core_reset_flag_clear",
    "presetn_alone_flag_set",
    "presetn_alone_flag_clear",
    "status_reads_flag_set",
    "status_reads_flag_clear"
  };

  int event_count [EVENT_KINDS];
  int failures = 0;
  longint edges_checked = 0;
  longint enabled_edges = 0;
  bit assertions_live = 1'b0;
  logic expected_flag;             // the rules' flag, copied for the STATUS check

  function automatic void count(input event_t kind);
    event_count[kind]++;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("FLAG FAIL t=%0.3fns %s", $realtime, message);
    if (failures >= 20) begin
      $display("FLAG FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

endpackage
