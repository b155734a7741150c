// Channel-matched CCK maximum-likelihood demodulator.
module cck_demod #(
  parameter int S = 2
) (
  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        core_rst_n,

  // CHIPS
  input  logic [5:0]  chip_i,
  input  logic [5:0]  chip_q,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic [1:0]  chip_phase,
  input  logic        chip_last,

  // TAPS
  input  logic [7:0]  tap_i,
  input  logic [7:0]  tap_q,
  input  logic        tap_valid,
  output logic        tap_ready,

  // RUN ENABLE AND DECISIONS
  input  logic        run_en,
  output logic [7:0]  dec_data,
  output logic        dec_valid,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // RUN ENABLE
  // Copy 0 serves the west channel units, 1 the array, 2 the search and 3
  // the survivors, the decision and the sequencer.
  logic [3:0] run;

  run_enable u_run_enable (
    .clk    (clk_core),
    .rst_n  (rst_n),
    .run_en (run_en),
    .run    (run)
  );

  // APB REGISTERS
  logic [2:0]  ctrl_shift;
  logic        ctrl_valid;
  logic        abort_pending;
  logic        abort_take;
  logic        abort_taken;
  logic [2:0]  state_code;
  logic        core_idle;
  logic [15:0] packet_count;
  logic [15:0] symbol_count;
  logic [15:0] error_count;
  logic        error_flag;
  logic        tpl_req;
  logic [8:0]  tpl_addr;
  logic        tpl_done;
  logic [31:0] tpl_data;

  // The gated sequencer only acts on edges where its run copy is high.
  assign abort_taken = abort_take && run[3];

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .clk           (clk_core),
    .rst_n         (rst_n),
    .ctrl_shift    (ctrl_shift),
    .ctrl_valid    (ctrl_valid),
    .abort_pending (abort_pending),
    .abort_taken   (abort_taken),
    .status        ({27'd0, error_flag, run[3], state_code}),
    .packet_count  (packet_count),
    .symbol_count  (symbol_count),
    .error_count   (error_count),
    .core_idle     (core_idle),
    .tpl_req       (tpl_req),
    .tpl_addr      (tpl_addr),
    .tpl_done      (tpl_done),
    .tpl_data      (tpl_data)
  );

  // TEMPLATE BUILDER AND MEMORY
  logic         tap_available;
  logic         tap_take;
  logic         tap_first;
  logic         flush;
  logic         build_start;
  logic         build_done;
  logic         wr_en;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;
  logic [83:0]  barker_tail;
  logic         rd_en;
  logic [5:0]   rd_addr;
  logic         head_valid;
  logic [5:0]   head_index;
  logic [95:0]  head;
  logic [17:0]  energy;
  logic         fetch_en;
  logic [1:0]   fetch_index;
  logic [5:0]   fetch_codeword;
  logic [83:0]  fetched_tail;

  // ctrl_valid is cleared by the core reset, so it also stands for the core
  // being out of reset. Taps wait while an abort is pending, because taking
  // the abort empties the buffer.
  logic taps_allowed;

  assign taps_allowed = ctrl_valid && !abort_pending;

  template_builder u_template_builder (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .run           (run[0]),
    .scan_en       (scan_en),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .taps_allowed  (taps_allowed),
    .tap_available (tap_available),
    .tap_take      (tap_take),
    .tap_first     (tap_first),
    .flush         (flush),
    .shift         (ctrl_shift),
    .build_start   (build_start),
    .build_done    (build_done),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .barker_tail   (barker_tail)
  );

  template_memory u_template_memory (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .run        (run[0]),
    .scan_en    (scan_en),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .head_valid (head_valid),
    .head_index (head_index),
    .head       (head),
    .energy     (energy),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_codeword),
    .tail       (fetched_tail),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .tpl_req    (tpl_req),
    .tpl_addr   (tpl_addr),
    .tpl_done   (tpl_done),
    .tpl_data   (tpl_data)
  );

  // CHIP WINDOW
  logic             chip_present;
  logic             chip_start;
  logic             chip_end;
  logic [1:0]       start_phase;
  logic             symbol_end;
  logic             window_load;
  logic             window_start;
  logic             y_load;
  logic [S*2-1:0]   survivor_rotation;
  logic [S*84-1:0]  survivor_tail;
  logic [S*112-1:0] y;

  chip_window #(
    .S (S)
  ) u_chip_window (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .run               (run[0]),
    .scan_en           (scan_en),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .chip_valid        (chip_valid),
    .chip_first        (chip_first),
    .chip_phase        (chip_phase),
    .chip_last         (chip_last),
    .chip_present      (chip_present),
    .chip_start        (chip_start),
    .chip_end          (chip_end),
    .start_phase       (start_phase),
    .symbol_end        (symbol_end),
    .window_load       (window_load),
    .window_start      (window_start),
    .y_load            (y_load),
    .survivor_rotation (survivor_rotation),
    .survivor_tail     (survivor_tail),
    .y                 (y)
  );

  // CORRELATOR ARRAY
  logic            corr_valid;
  logic [5:0]      corr_index;
  logic [17:0]     corr_energy;
  logic [S*34-1:0] corr;

  correlator_array #(
    .S (S)
  ) u_correlator_array (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .run        (run[1]),
    .scan_en    (scan_en),
    .in_valid   (head_valid),
    .in_index   (head_index),
    .in_head    (head),
    .in_energy  (energy),
    .y          (y),
    .out_valid  (corr_valid),
    .out_index  (corr_index),
    .out_energy (corr_energy),
    .out_corr   (corr)
  );

  // SEARCH
  logic [S*20-1:0]   path_metric;
  logic [S-1:0]      survivor_valid;
  logic              metric_valid;
  logic [5:0]        metric_index;
  logic [4*S*20-1:0] metric;
  logic [4*S-1:0]    candidate_valid;
  logic [4*S*2-1:0]  candidate_rank;
  logic              best_clear;
  logic [S-1:0]      best_valid;
  logic [S*20-1:0]   best_metric;
  logic [S*6-1:0]    best_codeword;
  logic [S*2-1:0]    best_survivor;
  logic [S*2-1:0]    best_rotation;

  metric_unit #(
    .S (S)
  ) u_metric_unit (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .run            (run[2]),
    .scan_en        (scan_en),
    .in_valid       (corr_valid),
    .in_index       (corr_index),
    .in_energy      (corr_energy),
    .in_corr        (corr),
    .path_metric    (path_metric),
    .survivor_valid (survivor_valid),
    .out_valid      (metric_valid),
    .out_index      (metric_index),
    .out_metric     (metric),
    .out_cand_valid (candidate_valid),
    .out_rank       (candidate_rank)
  );

  best_select #(
    .S (S)
  ) u_best_select (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .run           (run[2]),
    .scan_en       (scan_en),
    .in_valid      (metric_valid),
    .in_index      (metric_index),
    .in_metric     (metric),
    .in_cand_valid (candidate_valid),
    .in_rank       (candidate_rank),
    .clear         (best_clear),
    .best_valid    (best_valid),
    .best_metric   (best_metric),
    .best_codeword (best_codeword),
    .best_survivor (best_survivor),
    .best_rotation (best_rotation)
  );

  // SURVIVORS
  logic           survivor_start;
  logic           survivor_update;
  logic           tail_load;
  logic [1:0]     tail_index;
  logic [S*6-1:0] survivor_codeword;
  logic [S*2-1:0] survivor_phase;

  survivor_store #(
    .S (S)
  ) u_survivor_store (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .run               (run[3]),
    .scan_en           (scan_en),
    .start             (survivor_start),
    .start_phase       (start_phase),
    .barker_tail       (barker_tail),
    .update            (survivor_update),
    .best_valid        (best_valid),
    .best_metric       (best_metric),
    .best_codeword     (best_codeword),
    .best_survivor     (best_survivor),
    .best_rotation     (best_rotation),
    .fetch_index       (fetch_index),
    .fetch_codeword    (fetch_codeword),
    .tail_load         (tail_load),
    .tail_index        (tail_index),
    .fetched_tail      (fetched_tail),
    .survivor_valid    (survivor_valid),
    .path_metric       (path_metric),
    .survivor_codeword (survivor_codeword),
    .survivor_rotation (survivor_rotation),
    .survivor_phase    (survivor_phase),
    .survivor_tail     (survivor_tail)
  );

  // DECISIONS
  logic decide;
  logic decide_last;
  logic decide_odd;
  logic emit;

  decision_unit #(
    .S (S)
  ) u_decision_unit (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .run               (run[3]),
    .scan_en           (scan_en),
    .decide            (decide),
    .decide_last       (decide_last),
    .decide_odd        (decide_odd),
    .emit              (emit),
    .parent_index      (best_survivor[1:0]),
    .survivor_codeword (survivor_codeword),
    .survivor_rotation (survivor_rotation),
    .survivor_phase    (survivor_phase),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid)
  );

  // SEQUENCER
  sequencer #(
    .S (S)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .run             (run[3]),
    .scan_en         (scan_en),
    .abort_pending   (abort_pending),
    .abort_take      (abort_take),
    .tap_available   (tap_available),
    .tap_take        (tap_take),
    .tap_first       (tap_first),
    .flush           (flush),
    .build_start     (build_start),
    .build_done      (build_done),
    .chip_present    (chip_present),
    .chip_start      (chip_start),
    .chip_end        (chip_end),
    .symbol_end      (symbol_end),
    .window_load     (window_load),
    .window_start    (window_start),
    .y_load          (y_load),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .best_clear      (best_clear),
    .survivor_start  (survivor_start),
    .survivor_update (survivor_update),
    .fetch_en        (fetch_en),
    .fetch_index     (fetch_index),
    .tail_load       (tail_load),
    .tail_index      (tail_index),
    .decide          (decide),
    .decide_last     (decide_last),
    .decide_odd      (decide_odd),
    .emit            (emit),
    .state_code      (state_code),
    .core_idle       (core_idle),
    .packet_count    (packet_count),
    .symbol_count    (symbol_count),
    .error_count     (error_count),
    .error_flag      (error_flag)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
