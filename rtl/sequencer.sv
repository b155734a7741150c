// Packet states, search schedule and event counters.
module sequencer #(
  parameter int S = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        scan_en,

  // ABORT
  input  logic        abort_pending,
  output logic        abort_take,

  // TAPS AND BUILD
  input  logic        tap_available,
  output logic        tap_take,
  output logic        tap_first,
  output logic        flush,
  output logic        build_start,
  input  logic        build_done,

  // CHIPS
  input  logic        chip_present,
  input  logic        chip_start,
  input  logic        chip_end,
  input  logic        symbol_end,
  output logic        window_load,
  output logic        window_start,
  output logic        y_load,

  // SEARCH
  output logic        rd_en,
  output logic [5:0]  rd_addr,
  output logic        best_clear,

  // SURVIVORS
  output logic        survivor_start,
  output logic        survivor_update,
  output logic        fetch_en,
  output logic [1:0]  fetch_index,
  output logic        tail_load,
  output logic [1:0]  tail_index,

  // DECISIONS
  output logic        decide,
  output logic        decide_last,
  output logic        decide_odd,
  output logic        emit,

  // STATUS
  output logic [2:0]  state_code,
  output logic        core_idle,
  output logic [15:0] packet_count,
  output logic [15:0] symbol_count,
  output logic [15:0] error_count,
  output logic        error_flag      // an error since the last normal end
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    TAPS  = 3'd1,
    BUILD = 3'd2,
    READY = 3'd3,
    RUN   = 3'd4,
    FLUSH = 3'd5
  } packet_state_t;

  // search cycles, counted from the edge that captured the eighth chip
  localparam logic [6:0] CYCLE_FIRST   = 7'd1;
  localparam logic [6:0] CYCLE_READ    = 7'd63;   // last cycle that issues a template address
  localparam logic [6:0] CYCLE_UPDATE  = 7'd73;
  localparam logic [6:0] CYCLE_EMIT    = 7'd74;
  localparam logic [6:0] CYCLE_LAST    = 7'd75;   // FLUSH, last decision leaves at the next edge
  localparam logic [6:0] CYCLE_FETCH   = 7'd74;
  localparam logic [6:0] CYCLE_LOAD    = 7'd77;
  localparam logic [6:0] CYCLE_END     = CYCLE_LOAD + 7'(S) - 7'd1;

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  packet_state_t state;
  logic [2:0]    tap_count;
  logic [6:0]    search_cycle;
  logic          symbol_seen;     // a symbol of this packet has been searched
  logic          symbol_odd;      // the symbol in search is odd-numbered

  // EVENTS
  // Every event below acts at the next enabled edge. An abort wins over all
  // of them, and a tap in BUILD, READY or RUN wins over a chip error.
  logic taps_state;
  logic tap_error;
  logic chip_error;
  logic packet_start;
  logic packet_error;
  logic packet_end;
  logic tap_next;
  logic search_start;
  logic last_symbol;

  assign taps_state   = state == BUILD || state == READY || state == RUN;
  assign tap_error    = tap_available && taps_state;
  assign chip_error   = (chip_start && state != READY)
                     || (chip_start && chip_end)
                     || (chip_end && !symbol_end && state == RUN);

  assign abort_take   = abort_pending;
  assign flush        = abort_pending;
  assign packet_start = !abort_pending && tap_available && (state == IDLE || taps_state);
  assign packet_error = !abort_pending && (tap_error || chip_error);
  assign packet_end   = abort_pending || packet_start || packet_error;
  assign tap_next     = !packet_end && tap_available && state == TAPS;
  assign tap_take     = packet_start || tap_next;
  assign tap_first    = packet_start;

  assign window_start = !packet_end && chip_start && state == READY;
  assign window_load  = window_start || (!packet_end && chip_present && state == RUN);
  assign search_start = !packet_end && symbol_end && state == RUN;
  assign last_symbol  = state == FLUSH;

  // PACKET STATE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      tap_count   <= 3'd0;
      build_start <= 1'b0;
    end else begin
      build_start <= tap_next && tap_count == 3'd7;
      if (packet_start) begin
        tap_count <= 3'd1;
      end else if (tap_next) begin
        tap_count <= tap_count + 3'd1;
      end

      if (abort_pending || packet_error && !packet_start) begin
        state <= IDLE;
      end else if (packet_start) begin
        state <= TAPS;
      end else begin
        case (state)
          TAPS: begin
            if (tap_next && tap_count == 3'd7) begin
              state <= BUILD;
            end
          end
          BUILD: begin
            if (build_done) begin
              state <= READY;
            end
          end
          READY: begin
            if (window_start) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (search_start && chip_end) begin
              state <= FLUSH;
            end
          end
          FLUSH: begin
            if (search_cycle == CYCLE_LAST) begin
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // SEARCH SCHEDULE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycle <= 7'd0;
      symbol_seen  <= 1'b0;
      symbol_odd   <= 1'b0;
    end else begin
      if (packet_end) begin
        search_cycle <= 7'd0;
      end else if (search_start) begin
        search_cycle <= CYCLE_FIRST;
      end else if (search_cycle == CYCLE_END || (last_symbol && search_cycle == CYCLE_LAST)) begin
        search_cycle <= 7'd0;
      end else if (search_cycle != 7'd0) begin
        search_cycle <= search_cycle + 7'd1;
      end

      if (window_start) begin
        symbol_seen <= 1'b0;
        symbol_odd  <= 1'b0;
      end else if (search_cycle == CYCLE_EMIT) begin
        symbol_seen <= 1'b1;
        symbol_odd  <= !symbol_odd;
      end
    end
  end

  assign y_load     = search_cycle == CYCLE_FIRST;
  assign best_clear = search_cycle == CYCLE_FIRST;
  assign rd_en      = search_start || (search_cycle >= CYCLE_FIRST && search_cycle <= CYCLE_READ);
  assign rd_addr    = search_start ? 6'd0 : search_cycle[5:0];

  // SURVIVORS
  // The tails are fetched only while another symbol can follow.
  logic [6:0] fetch_offset;
  logic [6:0] load_offset;

  assign fetch_offset    = search_cycle - CYCLE_FETCH;
  assign load_offset     = search_cycle - CYCLE_LOAD;
  assign survivor_start  = window_start;
  assign survivor_update = search_cycle == CYCLE_UPDATE;
  assign fetch_en        = state == RUN && search_cycle >= CYCLE_FETCH && fetch_offset < 7'(S);
  assign fetch_index     = fetch_offset[1:0];
  assign tail_load       = state == RUN && search_cycle >= CYCLE_LOAD && load_offset < 7'(S);
  assign tail_index      = load_offset[1:0];

  // DECISIONS
  // Symbol k - 1 is decoded at cycle 74 from the parent of new survivor 0.
  // After the last symbol, that symbol itself follows one cycle later.
  assign decide_last = search_cycle == CYCLE_EMIT;
  assign decide      = (search_cycle == CYCLE_UPDATE && symbol_seen) || (decide_last && last_symbol);
  assign decide_odd  = decide_last ? symbol_odd : !symbol_odd;
  assign emit        = !packet_end && ((search_cycle == CYCLE_EMIT && symbol_seen)
                                    || (search_cycle == CYCLE_LAST && last_symbol));

  // COUNTERS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= 16'd0;
      symbol_count <= 16'd0;
      error_count  <= 16'd0;
    end else begin
      if (packet_start) begin
        packet_count <= packet_count + 16'd1;
      end
      if (emit) begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (packet_error) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // ERROR FLAG
  // Set by every event that error_count counts, cleared at the enabled edge
  // at which the packet's last decision leaves after its flush (its normal
  // end). It holds through an abort and with run low; rst_n clears it.
  logic normal_end;

  assign normal_end = emit && search_cycle == CYCLE_LAST && last_symbol;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (packet_error) begin
      error_flag <= 1'b1;
    end else if (normal_end) begin
      error_flag <= 1'b0;
    end
  end

  assign state_code = state;
  assign core_idle  = state == IDLE;

endmodule
