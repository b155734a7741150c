`timescale 1ns/1ps

module cck_demod_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_ABORT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PACKETS = 12'h00C;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h800;

  // PACKET STATES
  localparam int IDLE = 0;
  localparam int TAPS = 1;
  localparam int BUILD = 2;
  localparam int READY = 3;
  localparam int RUN = 4;
  localparam int FLUSH = 5;

  // LIMITS
  localparam int LEAD = 1200;            // enabled cycles from the last tap to chip_first
  localparam int BUILD_LIMIT = 1100;
  localparam int CHIP_GAP = 13;
  localparam int DECISION_CYCLE = 75;
  localparam int SYMBOL_LIMIT = 104;
  localparam int LATENCY_LIMIT = 80;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int ABORT_SLACK = 10;       // clk_core cycles from the ABORT write to the abort taken
  localparam real RESET_NS = 200.0;      // 8 pclk cycles
  localparam int RESET_CORE_CYCLES = 28;
  localparam int RESET_PCLK_CYCLES = 8;

  // TABLE SIZES
  localparam int VECTOR_WORDS = 32768;
  localparam int RING = 4096;
  localparam int TAGS = 1024;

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

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period = 6.993;
  longint watchdog_cycles = 400000;
  int failures = 0;
  bit checks_on = 1'b0;

  // CLOCKS
  // The two halves are rounded to the 1 ps time precision so that they add up
  // to the exact period.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(high) clk_core = 1'b1;
      #(core_period - high) clk_core = 1'b0;
    end
  end

  // pclk starts at an odd offset and its period drifts by a few ps, so the two
  // clocks slide past each other in every possible phase.
  initial begin
    int step;
    real half;
    step = 0;
    #3.7183;
    forever begin
      half = 12.5 + 0.003 * real'((step % 2000) < 1000 ? (step % 1000) - 500 : 500 - (step % 1000)) / 500.0;
      #(half) pclk = ~pclk;
      step++;
    end
  end

  longint core_edge = 0;   // rising edges of clk_core so far
  longint pclk_edges = 0;

  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // FAILURES
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL t=%0.1fns %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // TEST VECTORS
  logic [31:0] vectors [0:VECTOR_WORDS-1];
  int packet_total = 0;
  int tie_first = 0;             // first packet of the directed file
  int file_survivors = 0;
  int symbols_of [0:63];
  int phase_of [0:63];
  int shift_of [0:63];
  int header_of [0:63];
  int taps_at [0:63];
  int header_at [0:63];
  int chips_at [0:63];
  int decisions_at [0:63];
  int window_at [0:63];

  task automatic load_vectors();
    int position;
    for (int i = 0; i < VECTOR_WORDS; i++) vectors[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/packets.hex", vectors);
    if (vectors[0] !== 32'hCCD0_0001) begin
      fail($sformatf("tests/cases/packets.hex: format code %08h, expected ccd00001", vectors[0]));
      $finish;
    end
    packet_total = int'(vectors[1]);
    file_survivors = int'(vectors[2]);
    if (packet_total < 20 || packet_total > 64) begin
      fail($sformatf("tests/cases/packets.hex holds %0d packets, the runs need packets 0 to 19", packet_total));
      $finish;
    end
    position = 3;
    for (int p = 0; p < packet_total; p++) begin
      symbols_of[p] = int'(vectors[position]);
      phase_of[p] = int'(vectors[position + 1][1:0]);
      shift_of[p] = int'(vectors[position + 2][2:0]);
      header_of[p] = int'(vectors[position + 3]);
      taps_at[p] = position + 4;
      header_at[p] = taps_at[p] + 8;
      chips_at[p] = header_at[p] + header_of[p];
      decisions_at[p] = chips_at[p] + 8 * symbols_of[p];
      window_at[p] = decisions_at[p] + symbols_of[p];
      position = window_at[p] + 512;
      if (symbols_of[p] < 1 || symbols_of[p] > 64 || position > VECTOR_WORDS) begin
        fail($sformatf("tests/cases/packets.hex: packet %0d does not parse", p));
        $finish;
      end
    end
    if (position < VECTOR_WORDS && vectors[position] !== 32'hFFFF_FFFF) begin
      fail("tests/cases/packets.hex: words after the last packet");
      $finish;
    end

    // directed packets, appended from their own file
    tie_first = packet_total;
    $readmemh("tests/cases/survivor_ties.hex", vectors, position);
    if (vectors[position] !== 32'hCCD0_0001 || int'(vectors[position + 2]) != file_survivors
        || vectors[position + 1] < 1 || int'(vectors[position + 1]) + packet_total > 64) begin
      fail("tests/cases/survivor_ties.hex: bad header");
      $finish;
    end
    packet_total += int'(vectors[position + 1]);
    position += 3;
    for (int p = tie_first; p < packet_total; p++) begin
      symbols_of[p] = int'(vectors[position]);
      phase_of[p] = int'(vectors[position + 1][1:0]);
      shift_of[p] = int'(vectors[position + 2][2:0]);
      header_of[p] = int'(vectors[position + 3]);
      taps_at[p] = position + 4;
      header_at[p] = taps_at[p] + 8;
      chips_at[p] = header_at[p] + header_of[p];
      decisions_at[p] = chips_at[p] + 8 * symbols_of[p];
      window_at[p] = decisions_at[p] + symbols_of[p];
      position = window_at[p] + 512;
      if (symbols_of[p] < 1 || symbols_of[p] > 64 || position > VECTOR_WORDS) begin
        fail($sformatf("tests/cases/survivor_ties.hex: packet %0d does not parse", p));
        $finish;
      end
    end
    if (position < VECTOR_WORDS && vectors[position] !== 32'hFFFF_FFFF) begin
      fail("tests/cases/survivor_ties.hex: words after the last packet");
      $finish;
    end
    $display("vectors: %0d packets (%0d directed), %0d words, expectations for S = %0d",
             packet_total, packet_total - tie_first, position, file_survivors);
  endtask

  function automatic logic [127:0] packet_taps(input int p);
    logic [127:0] taps;
    for (int l = 0; l < 8; l++) taps[16 * l +: 16] = vectors[taps_at[p] + l][15:0];
    return taps;
  endfunction

  // TEMPLATE ARITHMETIC
  // Used to tell the template shift of a packet from its templates, and checked
  // against every packet's expected template window before any run starts.
  function automatic int rotate_re(input int re, input int im, input int a);
    case (a & 3)
      0: return re;
      1: return -im;
      2: return -re;
      default: return im;
    endcase
  endfunction

  function automatic int rotate_im(input int re, input int im, input int a);
    case (a & 3)
      0: return im;
      1: return re;
      2: return -im;
      default: return -re;
    endcase
  endfunction

  function automatic int quantize(input int value, input int shift);
    int magnitude;
    int half;
    int result;
    magnitude = value < 0 ? -value : value;
    half = shift > 0 ? (1 << (shift - 1)) : 0;
    result = (magnitude + half) >>> shift;
    if (value < 0) result = -result;
    if (result > 31) result = 31;
    if (result < -32) result = -32;
    return result;
  endfunction

  // {M3, M2, M1, M0} at address c
  function automatic logic [255:0] model_codeword(input logic [127:0] taps, input int shift, input int c);
    int a [0:7];
    int sample_re [0:14];
    int sample_im [0:14];
    int sum_re;
    int sum_im;
    int tap_re;
    int tap_im;
    int energy;
    logic [11:0] field [0:14];
    logic [63:0] m0;
    logic [63:0] m1;
    logic [63:0] m2;
    logic [63:0] m3;
    a[0] = (c >> 4) + ((c >> 2) & 3) + (c & 3);
    a[1] = ((c >> 2) & 3) + (c & 3);
    a[2] = (c >> 4) + (c & 3);
    a[3] = (c & 3) + 2;
    a[4] = (c >> 4) + ((c >> 2) & 3);
    a[5] = (c >> 2) & 3;
    a[6] = (c >> 4) + 2;
    a[7] = 0;
    energy = 0;
    for (int n = 0; n < 15; n++) begin
      sum_re = 0;
      sum_im = 0;
      for (int l = 0; l < 8; l++) begin
        if (n - l >= 0 && n - l <= 7) begin
          tap_re = int'($signed(taps[16 * l + 8 +: 8]));
          tap_im = int'($signed(taps[16 * l +: 8]));
          sum_re += rotate_re(tap_re, tap_im, a[n - l]);
          sum_im += rotate_im(tap_re, tap_im, a[n - l]);
        end
      end
      sample_re[n] = quantize(sum_re, shift);
      sample_im[n] = quantize(sum_im, shift);
      field[n] = {6'(sample_re[n]), 6'(sample_im[n])};
      if (n < 8) energy += sample_re[n] * sample_re[n] + sample_im[n] * sample_im[n];
    end
    m0 = {field[0], field[1], field[2], field[3], 16'h0};
    m1 = {field[4], field[5], field[6], field[7], 16'h0};
    m2 = {18'(energy), field[8], field[9], field[10], 10'h0};
    m3 = {field[11], field[12], field[13], field[14], 16'h0};
    return {m3, m2, m1, m0};
  endfunction

  function automatic logic [31:0] window_word(input logic [255:0] words, input int w);
    return words[32 * w +: 32];
  endfunction

  task automatic check_template_model();
    logic [255:0] words;
    for (int p = 0; p < packet_total; p++) begin
      for (int c = 0; c < 64; c++) begin
        words = model_codeword(packet_taps(p), shift_of[p], c);
        for (int w = 0; w < 8; w++) begin
          if (window_word(words, w) !== vectors[window_at[p] + 8 * c + w]) begin
            fail($sformatf("testbench template arithmetic differs from the vectors at packet %0d codeword %0d word %0d", p, c, w));
            return;
          end
        end
      end
    end
  endtask

  // QUEUES
  typedef struct {
    int id;
    int tag;
    logic [11:0] data;
    logic first;
    logic [1:0] phase;
    logic last;
    int after_tap;      // tap id that must have transferred first
    int lead;           // enabled cycles after the last tap, 0 for none
    bit eighth;
    int error_slack;    // this chip is an error and ends its packet
  } chip_entry_t;

  typedef struct {
    int id;
    int tag;
    logic [15:0] data;
    int after_chip;     // chip id that must have been sent first
    int delay;          // cycles after the previous transfer
    bit starts;         // tap 0 of a packet
    int ends_tag;       // packet that this transfer ends with an error
  } tap_entry_t;

  typedef struct {
    int tag;
    int packet;
    int symbol;
    logic [7:0] data;
    int ref_chip;       // chip whose capture starts the latency count
    int latency;
    bit single;
  } decision_entry_t;

  chip_entry_t chip_queue [$];
  tap_entry_t tap_queue [$];
  decision_entry_t expect_queue [$];

  int next_chip_id = 1;
  int next_tap_id = 1;
  int last_sent_chip = 0;
  int last_tap = 0;
  longint last_tap_edge = 0;

  // packet tags
  int tag_count = 0;
  int tag_symbols [0:TAGS-1];
  int tag_packet [0:TAGS-1];
  int tag_first_chip [0:TAGS-1];
  int tag_last_chip [0:TAGS-1];
  int tag_last_tap [0:TAGS-1];
  int tag_decided [0:TAGS-1];
  longint tag_decision_edge [0:TAGS-1];
  longint cut_after [0:TAGS-1];         // no decision of the packet after this edge
  longint cut_lo_enabled [0:TAGS-1];    // decisions due before this count must have come

  // chip capture record
  int chip_id_at [0:RING-1];
  longint chip_edge_at [0:RING-1];
  longint chip_enabled_at [0:RING-1];
  realtime chip_time_at [0:RING-1];

  // bench counts of what the counters must show
  int exp_packets = 0;
  int exp_errors = 0;
  int decisions_seen = 0;               // since the last core reset
  int decisions_total = 0;
  // counts by edge, for reads that meet an event
  int packets_by_edge [0:63];
  int errors_by_edge [0:63];
  int symbols_by_edge [0:63];

  // STATUS ERROR FLAG
  // Each event that sets or clears the flag acts somewhere in a window of
  // enabled edges. The bench keeps, for every clk_core edge, the values that
  // the flag may hold there, and a STATUS read must return one of the values
  // of the edges that it spans.
  localparam int FLAG_RING = 256;
  typedef struct {
    bit value;
    longint first;      // enabled edges
    longint last;
  } flag_event_t;
  flag_event_t flag_events [$];         // by last edge
  bit flag_settled = 1'b0;
  bit flag_low_at [0:FLAG_RING-1];
  bit flag_high_at [0:FLAG_RING-1];

  // figures
  longint interval_sum = 0;
  int interval_count = 0;
  int latency_max = 0;
  realtime last_decision_time = 0.0;
  int apb_transfers = 0;
  int apb_wait_max = 0;
  int build_upper_max = 0;
  int build_lower = 0;                  // the last build's known part, from its last STATUS read of BUILD
  int single_latency = 0;

  function automatic int new_tag(input int p);
    tag_count++;
    if (tag_count >= TAGS) begin
      fail("testbench ran out of packet tags");
      $finish;
    end
    tag_symbols[tag_count] = symbols_of[p];
    tag_packet[tag_count] = p;
    tag_first_chip[tag_count] = 0;
    tag_last_chip[tag_count] = 0;
    tag_last_tap[tag_count] = 0;
    tag_decided[tag_count] = 0;
    tag_decision_edge[tag_count] = 0;
    cut_after[tag_count] = -1;
    cut_lo_enabled[tag_count] = 0;
    return tag_count;
  endfunction

  function automatic void push_chip(input int tag, input logic [11:0] data, input bit first,
                                    input logic [1:0] phase, input bit last, input int after_tap,
                                    input int lead, input bit eighth, input int error_slack);
    chip_entry_t entry;
    entry.id = next_chip_id;
    entry.tag = tag;
    entry.data = data;
    entry.first = first;
    entry.phase = phase;
    entry.last = last;
    entry.after_tap = after_tap;
    entry.lead = lead;
    entry.eighth = eighth;
    entry.error_slack = error_slack;
    chip_queue.push_back(entry);
    next_chip_id++;
  endfunction

  function automatic void push_tap(input int tag, input logic [15:0] data, input int after_chip,
                                   input int delay, input bit starts, input int ends_tag);
    tap_entry_t entry;
    entry.id = next_tap_id;
    entry.tag = tag;
    entry.data = data;
    entry.after_chip = after_chip;
    entry.delay = delay;
    entry.starts = starts;
    entry.ends_tag = ends_tag;
    tap_queue.push_back(entry);
    next_tap_id++;
  endfunction

  // a chip without chip_first, now and then with chip_last
  function automatic void push_junk_chip(input int tag, input int after_tap);
    push_chip(tag, 12'(random32()), 1'b0, 2'(random32()), random_below(4) == 0, after_tap, 0, 1'b0, 0);
  endfunction

  // the front end stops and the tap source forgets its packet
  function automatic void clear_sources();
    chip_queue.delete();
    tap_queue.delete();
    last_sent_chip = next_chip_id - 1;
    last_tap = next_tap_id - 1;
  endfunction

  function automatic void cut_packet(input int tag, input longint after_edge);
    cut_after[tag] = after_edge;
    cut_lo_enabled[tag] = enabled_edges;
  endfunction

  function automatic void cut_live_packets(input longint after_edge);
    for (int i = 0; i < expect_queue.size(); i++) begin
      if (cut_after[expect_queue[i].tag] < 0) cut_packet(expect_queue[i].tag, after_edge);
    end
  endfunction

  function automatic bit pending(input int tag);
    for (int i = 0; i < expect_queue.size(); i++) begin
      if (expect_queue[i].tag == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drop what a cut packet can no longer decide; a decision that fell due before
  // the packet ended must have come out.
  function automatic void drop_cut_entries();
    decision_entry_t entry;
    while (expect_queue.size() > 0) begin
      entry = expect_queue[0];
      if (cut_after[entry.tag] < 0 || core_edge <= cut_after[entry.tag]) break;
      if (chip_id_at[entry.ref_chip % RING] == entry.ref_chip
          && chip_enabled_at[entry.ref_chip % RING] + longint'(entry.latency) < cut_lo_enabled[entry.tag])
        fail($sformatf("packet %0d symbol %0d: decision missing, it fell due before the packet ended",
                       entry.packet, entry.symbol));
      void'(expect_queue.pop_front());
    end
  endfunction

  // The flag takes value at one enabled edge from first to last.
  function automatic void flag_event(input bit value, input longint first, input longint last);
    flag_event_t entry;
    int place;
    entry.value = value;
    entry.first = first;
    entry.last = last;
    place = flag_events.size();
    while (place > 0 && flag_events[place - 1].last > last) place--;
    flag_events.insert(place, entry);
    flag_record();
  endfunction

  // a chip error captured at the coming edge acts at the enabled edge after it
  function automatic void flag_chip_error();
    longint captured;
    captured = enabled_edges + longint'(run_en_before);
    flag_event(1'b1, captured, captured + 2);
  endfunction

  // the value once every event has acted
  function automatic bit flag_final();
    return flag_events.size() > 0 ? flag_events[flag_events.size() - 1].value : flag_settled;
  endfunction

  function automatic void flag_clear_all();
    flag_events.delete();
    flag_settled = 1'b0;
    flag_record();
  endfunction

  // settle the events that have acted and note what the flag may hold now
  function automatic void flag_record();
    int slot;
    while (flag_events.size() > 0 && flag_events[0].last <= enabled_edges) begin
      flag_settled = flag_events[0].value;
      void'(flag_events.pop_front());
    end
    slot = int'(core_edge % FLAG_RING);
    flag_low_at[slot] = !flag_settled;
    flag_high_at[slot] = flag_settled;
    foreach (flag_events[i]) begin
      if (flag_events[i].first <= enabled_edges) begin
        if (flag_events[i].value) flag_high_at[slot] = 1'b1;
        else flag_low_at[slot] = 1'b1;
      end
    end
  endfunction

  // bit 4 of a STATUS read that started at edge from
  function automatic void check_flag(input logic flag, input longint from, input string what);
    bit low;
    bit high;
    string expected;
    low = 1'b0;
    high = 1'b0;
    for (longint e = from; e <= core_edge; e++) begin
      if (core_edge - e < FLAG_RING) begin
        low |= flag_low_at[int'(e % FLAG_RING)];
        high |= flag_high_at[int'(e % FLAG_RING)];
      end
    end
    expected = low && high ? "0 or 1" : high ? "1" : "0";
    if ((flag === 1'b1 && !high) || (flag === 1'b0 && !low) || (flag !== 1'b0 && flag !== 1'b1))
      fail($sformatf("%s: STATUS error flag %b, expected %s", what, flag, expected));
  endfunction

  // PACKET OPTIONS
  int opt_lead = LEAD;
  int opt_last_at = -1;         // chip with chip_last: -1 the packet's last chip, -2 none
  int opt_first_again_at = -1;  // chip that carries chip_first a second time
  int opt_junk_early = 0;       // chips without chip_first alongside the taps
  int opt_junk_before = 0;      // chips without chip_first between the taps and the header
  int opt_junk_after = 0;       // chips after the packet's last chip
  int opt_tap_delay = 0;        // cycles between tap transfers
  int opt_taps_after = -1;      // chip the taps wait for, -1 for every chip queued so far
  int opt_tap_count = 8;
  bit opt_expect = 1'b1;
  int opt_ends_tag = 0;         // packet that the first tap ends with an error
  bit opt_first_error = 1'b0;   // chip_first comes outside READY

  function automatic void reset_options();
    opt_lead = LEAD;
    opt_last_at = -1;
    opt_first_again_at = -1;
    opt_junk_early = 0;
    opt_junk_before = 0;
    opt_junk_after = 0;
    opt_tap_delay = 0;
    opt_taps_after = -1;
    opt_tap_count = 8;
    opt_expect = 1'b1;
    opt_ends_tag = 0;
    opt_first_error = 1'b0;
  endfunction

  // Queue taps, chips and expected decisions of packet p; options are cleared after.
  function automatic int queue_packet(input int p);
    int tag;
    int symbols;
    int after_chip;
    int first_id;
    int error_at;
    int last_at;
    int ref_index;
    decision_entry_t decision;
    tag = new_tag(p);
    symbols = symbols_of[p];
    after_chip = opt_taps_after >= 0 ? opt_taps_after : next_chip_id - 1;

    // taps
    for (int l = 0; l < opt_tap_count; l++) begin
      push_tap(tag, vectors[taps_at[p] + l][15:0], after_chip, opt_tap_delay, l == 0,
               l == 0 ? opt_ends_tag : 0);
    end
    tag_last_tap[tag] = next_tap_id - 1;
    for (int j = 0; j < opt_junk_early; j++) push_junk_chip(tag, 0);

    // header and PSDU chips
    for (int j = 0; j < opt_junk_before; j++) push_junk_chip(tag, tag_last_tap[tag]);
    for (int j = 0; j < header_of[p]; j++) begin
      push_chip(tag, vectors[header_at[p] + j][11:0], 1'b0, 2'(random32()), 1'b0,
                tag_last_tap[tag], 0, 1'b0, 0);
    end
    first_id = next_chip_id;
    tag_first_chip[tag] = first_id;
    last_at = opt_last_at == -1 ? 8 * symbols - 1 : opt_last_at;
    error_at = 8 * symbols;
    if (opt_last_at >= 0 && opt_last_at % 8 != 7) error_at = opt_last_at;
    if (opt_first_again_at > 0 && opt_first_again_at < error_at) error_at = opt_first_again_at;
    if (opt_first_error) error_at = 0;
    for (int j = 0; j < 8 * symbols; j++) begin
      push_chip(tag, vectors[chips_at[p] + j][11:0], j == 0 || j == opt_first_again_at,
                j == 0 ? 2'(phase_of[p]) : 2'(random32()), j == last_at, tag_last_tap[tag],
                j == 0 ? opt_lead : 0, j % 8 == 7, j == error_at ? 3 : 0);
    end
    for (int j = 0; j < opt_junk_after; j++) push_junk_chip(tag, 0);
    tag_last_chip[tag] = next_chip_id - 1;

    // decisions
    if (opt_expect) begin
      for (int k = 0; k < symbols; k++) begin
        ref_index = k < symbols - 1 ? 8 * (k + 1) + 7 : 8 * symbols - 1;
        if (k == symbols - 1 && (opt_last_at == -2 || error_at < 8 * symbols)) break;
        if (ref_index >= error_at) break;
        decision.tag = tag;
        decision.packet = p;
        decision.symbol = k;
        decision.data = vectors[decisions_at[p] + k][7:0];
        decision.ref_chip = first_id + ref_index;
        decision.latency = k < symbols - 1 ? DECISION_CYCLE : DECISION_CYCLE + 1;
        decision.single = symbols == 1;
        expect_queue.push_back(decision);
      end
    end
    reset_options();
    return tag;
  endfunction

  // a lone tap sequence from packet p, used where only the packet start matters
  function automatic int queue_taps(input int p, input int count, input int delay, input int ends_tag);
    int tag;
    tag = new_tag(p);
    for (int l = 0; l < count; l++) begin
      push_tap(tag, vectors[taps_at[p] + l][15:0], 0, delay, l == 0, l == 0 ? ends_tag : 0);
    end
    tag_last_tap[tag] = next_tap_id - 1;
    return tag;
  endfunction

  // RUN ENABLE POLICY
  bit run_en_low = 1'b0;        // a test holds run_en low
  longint hold_after = -1;      // run_en_low is set so that this enabled edge is the last before it
  int drop_left = 0;
  bit drop_random = 1'b0;       // alternate random high and low intervals
  int low_max = 1;
  int high_max = 1;
  int high_left = 0;
  bit drop_on_tap = 1'b0;
  bit drop_after_decision = 1'b0;
  bit drop_targeted = 1'b0;
  int target_phase = 0;
  int target_length = 0;
  int target_turn = 0;
  int since_chip = 1000;
  int since_tap = 1000000;
  int since_eighth = 1000000;
  longint run_en_change_edge = 0;
  bit decision_now = 1'b0;
  int run_en_lows = 0;

  // STAGE DROPS
  // Four single-cycle lows a search, each placed by the enabled cycle that it
  // holds back: the best codeword entering the metric stage, the same codeword
  // entering one other stage, a tail fetch cycle and a sweep over cycles 2 to 79.
  localparam int AIM_STAGES = 10;
  localparam int METRIC_STAGE = 8;
  localparam int TAIL_FIRST = 74;
  localparam int TAIL_LAST = 79;
  localparam int SWEEP_FIRST = 2;
  int other_stages [0:8] = '{1, 2, 3, 4, 5, 6, 7, 9, 10};
  bit drop_stages = 1'b0;
  int stage_turn = 0;
  int metric_cycle = 0;
  int other_cycle = 0;
  int other_stage = 0;
  int tail_cycle = 0;
  int sweep_cycle = 0;
  int stage_drops = 0;
  int stage_hits [1:AIM_STAGES];
  int tail_hits [TAIL_FIRST:TAIL_LAST];
  int sweep_hits [SWEEP_FIRST:TAIL_LAST];

  // targets around the decision and the tail fetch, and a few others
  int target_phases [0:19] = '{1, 2, 7, 13, 40, 64, 70, 72, 73, 74, 75, 76, 77, 78, 79, 80, 81, 96, 103, 104};
  int target_lengths [0:5] = '{1, 2, 3, 1, 5, 9};

  // a third single cycles, a third 2 to 8, a third up to longest
  function automatic int random_length(input int longest);
    case (random_below(3))
      0: return 1;
      1: return 2 + random_below(7);
      default: return longest > 9 ? 9 + random_below(longest - 8) : 1 + random_below(longest);
    endcase
  endfunction

  // The codeword of the search's best candidate, read from the decision of
  // the same symbol. It is exact unless that decision came from survivor 1.
  function automatic int best_codeword(input int tag, input int chip_id);
    logic [7:0] decision;
    int symbol;
    symbol = (chip_id - tag_first_chip[tag]) / 8;
    decision = vectors[decisions_at[tag_packet[tag]] + symbol][7:0];
    return int'({decision[2], decision[3], decision[4], decision[5], decision[6], decision[7]});
  endfunction

  function automatic void plan_stage_drops(input int tag, input int chip_id);
    int codeword;
    codeword = best_codeword(tag, chip_id);
    metric_cycle = codeword + METRIC_STAGE;
    other_stage = other_stages[stage_turn % $size(other_stages)];
    other_cycle = codeword + other_stage;
    tail_cycle = TAIL_FIRST + stage_turn % (TAIL_LAST - TAIL_FIRST + 1);
    sweep_cycle = SWEEP_FIRST + stage_turn % (TAIL_LAST - SWEEP_FIRST + 1);
    stage_turn++;
  endfunction

  // The low set at this falling edge holds back pipeline cycle since_eighth + 2,
  // and since_eighth stands still while run_en is low, so each target is
  // cleared once taken. Cycle 1 follows the chip's own edge and cannot be held.
  function automatic bit stage_drop_due();
    int cycle;
    bit due;
    cycle = since_eighth + 2;
    due = 1'b0;
    if (cycle == metric_cycle) begin
      stage_hits[METRIC_STAGE]++;
      metric_cycle = 0;
      due = 1'b1;
    end
    if (cycle == other_cycle) begin
      stage_hits[other_stage]++;
      other_cycle = 0;
      due = 1'b1;
    end
    if (cycle == tail_cycle) begin
      tail_hits[cycle]++;
      tail_cycle = 0;
      due = 1'b1;
    end
    if (cycle == sweep_cycle) begin
      sweep_hits[cycle]++;
      sweep_cycle = 0;
      due = 1'b1;
    end
    if (due) stage_drops++;
    return due;
  endfunction

  function automatic bit choose_run_en(input bit tap_moves);
    if (hold_after >= 0 && enabled_edges + longint'(run_en_before) >= hold_after) begin
      run_en_low = 1'b1;
      hold_after = -1;
    end
    if (run_en_low) return 1'b0;
    if (drop_left > 0) begin
      drop_left--;
      return 1'b0;
    end
    if (drop_on_tap && tap_moves) return 1'b0;
    if (drop_after_decision && decision_now) begin
      drop_left = random_below(2);
      return 1'b0;
    end
    if (drop_stages && stage_drop_due()) return 1'b0;
    if (target_phase > 0 && since_eighth + 1 == target_phase) begin
      drop_left = target_length - 1;
      target_phase = 0;
      return 1'b0;
    end
    if (drop_random) begin
      if (high_left > 0) begin
        high_left--;
        return 1'b1;
      end
      drop_left = random_length(low_max) - 1;
      high_left = random_length(high_max);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // RUN ENABLE STATISTICS
  // Each cycle is counted against the pipeline cycle that it enables or, when
  // run_en is low, delays. The build issues 967 samples one an enabled cycle,
  // so the first 960 enabled cycles after the eighth tap lie inside it.
  localparam int BUILD_SURE = 960;
  localparam int OTHER = 0;
  localparam int IN_BUILD = 1;
  localparam int IN_SEARCH = 2;
  localparam int IN_TAIL = 3;
  string activity_name [0:3] = '{"elsewhere", "builds", "searches", "tail fetches"};
  bit run_en_counting = 1'b0;
  int since_eighth_tap = 1000000;
  int low_cycles [0:3] = '{0, 0, 0, 0};
  int single_lows [0:3] = '{0, 0, 0, 0};
  int single_highs [0:3] = '{0, 0, 0, 0};
  int level_intervals = 0;
  int level_length = 0;
  int level_activity = OTHER;
  bit level_value = 1'b1;

  function automatic int activity_at(input bit value);
    int cycle;
    if (since_eighth_tap + (value ? 1 : 2) < BUILD_SURE) return IN_BUILD;
    cycle = since_eighth + (value ? 1 : 2);
    if (cycle <= 74) return IN_SEARCH;
    if (cycle <= 79) return IN_TAIL;
    return OTHER;
  endfunction

  function automatic void close_level();
    if (level_length == 1 && level_value) single_highs[level_activity]++;
    if (level_length == 1 && !level_value) single_lows[level_activity]++;
    if (level_length > 0) level_intervals++;
    level_length = 0;
  endfunction

  function automatic void count_run_en(input bit value);
    int activity;
    if (!run_en_counting) return;
    activity = activity_at(value);
    if (!value) low_cycles[activity]++;
    if (level_length > 0 && value == level_value) begin
      level_length++;
    end else begin
      close_level();
      level_value = value;
      level_length = 1;
      level_activity = activity;
    end
  endfunction

  // CORE SIDE DRIVER AND MONITOR
  // Everything on clk_core is observed and driven at the falling edge, so the
  // outputs seen are those of the rising edge before and the inputs set are
  // those of the rising edge after.
  longint enabled_edges = 0;    // rising edges that follow one with run_en high
  longint chip_hold = 0;        // the next chip is captured no earlier than this enabled edge
  bit run_en_before = 1'b0;
  int chip_going = 0;
  logic [7:0] last_dec_data = '0;

  task automatic check_decision(input bit edge_enabled);
    decision_entry_t entry;
    int latency;
    int raw;
    decisions_seen++;
    decisions_total++;
    if (!edge_enabled)
      fail($sformatf("dec_valid at clk_core edge %0d, but run_en was low at the edge before", core_edge));
    drop_cut_entries();
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected decision 0x%02h at clk_core edge %0d", dec_data, core_edge));
      return;
    end
    entry = expect_queue.pop_front();
    if (chip_id_at[entry.ref_chip % RING] != entry.ref_chip) begin
      fail($sformatf("decision 0x%02h at edge %0d taken as packet %0d symbol %0d, but that symbol's chips are not all sent yet",
                     dec_data, core_edge, entry.packet, entry.symbol));
      return;
    end
    if (dec_data !== entry.data)
      fail($sformatf("packet %0d symbol %0d: dec_data 0x%02h, model 0x%02h", entry.packet, entry.symbol, dec_data, entry.data));
    latency = int'(enabled_edges - chip_enabled_at[entry.ref_chip % RING]);
    raw = int'(core_edge - chip_edge_at[entry.ref_chip % RING]);
    if (latency != entry.latency && !(entry.single && latency == DECISION_CYCLE))
      fail($sformatf("packet %0d symbol %0d: decision %0d enabled cycles after its reference chip, expected %0d",
                     entry.packet, entry.symbol, latency, entry.latency));
    if (entry.symbol < tag_symbols[entry.tag] - 1) begin
      if (raw > latency_max) latency_max = raw;
      if (entry.symbol >= 1 && tag_decided[entry.tag] == entry.symbol) begin
        interval_sum += core_edge - tag_decision_edge[entry.tag];
        interval_count++;
      end
    end
    if (entry.single) single_latency = latency;
    if (entry.symbol == tag_symbols[entry.tag] - 1) flag_event(1'b0, enabled_edges, enabled_edges);
    tag_decided[entry.tag] = entry.symbol + 1;
    tag_decision_edge[entry.tag] = core_edge;
    last_decision_time = $realtime;
  endtask

  task automatic observe_core();
    bit edge_enabled;
    core_edge++;
    edge_enabled = run_en_before;
    run_en_before = run_en;
    if (edge_enabled) enabled_edges++;
    if (chip_going != 0) begin
      chip_id_at[chip_going % RING] = chip_going;
      chip_edge_at[chip_going % RING] = core_edge;
      chip_enabled_at[chip_going % RING] = enabled_edges;
      chip_time_at[chip_going % RING] = $realtime;
      chip_going = 0;
    end
    packets_by_edge[int'(core_edge % 64)] = exp_packets;
    errors_by_edge[int'(core_edge % 64)] = exp_errors;
    symbols_by_edge[int'(core_edge % 64)] = decisions_seen;
    flag_record();
    decision_now = 1'b0;
    if (core_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d clk_core cycles", test_name, core_edge));
      $finish;
    end
    if (!checks_on) return;
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %02h in function", scan_out));
    if (!core_rst_n) begin
      if (tap_ready !== 1'b0 || dec_valid !== 1'b0)
        fail($sformatf("tap_ready %b dec_valid %b while core_rst_n is low", tap_ready, dec_valid));
      last_dec_data = dec_data;
      return;
    end
    if (tap_ready !== 1'b0 && tap_ready !== 1'b1) fail("tap_ready unknown");
    check_tap_ready_release();
    if (dec_valid === 1'b1) begin
      decision_now = 1'b1;
      check_decision(edge_enabled);
    end else if (dec_valid !== 1'b0) begin
      fail("dec_valid unknown");
    end else if (dec_data !== last_dec_data) begin
      fail($sformatf("dec_data changed from %02h to %02h without dec_valid", last_dec_data, dec_data));
    end
    last_dec_data = dec_data;
  endtask

  task automatic drive_core();
    bit tap_offer;
    bit tap_moves;
    bit next_run_en;
    bit chip_offer;
    int chip_count;
    int tap_count;
    tap_entry_t tap;
    chip_entry_t chip;

    // tap offer
    tap_offer = 1'b0;
    if (tap_queue.size() > 0) begin
      tap = tap_queue[0];
      if (tap.after_chip <= last_sent_chip && core_edge + 1 - last_tap_edge >= longint'(tap.delay)) tap_offer = 1'b1;
    end
    tap_valid = tap_offer;
    tap_i = tap_offer ? tap.data[15:8] : 8'(random32());
    tap_q = tap_offer ? tap.data[7:0] : 8'(random32());
    tap_moves = tap_offer && tap_ready === 1'b1 && core_rst_n === 1'b1;

    // run enable
    next_run_en = choose_run_en(tap_moves);
    if (next_run_en != run_en) begin
      run_en_change_edge = core_edge + 1;
      if (!next_run_en) run_en_lows++;
    end
    run_en = next_run_en;

    // chip
    chip_count = since_chip + (next_run_en ? 1 : 0);
    tap_count = tap_moves ? 0 : since_tap + (next_run_en ? 1 : 0);
    chip_offer = 1'b0;
    if (next_run_en && chip_queue.size() > 0) begin
      chip = chip_queue[0];
      if (chip_count >= CHIP_GAP && chip.after_tap <= last_tap
          && (chip.lead == 0 || (!tap_moves && tap_count >= chip.lead))
          && enabled_edges + longint'(run_en_before) >= chip_hold)
        chip_offer = 1'b1;
    end
    if (chip_offer) begin
      void'(chip_queue.pop_front());
      chip_valid = 1'b1;
      chip_i = chip.data[11:6];
      chip_q = chip.data[5:0];
      chip_first = chip.first;
      chip_phase = chip.phase;
      chip_last = chip.last;
      last_sent_chip = chip.id;
      chip_going = chip.id;
      since_chip = 0;
      if (chip.error_slack > 0 && chip.tag > 0) cut_packet(chip.tag, core_edge + 1 + chip.error_slack);
      if (chip.error_slack > 0) flag_chip_error();
      chip_hold = 0;
      if (chip.eighth) begin
        since_eighth = 0;
        if (drop_stages) plan_stage_drops(chip.tag, chip.id);
        if (drop_targeted) begin
          target_phase = target_phases[target_turn % 20];
          target_length = target_lengths[target_turn % 6];
          target_turn++;
        end
      end else begin
        since_eighth += next_run_en ? 1 : 0;
      end
    end else begin
      chip_valid = 1'b0;
      chip_i = 6'(random32());
      chip_q = 6'(random32());
      chip_first = 1'(random32());
      chip_phase = 2'(random32());
      chip_last = 1'(random32());
      since_chip = chip_count > 1000000 ? 1000000 : chip_count;
      since_eighth += next_run_en ? 1 : 0;
    end
    since_tap = tap_count > 1000000 ? 1000000 : tap_count;
    if (next_run_en && since_eighth_tap < 1000000) since_eighth_tap++;

    // tap transfer at the coming edge
    if (tap_moves) begin
      void'(tap_queue.pop_front());
      last_tap = tap.id;
      last_tap_edge = core_edge + 1;
      if (tap.tag > 0 && tap.id == tag_last_tap[tap.tag]) since_eighth_tap = 0;
      if (tap.starts) exp_packets++;
      if (tap.ends_tag > 0) begin
        cut_packet(tap.ends_tag, core_edge + 5);
        exp_errors++;
        flag_event(1'b1, enabled_edges + longint'(run_en_before), enabled_edges + longint'(run_en_before) + 4);
      end
    end
    count_run_en(next_run_en);
  endtask

  always @(negedge clk_core) begin
    observe_core();
    drive_core();
  end

  // APB MASTER
  bit apb_in_use = 1'b0;
  bit presetn_was_low = 1'b0;

  // One transfer. done is 0 when presetn cut it short. With now set, the setup
  // phase is driven at once, for a caller that stands at a falling pclk edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit now, output logic [31:0] read_data, output bit error,
                              output bit done, output int waits);
    if (apb_in_use) fail("testbench started two APB transfers at once");
    apb_in_use = 1'b1;
    if (!now) @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : random32();
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    forever begin
      if (!presetn) break;
      if (apb_ready === 1'b1) begin
        done = 1'b1;
        error = apb_slverr;
        read_data = apb_rdata;
        break;
      end
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h still waiting %0d pclk cycles into its access phase",
                       write ? "write" : "read", address, waits + 1));
        break;
      end
      @(negedge pclk);
      waits++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 12'(random32());
    apb_wdata = random32();
    if (waits > apb_wait_max) apb_wait_max = waits;
    apb_transfers++;
    apb_in_use = 1'b0;
  endtask

  task automatic apb_read_word(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit done;
    int waits;
    apb_transfer(1'b0, address, '0, 1'b0, value, error, done, waits);
    if (!done) fail($sformatf("APB read of %03h cut short by presetn", address));
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] value;
    bit done;
    int waits;
    apb_transfer(1'b1, address, data, 1'b0, value, error, done, waits);
    if (!done) fail($sformatf("APB write of %03h cut short by presetn", address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value, input string what);
    bit error;
    apb_read_word(address, value, error);
    if (error) fail($sformatf("%s: read of %03h ended with apb_slverr", what, address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(address, value, what);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write_word(address, data, error);
    if (error) fail($sformatf("%s: write of %08h to %03h ended with apb_slverr", what, data, address));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    apb_transfer(write, address, random32(), 1'b0, value, error, done, waits);
    if (done && !error)
      fail($sformatf("%s: %s of %03h ended without apb_slverr", what, write ? "write" : "read", address));
  endtask

  // Write CTRL twice; the second write waits until the first has crossed, so
  // the value is in clk_core when it ends.
  task automatic set_shift(input int shift);
    write_ok(ADDR_CTRL, 32'(shift), "template shift");
    write_ok(ADDR_CTRL, 32'(shift), "template shift");
  endtask

  // STATUS read from edge start on, checking the run enable bit when run_en
  // has been steady
  function automatic void check_status(input logic [31:0] value, input longint start, input string what);
    if (value[31:5] !== '0) fail($sformatf("%s: STATUS %08h has bits above 4 set", what, value));
    if (run_en_change_edge + 8 < start && value[3] !== run_en)
      fail($sformatf("%s: STATUS run enable bit %b, run_en has been %b for %0d cycles",
                     what, value[3], run_en, core_edge - run_en_change_edge));
    check_flag(value[4], start, what);
  endfunction

  task automatic read_status(output logic [31:0] value, input string what);
    longint start;
    start = core_edge;
    read_ok(ADDR_STATUS, value, what);
    check_status(value, start, what);
  endtask

  task automatic read_state(output int state, input string what);
    logic [31:0] value;
    read_status(value, what);
    state = int'(value[2:0]);
  endtask

  task automatic expect_state(input int expected, input string what);
    int state;
    read_state(state, what);
    if (state != expected) fail($sformatf("%s: packet state %0d, expected %0d", what, state, expected));
  endtask

  task automatic check_counters(input string what);
    read_expect(ADDR_PACKETS, 32'(exp_packets & 16'hFFFF), {what, ", PACKETS"});
    read_expect(ADDR_SYMBOLS, 32'(decisions_seen & 16'hFFFF), {what, ", SYMBOLS"});
    read_expect(ADDR_ERRORS, 32'(exp_errors & 16'hFFFF), {what, ", ERRORS"});
  endtask

  // compare the template window with packet p's expected words
  task automatic read_templates(input int p, input int first_word, input int count, input string what);
    logic [31:0] value;
    int differ;
    differ = 0;
    for (int i = first_word; i < first_word + count; i++) begin
      read_ok(ADDR_TEMPLATE + 12'(4 * i), value, what);
      if (value !== vectors[window_at[p] + i]) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("%s: template word %0d (codeword %0d, word %0d) reads %08h, model %08h",
                         what, i, i / 8, i % 8, value, vectors[window_at[p] + i]));
      end
    end
    if (differ > 4) fail($sformatf("%s: %0d template words differ", what, differ));
  endtask

  // RESET RELEASE
  // Rising edges are counted from 1 at the first one after each event. An
  // edge of one clock that comes within EDGE_MARGIN of an edge of the other
  // leaves their order open, and such a release is not timed.
  localparam real PCLK_PERIOD = 25.0;
  localparam real EDGE_MARGIN = 0.1;
  localparam int CORE_SYNC_EDGES = 2;    // clk_core, core_rst_n to the core out of reset
  localparam int CORE_SEEN_EDGES = 2;    // pclk, to the pclk side seeing the core
  localparam int APB_READY_EDGE = 4;     // pclk, presetn to the first transfer end
  localparam int CTRL_ARRIVE_EDGES = 5;  // clk_core, CTRL sent to tap_ready high

  int release_step = 0;                  // 0 none, 1 core synchroniser, 2 pclk side, 3 CTRL crossing
  int release_edges = 0;
  int core_since_release = 0;
  int pclk_since_presetn = 1000;
  int tap_ready_due = -1;                // clk_core edge after core_rst_n rose
  bit release_open = 1'b0;
  bit release_timed = 1'b1;
  bit release_access = 1'b0;             // a CTRL or ABORT setup phase at pclk edge 1 after presetn
  realtime last_core_rise = -100.0;
  realtime last_pclk_rise = -100.0;
  int releases_timed = 0;
  int releases_open = 0;
  int apb_releases_timed = 0;

  function automatic bit near_core_edge(input realtime now);
    return now - last_core_rise < EDGE_MARGIN || core_period - (now - last_core_rise) < EDGE_MARGIN;
  endfunction

  function automatic bit near_pclk_edge(input realtime now);
    return now - last_pclk_rise < EDGE_MARGIN || PCLK_PERIOD - (now - last_pclk_rise) < EDGE_MARGIN;
  endfunction

  // A test where an abort waits across a core reset turns the timing off,
  // because tap_ready then also waits for the abort.
  function automatic void time_releases(input bit on);
    release_timed = on;
    release_step = 0;
    tap_ready_due = -1;
  endfunction

  always @(posedge core_rst_n) begin
    release_step = 1;
    release_edges = 0;
    core_since_release = 0;
    release_open = 1'b0;
    tap_ready_due = -1;
  end

  always @(negedge core_rst_n) begin
    release_step = 0;
    tap_ready_due = -1;
  end

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    if (core_since_release < 1000000) core_since_release++;
    if (release_step == 1) begin
      release_edges++;
      if (release_edges == CORE_SYNC_EDGES) begin
        release_step = 2;
        release_edges = 0;
        if (near_pclk_edge($realtime)) release_open = 1'b1;
      end
    end else if (release_step == 3) begin
      release_edges++;
      if (release_edges == CTRL_ARRIVE_EDGES) begin
        release_step = 0;
        tap_ready_due = core_since_release;
      end
    end
  end

  // CTRL goes out at the edge after the core is seen, and no earlier than the
  // pclk side's own reset allows
  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (!presetn) pclk_since_presetn = 0;
    else if (pclk_since_presetn < 1000) pclk_since_presetn++;
    if (pclk_since_presetn == 1)
      release_access = apb_sel && !apb_enable && ((apb_addr == ADDR_CTRL && !apb_write) || apb_addr == ADDR_ABORT);
    if (release_step == 2) begin
      release_edges++;
      if (release_edges > CORE_SEEN_EDGES && pclk_since_presetn >= APB_READY_EDGE) begin
        release_step = 3;
        release_edges = 0;
        if (near_core_edge($realtime)) release_open = 1'b1;
      end
    end
  end

  // called at the falling clk_core edge, with core_rst_n high
  function automatic void check_tap_ready_release();
    if (!release_timed || (release_step == 0 && tap_ready_due < 0)) return;
    if (tap_ready_due == core_since_release) begin
      if (release_open) releases_open++;
      else begin
        releases_timed++;
        if (tap_ready !== 1'b1)
          fail($sformatf("tap_ready low at clk_core edge %0d after core_rst_n rose, the release latency gives that edge",
                         core_since_release));
      end
      tap_ready_due = -1;
    end else if (tap_ready !== 1'b0 && !release_open) begin
      fail($sformatf("tap_ready high at clk_core edge %0d after core_rst_n rose, before the edge that the release latency gives",
                     core_since_release));
      release_step = 0;
      tap_ready_due = -1;
    end
  endfunction

  // APB CHECKER
  // Outputs are judged just after the falling pclk edge, where they hold what
  // the master will sample at the next rising edge.
  always @(negedge pclk) begin
    #2.0;
    if (checks_on) begin
      if (!presetn && presetn_was_low) begin
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0)
          fail($sformatf("apb_ready %b apb_slverr %b apb_rdata %08h while presetn is low", apb_ready, apb_slverr, apb_rdata));
      end else if (presetn) begin
        if (!(apb_sel && apb_enable && !apb_write && apb_ready === 1'b1 && apb_slverr === 1'b0) && apb_rdata !== '0)
          fail($sformatf("apb_rdata %08h outside the end of a good read", apb_rdata));
        if (pclk_since_presetn + 1 < APB_READY_EDGE && apb_ready !== 1'b0)
          fail($sformatf("apb_ready high at pclk edge %0d after presetn rose", pclk_since_presetn + 1));
        if (pclk_since_presetn + 1 == APB_READY_EDGE && release_access) begin
          apb_releases_timed++;
          if (apb_ready !== 1'b1)
            fail($sformatf("apb_ready low at pclk edge %0d after presetn rose, for an access set up at edge 1",
                           APB_READY_EDGE));
        end
      end
    end
    presetn_was_low = !presetn;
  end

  // WAITS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_chip_sent(input int id, input int budget, input string what);
    longint deadline;
    deadline = core_edge + budget;
    while (last_sent_chip < id) begin
      @(negedge clk_core);
      if (core_edge > deadline) begin
        fail($sformatf("%s: chip %0d not sent after %0d cycles (taps not taken?)", what, id, budget));
        return;
      end
    end
  endtask

  task automatic wait_taps_taken(input int id, input int budget, input string what);
    longint deadline;
    deadline = core_edge + budget;
    while (last_tap < id) begin
      @(negedge clk_core);
      if (core_edge > deadline) begin
        fail($sformatf("%s: tap %0d not accepted after %0d cycles, tap_ready %b", what, id, budget, tap_ready));
        return;
      end
    end
  endtask

  // Wait until every decision of the packet is out, or until its cut has passed.
  task automatic settle(input int tag, input string what);
    longint deadline;
    wait_chip_sent(tag_last_chip[tag], 60000, what);
    deadline = enabled_edges + 400;
    forever begin
      @(negedge clk_core);
      drop_cut_entries();
      if (!pending(tag)) break;
      if (enabled_edges > deadline) begin
        for (int i = 0; i < expect_queue.size(); i++) begin
          if (expect_queue[i].tag == tag) begin
            fail($sformatf("%s: packet %0d symbol %0d never decided", what, expect_queue[i].packet, expect_queue[i].symbol));
            break;
          end
        end
        while (pending(tag)) void'(expect_queue.pop_front());
        break;
      end
    end
  endtask


  // poll STATUS from the eighth tap to READY, and bound the build
  task automatic wait_ready(input int tag, input string what);
    int state;
    longint previous_start;
    longint start;
    wait_taps_taken(tag_last_tap[tag], 4000, what);
    previous_start = core_edge;
    forever begin
      start = core_edge;
      read_state(state, what);
      if (state == READY) break;
      if (state != BUILD && state != TAPS) begin
        fail($sformatf("%s: packet state %0d while waiting for READY", what, state));
        return;
      end
      previous_start = start;
      if (core_edge - last_tap_edge > 3 * BUILD_LIMIT) begin
        fail($sformatf("%s: still in state %0d %0d cycles after the eighth tap", what, state, core_edge - last_tap_edge));
        return;
      end
    end
    build_lower = int'(previous_start - last_tap_edge);
    if (previous_start - last_tap_edge > BUILD_LIMIT + 4)
      fail($sformatf("%s: BUILD lasted at least %0d cycles", what, previous_start - last_tap_edge));
    if (int'(core_edge - last_tap_edge) > build_upper_max) build_upper_max = int'(core_edge - last_tap_edge);
  endtask

  // write ABORT and wait until it reads 0 again
  task automatic abort_and_wait(input string what);
    logic [31:0] value;
    write_ok(ADDR_ABORT, 32'h1, what);
    for (int i = 0; i < 40; i++) begin
      read_ok(ADDR_ABORT, value, what);
      if (value == 32'h0) return;
      if (value != 32'h1) fail($sformatf("%s: ABORT reads %08h", what, value));
    end
    fail($sformatf("%s: ABORT still pending after 40 reads", what));
  endtask

  // Abort a live packet. The request crosses in a few clk_core cycles after the
  // write ends, so no decision of the packet may come ABORT_SLACK cycles later.
  task automatic abort_packet(input int tag, input string what);
    logic [31:0] value;
    cut_packet(tag, core_edge + 100000);
    write_ok(ADDR_ABORT, 32'h1, what);
    cut_after[tag] = core_edge + ABORT_SLACK;
    for (int i = 0; i < 40; i++) begin
      read_ok(ADDR_ABORT, value, what);
      if (value == 32'h0) return;
    end
    fail($sformatf("%s: ABORT still pending after 40 reads", what));
  endtask

  // RESETS
  function automatic void core_reset_books();
    cut_live_packets(core_edge);
    exp_packets = 0;
    exp_errors = 0;
    decisions_seen = 0;
    flag_clear_all();
  endfunction

  // Hold the chosen resets low for the minimum length, 8 pclk cycles (200 ns,
  // 28 clk_core cycles), and release them at a falling edge of their clock.
  task automatic hold_reset(input bit core, input bit apb);
    longint core_from;
    longint pclk_from;
    realtime from;
    core_from = core_edge;
    pclk_from = pclk_edges;
    from = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_books();
    end
    if (apb) presetn = 1'b0;
    while (!($realtime - from >= RESET_NS && core_edge - core_from >= RESET_CORE_CYCLES
             && pclk_edges - pclk_from >= RESET_PCLK_CYCLES))
      @(negedge clk_core);
    if (apb) begin
      @(negedge pclk);
      presetn = 1'b1;
      if (core) core_rst_n = 1'b1;
    end else begin
      @(negedge clk_core);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic start_up();
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    checks_on = 1'b1;
    while ($realtime < RESET_NS + 80.0) @(negedge clk_core);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    for (int i = 0; i < 2000 && tap_ready !== 1'b1; i++) @(negedge clk_core);
    if (tap_ready !== 1'b1) fail("tap_ready still low 2000 cycles after both resets ended");
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int tags [0:7];
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    real mean;
    start_up();
    run_en_low = 1'b0;
    set_shift(shift_of[0]);
    tags[0] = queue_packet(0);
    wait_chip_sent(tag_first_chip[tags[0]], 20000, "workload packet 0");
    core_cycles(2);
    busy_start = chip_time_at[tag_first_chip[tags[0]] % RING];
    for (int p = 1; p < 8; p++) begin
      set_shift(shift_of[p]);
      tags[p] = queue_packet(p);
      wait_chip_sent(tag_first_chip[tags[p]], 20000, $sformatf("workload packet %0d", p));
    end
    for (int p = 0; p < 8; p++) settle(tags[p], $sformatf("workload packet %0d", p));
    busy_end = last_decision_time;
    check_counters("after the workload");
    expect_state(IDLE, "after the workload");

    // idle window with APB polling
    run_en_low = 1'b1;
    core_cycles(16);
    idle_start = $realtime;
    for (int i = 0; i < 24; i++) begin
      expect_state(IDLE, "idle polling");
      check_counters("idle polling");
    end
    idle_end = $realtime;
    run_en_low = 1'b0;

    mean = interval_count > 0 ? real'(interval_sum) / real'(interval_count) : 1.0e9;
    $display("workload: 8 packets of 24 symbols back to back, %0d decisions compared, %0d intervals",
             decisions_seen, interval_count);
    $display("FIGURE symbol_cycles %0.2f", mean);
    $display("FIGURE decision_latency %0d", latency_max);
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    if (mean > real'(SYMBOL_LIMIT)) fail($sformatf("symbol_cycles %0.2f is over the limit of %0d", mean, SYMBOL_LIMIT));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("decision_latency %0d is over the limit of %0d", latency_max, LATENCY_LIMIT));
    if (interval_count != 8 * 22) fail($sformatf("%0d decision intervals measured, expected 176", interval_count));
  endtask

  // TEST: RUN ENABLE
  task automatic test_run_enable();
    int order [0:5] = '{15, 16, 17, 0, 18, 19};
    int tags [0:5];
    int expected;
    int lows;
    start_up();
    if (seed % 2 == 1) begin
      low_max = 6;
      high_max = 24;
    end else begin
      low_max = 80;
      high_max = 300;
    end
    drop_random = 1'b1;
    drop_on_tap = 1'b1;
    drop_after_decision = 1'b1;
    drop_targeted = 1'b1;
    run_en_counting = 1'b1;
    expected = 0;
    for (int i = 0; i < 6; i++) begin
      set_shift(shift_of[order[i]]);
      tags[i] = queue_packet(order[i]);
      expected += symbols_of[order[i]];
      wait_chip_sent(tag_first_chip[tags[i]], 40000, $sformatf("run enable packet %0d", order[i]));
    end
    for (int i = 0; i < 6; i++) settle(tags[i], $sformatf("run enable packet %0d", order[i]));
    drop_random = 1'b0;
    drop_on_tap = 1'b0;
    drop_after_decision = 1'b0;
    drop_targeted = 1'b0;
    run_en_counting = 1'b0;
    close_level();
    if (decisions_seen != expected) fail($sformatf("%0d decisions for %0d symbols", decisions_seen, expected));
    check_counters("after the run enable packets");
    expect_state(IDLE, "after the run enable packets");
    read_templates(order[5], 0, 64, "templates after run enable toggling");

    lows = low_cycles[0] + low_cycles[1] + low_cycles[2] + low_cycles[3];
    $display("run enable: 6 packets, %0d decisions compared, run_en low in %0d cycles, %0d intervals, %0d targeted symbol phases",
             decisions_seen, lows, level_intervals, target_turn);
    for (int a = 0; a < 4; a++) begin
      $display("run enable: %s: %0d cycles low, %0d single-cycle lows, %0d single-cycle highs",
               activity_name[a], low_cycles[a], single_lows[a], single_highs[a]);
    end
    for (int a = IN_BUILD; a <= IN_TAIL; a++) begin
      if (single_lows[a] == 0 || single_highs[a] == 0)
        fail($sformatf("run enable: the toggling missed single-cycle lows or highs in %s", activity_name[a]));
    end
  endtask

  // TEST: RUN ENABLE BY PIPELINE STAGE
  // Packets 4, 7, 3 and 6 have decisions from survivor 1, where a search unit
  // that fails to hold shows.
  task automatic test_run_enable_stages();
    int order [0:3] = '{4, 7, 3, 6};
    int tags [0:3];
    int expected;
    int lows;
    int singles;
    string stage_text;
    string tail_text;
    int sweep_least;
    start_up();
    for (int n = 1; n <= AIM_STAGES; n++) stage_hits[n] = 0;
    for (int j = TAIL_FIRST; j <= TAIL_LAST; j++) tail_hits[j] = 0;
    for (int j = SWEEP_FIRST; j <= TAIL_LAST; j++) sweep_hits[j] = 0;
    drop_stages = 1'b1;
    run_en_counting = 1'b1;
    expected = 0;
    for (int i = 0; i < 4; i++) begin
      set_shift(shift_of[order[i]]);
      tags[i] = queue_packet(order[i]);
      expected += symbols_of[order[i]];
      wait_chip_sent(tag_first_chip[tags[i]], 20000, $sformatf("stage drops packet %0d", order[i]));
    end
    for (int i = 0; i < 4; i++) settle(tags[i], $sformatf("stage drops packet %0d", order[i]));
    core_cycles(8);
    drop_stages = 1'b0;
    run_en_counting = 1'b0;
    close_level();
    if (decisions_seen != expected) fail($sformatf("%0d decisions for %0d symbols", decisions_seen, expected));
    check_counters("after the stage drops");
    expect_state(IDLE, "after the stage drops");

    // drop counts
    lows = 0;
    singles = 0;
    for (int a = 0; a < 4; a++) begin
      lows += low_cycles[a];
      singles += single_lows[a];
    end
    stage_text = "";
    for (int n = 1; n <= AIM_STAGES; n++) stage_text = {stage_text, $sformatf(" %0d", stage_hits[n])};
    tail_text = "";
    for (int j = TAIL_FIRST; j <= TAIL_LAST; j++) tail_text = {tail_text, $sformatf(" %0d", tail_hits[j])};
    sweep_least = 1000000;
    for (int j = SWEEP_FIRST; j <= TAIL_LAST; j++) if (sweep_hits[j] < sweep_least) sweep_least = sweep_hits[j];
    $display("run enable stages: packets 4, 7, 3 and 6, %0d decisions compared, %0d searches, %0d single-cycle drops",
             decisions_seen, stage_turn, stage_drops);
    $display("run enable stages: best codeword entering stage 1 to %0d:%s", AIM_STAGES, stage_text);
    $display("run enable stages: tail fetch cycles %0d to %0d:%s", TAIL_FIRST, TAIL_LAST, tail_text);
    $display("run enable stages: every cycle from %0d to %0d held at least %0d times by the sweep",
             SWEEP_FIRST, TAIL_LAST, sweep_least);
    if (lows != stage_drops || singles != stage_drops)
      fail($sformatf("run enable stages: %0d drops planned, but run_en was low in %0d cycles, %0d of them single", stage_drops, lows, singles));
    for (int n = 1; n <= AIM_STAGES; n++)
      if (stage_hits[n] == 0) fail($sformatf("run enable stages: no drop with the best codeword entering stage %0d", n));
    for (int j = TAIL_FIRST; j <= TAIL_LAST; j++)
      if (tail_hits[j] == 0) fail($sformatf("run enable stages: no drop at tail fetch cycle %0d", j));
    if (sweep_least == 0) fail("run enable stages: the sweep missed a cycle of the search or tail fetch");
  endtask

  // TEST: RESETS IN TRAFFIC
  task automatic test_resets();
    int tag;
    int next_tag;
    longint read_start;
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    int state;
    start_up();

    // core reset alone in RUN
    set_shift(shift_of[15]);
    tag = queue_packet(15);
    wait_chip_sent(tag_first_chip[tag] + 43 + random_below(20), 20000, "core reset in RUN");
    set_shift(shift_of[16]);
    @(posedge clk_core);
    #0.3;
    fork
      hold_reset(1'b1, 1'b0);
      begin
        repeat (2) @(negedge pclk);
        expect_slverr(1'b0, ADDR_STATUS, "STATUS read during core reset");
        read_expect(ADDR_CTRL, 32'(shift_of[16]), "CTRL read during core reset");
      end
    join
    clear_sources();
    next_tag = queue_packet(16);
    @(negedge pclk);
    read_start = core_edge;
    apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, value, error, done, waits);
    if (done && !error && value[2:0] != IDLE && value[2:0] != TAPS && value[2:0] != BUILD)
      fail($sformatf("STATUS %08h in the first cycle after core reset", value));
    if (done && !error) check_status(value, read_start, "STATUS in the first cycle after core reset");
    settle(next_tag, "packet after core reset");
    check_counters("after core reset in RUN");

    // core reset alone in IDLE keeps the template memory
    @(posedge clk_core);
    #0.4;
    hold_reset(1'b1, 1'b0);
    @(negedge pclk);
    apb_transfer(1'b0, ADDR_TEMPLATE + 12'h004, '0, 1'b1, value, error, done, waits);
    if (done && !error && value !== vectors[window_at[16] + 1])
      fail($sformatf("template word 1 reads %08h in the first cycle after core reset, model %08h", value, vectors[window_at[16] + 1]));
    wait_tap_ready("after core reset in IDLE");
    read_templates(16, 0, 64, "templates after core reset in IDLE");
    check_counters("after core reset in IDLE");

    // presetn alone in RUN, then a CTRL write in the first cycle after it
    set_shift(shift_of[17]);
    tag = queue_packet(17);
    wait_chip_sent(tag_first_chip[tag] + 37 + random_below(20), 20000, "presetn in RUN");
    fork
      hold_reset(1'b0, 1'b1);
      begin
        repeat (2) @(negedge pclk);
        apb_sel = 1'b1;
        apb_addr = ADDR_STATUS;
        apb_write = 1'b0;
        @(negedge pclk);
        apb_enable = 1'b1;
        repeat (3) @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
    join
    apb_transfer(1'b1, ADDR_CTRL, 32'(shift_of[18]), 1'b1, value, error, done, waits);
    if (!done || error) fail("CTRL write in the first cycle after presetn did not end normally");
    read_expect(ADDR_ABORT, 32'h0, "ABORT after presetn");
    settle(tag, "packet through presetn");
    read_expect(ADDR_CTRL, 32'(shift_of[18]), "CTRL written after presetn");
    write_ok(ADDR_CTRL, 32'(shift_of[18]), "second CTRL write after presetn");
    tag = queue_packet(18);
    settle(tag, "packet with the shift written after presetn");
    check_counters("after presetn in RUN");

    // both resets in RUN, then a tap and a read in the first cycle after
    set_shift(shift_of[19]);
    tag = queue_packet(19);
    wait_chip_sent(tag_first_chip[tag] + 50 + random_below(20), 20000, "both resets in RUN");
    @(posedge clk_core);
    #0.2;
    fork
      hold_reset(1'b1, 1'b1);
      begin
        core_cycles(3);
        clear_sources();
        next_tag = queue_packet(19);
      end
    join
    apb_transfer(1'b0, ADDR_CTRL, '0, 1'b1, value, error, done, waits);
    if (!done || error || value !== 32'h3)
      fail($sformatf("CTRL read in the first cycle after both resets: done %b slverr %b value %08h", done, error, value));
    settle(next_tag, "packet after both resets");
    check_counters("after both resets");

    // no false abort: an odd number of aborts, then presetn alone in RUN
    abort_and_wait("first abort in IDLE");
    set_shift(shift_of[15]);
    tag = queue_packet(15);
    wait_chip_sent(tag_first_chip[tag] + 29 + random_below(20), 20000, "presetn after one abort");
    hold_reset(1'b0, 1'b1);
    apb_transfer(1'b0, ADDR_ABORT, '0, 1'b1, value, error, done, waits);
    if (!done || error || value !== 32'h0)
      fail($sformatf("ABORT read in the first cycle after presetn: done %b slverr %b value %08h", done, error, value));
    settle(tag, "packet through presetn after one abort");
    read_expect(ADDR_ABORT, 32'h0, "ABORT after presetn");

    // three aborts, then core reset alone in RUN, then a packet
    abort_and_wait("second abort in IDLE");
    abort_and_wait("third abort in IDLE");
    set_shift(shift_of[16]);
    tag = queue_packet(16);
    wait_chip_sent(tag_first_chip[tag] + 21 + random_below(20), 20000, "core reset after three aborts");
    set_shift(shift_of[14]);
    @(posedge clk_core);
    #0.3;
    hold_reset(1'b1, 1'b0);
    clear_sources();
    tag = queue_packet(14);
    settle(tag, "packet after core reset following three aborts");
    read_state(state, "after the reset runs");
    if (state != IDLE) fail($sformatf("packet state %0d after the reset runs", state));
    check_counters("after the reset runs");
    $display("resets: core reset, presetn and both in RUN, core reset in IDLE, first-cycle tap and APB accesses, no false abort after 1 and 3 aborts");
  endtask

  task automatic wait_tap_ready(input string what);
    for (int i = 0; i < 2000 && tap_ready !== 1'b1; i++) @(negedge clk_core);
    if (tap_ready !== 1'b1) fail($sformatf("%s: tap_ready still low 2000 cycles after the reset", what));
  endtask

  // TEST: RESET SWEEPS
  // taps whose codeword 0 differs in every template shift
  logic [127:0] sweep_taps = {16'hFFFE, 16'h0201, 16'hFD04, 16'h06FB, 16'hF70E, 16'h140B, 16'hDA17, 16'h61D3};

  function automatic int queue_sweep_taps(input int delay);
    int tag;
    tag = new_tag(0);
    for (int l = 0; l < 8; l++) push_tap(tag, sweep_taps[16 * l +: 16], 0, l == 0 ? delay : 0, l == 0, 0);
    tag_last_tap[tag] = next_tap_id - 1;
    return tag;
  endfunction

  // read codeword 0 and tell which shift built it, -1 for none
  task automatic template_shift(output int shift, input string what);
    logic [31:0] value [0:7];
    logic [255:0] words;
    bit same;
    for (int w = 0; w < 8; w++) read_ok(ADDR_TEMPLATE + 12'(4 * w), value[w], what);
    shift = -1;
    for (int s = 0; s < 8; s++) begin
      words = model_codeword(sweep_taps, s, 0);
      same = 1'b1;
      for (int w = 0; w < 8; w++) if (window_word(words, w) !== value[w]) same = 1'b0;
      if (same) shift = s;
    end
  endtask

  // the packet is built, aborted, and its codeword 0 read back
  task automatic sweep_packet_shift(input int tag, output int shift, input string what);
    wait_ready(tag, what);
    abort_and_wait(what);
    expect_state(IDLE, what);
    template_shift(shift, what);
  endtask

  task automatic test_reset_sweep();
    int shift;
    int tag;
    int seen [0:7];
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    logic [255:0] words [0:7];
    start_up();

    // the sweep taps must tell every shift apart
    for (int s = 0; s < 8; s++) words[s] = model_codeword(sweep_taps, s, 0);
    for (int s = 0; s < 8; s++)
      for (int r = s + 1; r < 8; r++)
        if (words[s] == words[r]) fail($sformatf("sweep taps give one codeword 0 for shifts %0d and %0d", s, r));

    // presetn over every cycle of a CTRL transfer from 3 to 4
    for (int s = 0; s < 8; s++) seen[s] = 0;
    for (int d = 0; d < 32; d++) begin
      set_shift(3);
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, 32'h4, 1'b0, value, error, done, waits);
          if (done && error) fail("CTRL write ended with apb_slverr");
        end
        begin
          @(negedge pclk);
          #(real'(d) * core_period + 0.37);
          hold_reset(1'b0, 1'b1);
        end
        begin
          @(negedge pclk);
          #(real'((d * 13) % 40) * core_period + 1.1);
          tag = queue_sweep_taps(0);
        end
      join
      sweep_packet_shift(tag, shift, $sformatf("presetn sweep point %0d", d));
      read_expect(ADDR_CTRL, 32'h3, $sformatf("CTRL after presetn sweep point %0d", d));
      if (shift != 3 && shift != 4)
        fail($sformatf("presetn sweep point %0d: the packet used template shift %0d, neither the old 3 nor the new 4", d, shift));
      else seen[shift]++;
    end
    $display("presetn over a CTRL transfer: 32 points, shift 3 taken %0d times, shift 4 taken %0d times", seen[3], seen[4]);

    // core reset over every cycle of a CTRL transfer from 3 to 4
    for (int s = 0; s < 8; s++) seen[s] = 0;
    for (int d = 0; d < 32; d++) begin
      set_shift(3);
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, 32'h4, 1'b0, value, error, done, waits);
          if (!done || error) fail($sformatf("core reset sweep point %0d: CTRL write did not end normally", d));
        end
        begin
          @(negedge pclk);
          #(real'(d) * core_period + 0.29);
          @(posedge clk_core);
          #0.3;
          hold_reset(1'b1, 1'b0);
          tag = queue_sweep_taps(0);
        end
      join
      sweep_packet_shift(tag, shift, $sformatf("core reset sweep point %0d", d));
      read_expect(ADDR_CTRL, 32'h4, $sformatf("CTRL after core reset sweep point %0d", d));
      if (shift != 4) begin
        if (shift == 3) fail($sformatf("core reset sweep point %0d: the packet used the old shift 3 although CTRL holds 4 and is sent again after the reset", d));
        else fail($sformatf("core reset sweep point %0d: the packet used template shift %0d, neither the old 3 nor the new 4", d, shift));
      end
      if (shift >= 0) seen[shift]++;
      check_counters($sformatf("core reset sweep point %0d", d));
    end
    $display("core reset over a CTRL transfer: 32 points, shift 4 taken %0d times", seen[4]);

    // presetn over a CTRL transfer from 5 to 4, with the packet started inside
    // presetn, before the default value can cross again
    for (int s = 0; s < 8; s++) seen[s] = 0;
    for (int d = 0; d < 32; d++) begin
      set_shift(5);
      fork
        begin
          apb_transfer(1'b1, ADDR_CTRL, 32'h4, 1'b0, value, error, done, waits);
          if (done && error) fail("CTRL write ended with apb_slverr");
        end
        begin
          @(negedge pclk);
          #(real'(d) * core_period + 0.37);
          fork
            hold_reset(1'b0, 1'b1);
            begin
              core_cycles(14);
              tag = queue_sweep_taps(0);
              wait_taps_taken(tag_last_tap[tag] - 7, 100, $sformatf("presetn sweep from 5, point %0d", d));
              if (presetn !== 1'b0)
                fail($sformatf("presetn sweep from 5, point %0d: tap 0 was not taken inside presetn", d));
            end
          join
        end
      join
      sweep_packet_shift(tag, shift, $sformatf("presetn sweep from 5, point %0d", d));
      read_expect(ADDR_CTRL, 32'h3, $sformatf("CTRL after presetn sweep from 5, point %0d", d));
      if (shift != 5 && shift != 4)
        fail($sformatf("presetn sweep from 5, point %0d: the packet started inside presetn used template shift %0d, neither the old 5 nor the new 4",
                       d, shift));
      else seen[shift]++;
    end
    $display("presetn over a CTRL transfer from 5: 32 points, first tap inside presetn, shift 5 taken %0d times, shift 4 taken %0d times",
             seen[5], seen[4]);

    // distinct counter values: one decoded packet and a chain of taps in BUILD
    set_shift(shift_of[14]);
    tag = queue_packet(14);
    settle(tag, "packet before the counter sweeps");
    tag = queue_taps(8, 8, 0, 0);
    for (int i = 0; i < 4; i++) tag = queue_taps(8, 8, 30, tag);
    wait_taps_taken(tag_last_tap[tag], 4000, "tap chain");
    abort_and_wait("abort after the tap chain");
    check_counters("before the counter sweeps");

    // presetn over every cycle of a counter read
    for (int d = 0; d < 32; d++) begin
      fork
        begin
          apb_transfer(1'b0, ADDR_PACKETS, '0, 1'b0, value, error, done, waits);
          if (done && (error || value != 32'(exp_packets)))
            fail($sformatf("presetn counter sweep point %0d: PACKETS read gave slverr %b value %08h", d, error, value));
        end
        begin
          @(negedge pclk);
          #(real'(d) * core_period + 0.53);
          hold_reset(1'b0, 1'b1);
        end
      join
      apb_transfer(1'b0, ADDR_ERRORS, '0, 1'b1, value, error, done, waits);
      if (!done || error || value != 32'(exp_errors))
        fail($sformatf("presetn counter sweep point %0d: ERRORS read in the first cycle after gave slverr %b value %08h, expected %08h",
                       d, error, value, exp_errors));
      check_counters($sformatf("presetn counter sweep point %0d", d));
      expect_state(IDLE, $sformatf("presetn counter sweep point %0d", d));
    end

    // core reset over every cycle of a counter read
    for (int d = 0; d < 32; d++) begin
      tag = queue_taps(9, 8, 0, 0);
      tag = queue_taps(9, 1, 20, tag);
      wait_taps_taken(tag_last_tap[tag], 4000, "core reset counter sweep");
      core_cycles(8);
      fork
        begin
          int old_count;
          old_count = exp_packets;
          apb_transfer(1'b0, ADDR_PACKETS, '0, 1'b0, value, error, done, waits);
          if (!done) fail("counter read cut short without presetn");
          else if (!error && value != 32'(old_count) && value != 32'h0)
            fail($sformatf("core reset counter sweep point %0d: PACKETS read %08h, neither the old %0d nor 0", d, value, old_count));
        end
        begin
          @(negedge pclk);
          #(real'(d) * core_period + 0.61);
          @(posedge clk_core);
          #0.3;
          hold_reset(1'b1, 1'b0);
          clear_sources();
        end
      join
      wait_tap_ready($sformatf("core reset counter sweep point %0d", d));
      check_counters($sformatf("core reset counter sweep point %0d", d));
      expect_state(IDLE, $sformatf("core reset counter sweep point %0d", d));
    end
    $display("FIGURE build_cycles %0d", build_upper_max);
    $display("reset sweeps: presetn and core_rst_n over 32 points of a CTRL transfer and of a counter read, presetn over 32 points of a CTRL transfer from 5 to 4");
  endtask

  // TEST: APB
  task automatic test_apb();
    int tag;
    int state;
    int seen [0:7];
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    int low;
    int high;
    logic [11:0] unmapped [0:6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h400, 12'h7FC};
    start_up();
    run_en_low = 1'b0;
    core_cycles(20);

    // reset values
    read_expect(ADDR_CTRL, 32'h3, "CTRL after reset");
    read_expect(ADDR_ABORT, 32'h0, "ABORT after reset");
    expect_state(IDLE, "STATUS after reset");
    check_counters("after reset");

    // CTRL field
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF, "CTRL all ones");
    read_expect(ADDR_CTRL, 32'h7, "CTRL all ones");
    write_ok(ADDR_CTRL, 32'hABCD_EF08, "CTRL upper bits");
    read_expect(ADDR_CTRL, 32'h0, "CTRL upper bits");
    write_ok(ADDR_CTRL, 32'h5, "CTRL 5");
    read_expect(ADDR_CTRL, 32'h5, "CTRL 5");

    // two CTRL writes back to back: the second waits, the last wins
    apb_transfer(1'b1, ADDR_CTRL, 32'h2, 1'b0, value, error, done, waits);
    apb_transfer(1'b1, ADDR_CTRL, 32'h6, 1'b1, value, error, done, waits);
    if (!done || error) fail("second CTRL write did not end normally");
    if (waits == 0) fail("second CTRL write ended with no wait state while the first was crossing");
    read_expect(ADDR_CTRL, 32'h6, "CTRL after two writes");

    // error responses, which change nothing
    write_ok(ADDR_CTRL, 32'h3, "CTRL 3");
    expect_slverr(1'b1, ADDR_STATUS, "write to STATUS");
    expect_slverr(1'b1, ADDR_PACKETS, "write to PACKETS");
    expect_slverr(1'b1, ADDR_SYMBOLS, "write to SYMBOLS");
    expect_slverr(1'b1, ADDR_ERRORS, "write to ERRORS");
    expect_slverr(1'b1, ADDR_TEMPLATE, "write to the template window");
    expect_slverr(1'b1, 12'hFFC, "write to the template window");
    for (int i = 0; i < 7; i++) begin
      expect_slverr(1'b0, unmapped[i], "read of an unmapped address");
      expect_slverr(1'b1, unmapped[i], "write to an unmapped address");
    end
    read_expect(ADDR_CTRL, 32'h3, "CTRL after error responses");
    read_expect(ADDR_ABORT, 32'h0, "ABORT after error responses");
    write_ok(ADDR_ABORT, 32'h0, "ABORT write of 0");
    read_expect(ADDR_ABORT, 32'h0, "ABORT after a write of 0");
    expect_state(IDLE, "STATUS after error responses");
    check_counters("after error responses");

    // one packet through every state, with reads in each
    for (int s = 0; s < 8; s++) seen[s] = 0;
    set_shift(shift_of[14]);
    opt_tap_delay = 60;
    tag = queue_packet(14);
    while (last_tap < tag_last_tap[tag]) begin
      read_state(state, "STATUS during taps");
      seen[state]++;
      if (state == TAPS) expect_slverr(1'b0, ADDR_TEMPLATE + 12'h040, "template read in TAPS");
    end
    expect_slverr(1'b0, ADDR_TEMPLATE, "template read in BUILD");
    while (last_sent_chip < tag_first_chip[tag]) begin
      read_state(state, "STATUS before chip_first");
      seen[state]++;
      if (state == READY && seen[READY] == 1) expect_slverr(1'b0, ADDR_TEMPLATE + 12'h020, "template read in READY");
    end
    read_state(state, "STATUS after chip_first");
    seen[state]++;
    expect_slverr(1'b0, ADDR_TEMPLATE + 12'h7FC, "template read in RUN");
    wait_chip_sent(tag_last_chip[tag], 4000, "packet 14");
    core_cycles(6);
    run_en_low = 1'b1;
    core_cycles(4);
    read_state(state, "STATUS in FLUSH with run_en low");
    seen[state]++;
    if (state != FLUSH) fail($sformatf("packet state %0d after chip_last with run_en low, expected FLUSH", state));
    expect_slverr(1'b0, ADDR_TEMPLATE + 12'h100, "template read in FLUSH");
    check_counters("counters in FLUSH with run_en low");
    run_en_low = 1'b0;
    settle(tag, "packet 14");
    for (int s = 1; s < 6; s++) if (seen[s] == 0) fail($sformatf("packet state %0d never read during packet 14", s));

    // whole template window in IDLE, run_en high then low
    expect_state(IDLE, "after packet 14");
    read_templates(14, 0, 512, "template window with run_en high");
    set_shift(shift_of[8]);
    tag = queue_packet(8);
    settle(tag, "packet 8");
    run_en_low = 1'b1;
    core_cycles(10);
    read_templates(8, 0, 512, "template window with run_en low");
    expect_state(IDLE, "STATUS with run_en low");
    check_counters("counters with run_en low");
    run_en_low = 1'b0;

    // CTRL write during a packet leaves its shift alone
    set_shift(shift_of[9]);
    tag = queue_packet(9);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 9");
    write_ok(ADDR_CTRL, 32'h7, "CTRL write in BUILD");
    settle(tag, "packet 9 after a CTRL write in BUILD");
    read_templates(9, 0, 64, "packet 9 templates after a CTRL write in BUILD");
    read_expect(ADDR_CTRL, 32'h7, "CTRL written in BUILD");

    // template reads that meet a tap transfer in IDLE
    for (int d = 0; d < 8; d++) begin
      fork
        begin
          apb_transfer(1'b0, ADDR_TEMPLATE + 12'(4 * d), '0, 1'b0, value, error, done, waits);
          if (!error && value !== vectors[window_at[9] + d])
            fail($sformatf("template read meeting a tap, offset %0d: word %0d reads %08h, old contents %08h",
                           d, d, value, vectors[window_at[9] + d]));
        end
        begin
          @(negedge pclk);
          core_cycles(d * 3);
          tag = queue_taps(10, 1, 0, 0);
        end
      join
      abort_and_wait("abort after a template read met a tap");
    end

    // counters read while they count: taps in BUILD end packets and start new ones
    tag = queue_taps(11, 8, 4, 0);
    for (int i = 0; i < 12; i++) tag = queue_taps(11, 8, 4, tag);
    while (last_tap < tag_last_tap[tag]) begin
      low = packets_by_edge[int'((core_edge - 8) % 64)];
      read_ok(ADDR_PACKETS, value, "PACKETS while counting");
      high = exp_packets;
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("PACKETS read %0d while counting, outside the old %0d and new %0d", value, low, high));
      low = errors_by_edge[int'((core_edge - 8) % 64)];
      read_ok(ADDR_ERRORS, value, "ERRORS while counting");
      high = exp_errors;
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("ERRORS read %0d while counting, outside the old %0d and new %0d", value, low, high));
    end
    abort_and_wait("abort after the tap chain");

    // PACKETS and ERRORS past 8,192: an unbroken tap stream in which every
    // tap 0 after the first meets BUILD
    tag = new_tag(11);
    for (int i = 0; i < 8192; i++)
      for (int l = 0; l < 8; l++)
        push_tap(tag, vectors[taps_at[11] + l][15:0], 0, 0, l == 0, (i > 0 && l == 0) ? tag : 0);
    tag_last_tap[tag] = next_tap_id - 1;
    while (last_tap < tag_last_tap[tag]) begin
      low = packets_by_edge[int'((core_edge - 8) % 64)];
      read_ok(ADDR_PACKETS, value, "PACKETS in the tap stream");
      high = exp_packets;
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("PACKETS read %0d in the tap stream, outside the old %0d and new %0d", value, low, high));
      low = errors_by_edge[int'((core_edge - 8) % 64)];
      read_ok(ADDR_ERRORS, value, "ERRORS in the tap stream");
      high = exp_errors;
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("ERRORS read %0d in the tap stream, outside the old %0d and new %0d", value, low, high));
    end
    abort_and_wait("abort after the tap stream");
    check_counters("after the tap stream");
    if (exp_packets < 8192) fail($sformatf("the tap stream left PACKETS at %0d, under 8,192", exp_packets));

    // SYMBOLS read while decisions come
    set_shift(shift_of[15]);
    tag = queue_packet(15);
    wait_chip_sent(tag_first_chip[tag], 4000, "packet 15");
    while (pending(tag)) begin
      low = symbols_by_edge[int'((core_edge - 8) % 64)];
      read_ok(ADDR_SYMBOLS, value, "SYMBOLS while counting");
      high = decisions_seen;
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("SYMBOLS read %0d while counting, outside the old %0d and new %0d", value, low, high));
    end
    settle(tag, "packet 15");

    // ABORT pending with run_en low in IDLE
    run_en_low = 1'b1;
    core_cycles(10);
    write_ok(ADDR_ABORT, 32'h1, "ABORT with run_en low");
    core_cycles(40);
    read_expect(ADDR_ABORT, 32'h1, "ABORT pending while run_en is low");
    write_ok(ADDR_ABORT, 32'h1, "second ABORT while pending");
    read_expect(ADDR_ABORT, 32'h1, "ABORT pending while run_en is low");
    run_en_low = 1'b0;
    core_cycles(20);
    read_expect(ADDR_ABORT, 32'h0, "ABORT after run_en rose");
    expect_state(IDLE, "after the pending abort");
    check_counters("end of the APB run");
    $display("apb: reset values, CTRL field, error responses, every packet state, two template windows, counters while counting, PACKETS and ERRORS past 8,192, %0d transfers, longest wait %0d pclk",
             apb_transfers, apb_wait_max);
  endtask

  // TEST: PACKETS
  task automatic test_packets();
    int tag;
    int late_lead;
    start_up();

    // header phases, saturation, ties and one symbol, with stray chips around them
    for (int p = 8; p <= 14; p++) begin
      set_shift(shift_of[p]);
      opt_tap_delay = 15;
      opt_junk_early = 10;
      opt_junk_before = 40;
      opt_junk_after = 6;
      tag = queue_packet(p);
      settle(tag, $sformatf("packet %0d", p));
    end
    check_counters("after packets 8 to 14");
    $display("packets: the one-symbol packet was decided %0d enabled cycles after its last chip", single_latency);

    // both survivors tie in every search, and the lower hypothesis index must win
    for (int p = tie_first; p < packet_total; p++) begin
      set_shift(shift_of[p]);
      tag = queue_packet(p);
      settle(tag, $sformatf("survivor tie packet %0d", p));
    end
    check_counters("after the survivor tie packets");

    // chip_first one cycle under the minimum lead, which the build has long met
    set_shift(shift_of[9]);
    opt_lead = LEAD - 1;
    tag = queue_packet(9);
    wait_ready(tag, "packet 9 at a lead of 1,199 cycles");
    settle(tag, "packet 9 at a lead of 1,199 cycles");

    // The same packet with chip_first late in BUILD. The lead is set just
    // under the part of the build that the STATUS reads above saw, so the
    // chip must meet BUILD, count an error and end the packet undecided.
    if (build_lower < 2 * 64) fail($sformatf("the build was seen for only %0d cycles, too few to place chip_first in it", build_lower));
    set_shift(shift_of[9]);
    opt_lead = build_lower - 2;
    opt_expect = 1'b0;
    opt_first_error = 1'b1;
    late_lead = opt_lead;
    tag = queue_packet(9);
    exp_errors++;
    wait_chip_sent(tag_first_chip[tag], 20000, "packet 9 with chip_first late in BUILD");
    core_cycles(30);
    expect_state(IDLE, "after chip_first late in BUILD");
    check_counters("after chip_first late in BUILD");
    wait_chip_sent(tag_last_chip[tag], 20000, "packet 9 with chip_first late in BUILD");
    core_cycles(120);
    check_counters("after the chips of the packet ended in BUILD");

    // chip_first in BUILD
    set_shift(shift_of[10]);
    opt_lead = 30;
    opt_expect = 1'b0;
    opt_first_error = 1'b1;
    tag = queue_packet(10);
    exp_errors++;
    wait_chip_sent(tag_last_chip[tag], 20000, "packet 10 with chip_first in BUILD");
    core_cycles(120);
    expect_state(IDLE, "after chip_first in BUILD");
    check_counters("after chip_first in BUILD");
    tag = queue_packet(10);
    settle(tag, "packet 10 after chip_first in BUILD");

    // chip_first early in BUILD, then template reads back to back through the
    // run-on. The build runs on in IDLE to its end, so once the build's time
    // has passed every word must be the packet's own, whichever cycles the
    // reads took. Packets 12 and 9 differ in every codeword.
    for (int round = 0; round < 3; round++) begin
      int p;
      int reads;
      logic [31:0] value;
      p = round % 2 == 0 ? 12 : 9;
      set_shift(shift_of[p]);
      opt_lead = 20;
      opt_expect = 1'b0;
      opt_first_error = 1'b1;
      tag = queue_packet(p);
      exp_errors++;
      wait_chip_sent(tag_first_chip[tag], 20000, $sformatf("run-on with reads, round %0d", round));
      core_cycles(4);
      expect_state(IDLE, $sformatf("run-on with reads, round %0d", round));
      reads = 0;
      while (core_edge - last_tap_edge < BUILD_LIMIT + 50) begin
        read_ok(ADDR_TEMPLATE + 12'(4 * random_below(512)), value, $sformatf("template read in a run-on, round %0d", round));
        reads++;
      end
      wait_chip_sent(tag_last_chip[tag], 20000, $sformatf("run-on with reads, round %0d", round));
      core_cycles(20);
      read_templates(p, 0, 512, $sformatf("templates after a run-on met by %0d reads, round %0d", reads, round));
    end
    check_counters("after the run-ons met by template reads");

    // chip_first in IDLE
    push_chip(0, 12'h041, 1'b1, 2'd1, 1'b0, 0, 0, 1'b0, 3);
    exp_errors++;
    wait_chip_sent(next_chip_id - 1, 200, "chip_first in IDLE");
    core_cycles(20);
    expect_state(IDLE, "after chip_first in IDLE");
    check_counters("after chip_first in IDLE");
    $display("packets: header phases 0 to 3, saturation, ties, one symbol, %0d survivor tie packets, stray chips in TAPS, BUILD, READY and FLUSH, leads of 1,200, 1,199 and %0d (late in BUILD), chip_first in BUILD and IDLE, template reads through three run-ons",
             packet_total - tie_first, late_lead);
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int tag;
    int next_tag;
    start_up();

    // a packet without chip_last, ended by the next packet's taps
    set_shift(shift_of[15]);
    opt_last_at = -2;
    tag = queue_packet(15);
    opt_taps_after = tag_last_chip[tag];
    opt_tap_delay = 0;
    wait_chip_sent(tag_last_chip[tag], 20000, "packet 15 without chip_last");
    settle(tag, "packet 15 without chip_last");
    core_cycles(200);
    expect_state(RUN, "packet without chip_last");
    set_shift(shift_of[16]);
    opt_ends_tag = tag;
    next_tag = queue_packet(16);
    settle(next_tag, "packet 16 after a packet without chip_last");
    check_counters("after a packet without chip_last");

    // taps in BUILD
    set_shift(shift_of[16]);
    opt_expect = 1'b0;
    tag = queue_packet(16);
    clear_chips_of(tag);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 16 taps");
    core_cycles(10);
    expect_state(BUILD, "taps in BUILD");
    set_shift(shift_of[9]);
    opt_ends_tag = tag;
    next_tag = queue_packet(9);
    settle(next_tag, "packet 9 after taps in BUILD");
    read_templates(9, 0, 512, "templates after taps in BUILD");
    check_counters("after taps in BUILD");

    // taps late in BUILD
    set_shift(shift_of[12]);
    opt_expect = 1'b0;
    tag = queue_packet(12);
    clear_chips_of(tag);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 12 taps");
    core_cycles(300 + random_below(300));
    set_shift(shift_of[11]);
    opt_ends_tag = tag;
    next_tag = queue_packet(11);
    settle(next_tag, "packet 11 after taps late in BUILD");
    read_templates(11, 0, 512, "templates after taps late in BUILD");
    check_counters("after taps late in BUILD");

    // taps in READY
    set_shift(shift_of[10]);
    opt_expect = 1'b0;
    tag = queue_packet(10);
    clear_chips_of(tag);
    wait_ready(tag, "packet 10 built");
    set_shift(shift_of[11]);
    opt_ends_tag = tag;
    next_tag = queue_packet(11);
    settle(next_tag, "packet 11 after taps in READY");
    check_counters("after taps in READY");

    // taps in RUN
    set_shift(shift_of[17]);
    tag = queue_packet(17);
    set_shift(shift_of[18]);
    opt_ends_tag = tag;
    opt_taps_after = tag_first_chip[tag] + 8 * 6 + 3;
    next_tag = queue_packet(18);
    settle(tag, "packet 17 ended by taps in RUN");
    settle(next_tag, "packet 18 after taps in RUN");
    check_counters("after taps in RUN");

    // chip_first again in RUN
    set_shift(shift_of[19]);
    opt_first_again_at = 8 * 4 + 3;
    tag = queue_packet(19);
    exp_errors++;
    settle(tag, "packet 19 with chip_first in RUN");
    core_cycles(200);
    expect_state(IDLE, "after chip_first in RUN");
    check_counters("after chip_first in RUN");

    // chip_last on a chip that is not the eighth
    set_shift(shift_of[15]);
    opt_last_at = 8 * 5 + 2;
    tag = queue_packet(15);
    exp_errors++;
    settle(tag, "packet 15 with chip_last on a third chip");
    core_cycles(200);
    expect_state(IDLE, "after a misplaced chip_last");
    check_counters("after a misplaced chip_last");

    // chip_first in FLUSH ends the packet before its last two decisions
    set_shift(shift_of[16]);
    tag = queue_packet(16);
    push_chip(0, 12'h7C1, 1'b1, 2'd0, 1'b0, 0, 0, 1'b0, 3);
    wait_chip_sent(tag_last_chip[tag], 20000, "packet 16");
    cut_packet(tag, core_edge + 100000);
    wait_chip_sent(next_chip_id - 1, 100, "chip_first in FLUSH");
    cut_packet(tag, chip_edge_at[(next_chip_id - 1) % RING] + 3);
    cut_lo_enabled[tag] = chip_enabled_at[(next_chip_id - 1) % RING];
    exp_errors++;
    settle(tag, "packet 16 with chip_first in FLUSH");
    core_cycles(100);
    expect_state(IDLE, "after chip_first in FLUSH");
    check_counters("after chip_first in FLUSH");

    // A tap at 16 consecutive cycles in the build of packet 12, then an abort
    // in TAPS. Every codeword must then read as packet 12's template or as the
    // one before it, never as a mix. Word 6 holds u6, which differs between
    // packets 12 and 9 and between shifts 2 and 5.
    set_shift(shift_of[9]);
    opt_expect = 1'b0;
    tag = queue_packet(9);
    clear_chips_of(tag);
    wait_ready(tag, "packet 9 built before the tap sweep");
    abort_and_wait("abort in READY before the tap sweep");
    for (int d = 0; d < 16; d++) begin
      longint eighth_edge;
      int newer;
      logic [31:0] value;
      set_shift(shift_of[12]);
      tag = queue_taps(12, 8, 0, 0);
      wait_taps_taken(tag_last_tap[tag], 2000, $sformatf("tap sweep point %0d", d));
      eighth_edge = last_tap_edge;
      set_shift(5);
      next_tag = queue_taps(9, 1, 300 + d, tag);
      wait_taps_taken(tag_last_tap[next_tag], 2000, $sformatf("tap sweep point %0d", d));
      if (last_tap_edge - eighth_edge != longint'(300 + d))
        fail($sformatf("tap sweep point %0d: the tap came %0d cycles after the eighth, not %0d",
                       d, last_tap_edge - eighth_edge, 300 + d));
      abort_and_wait($sformatf("abort in TAPS, tap sweep point %0d", d));
      expect_state(IDLE, $sformatf("tap sweep point %0d", d));
      newer = 0;
      for (int c = 0; c < 64; c++) begin
        read_ok(ADDR_TEMPLATE + 12'(32 * c + 24), value, $sformatf("tap sweep point %0d", d));
        if (value === vectors[window_at[12] + 8 * c + 6]) newer++;
        else if (value !== vectors[window_at[9] + 8 * c + 6])
          fail($sformatf("tap sweep point %0d: codeword %0d word 6 reads %08h, neither packet 12's %08h nor the old %08h",
                         d, c, value, vectors[window_at[12] + 8 * c + 6], vectors[window_at[9] + 8 * c + 6]));
      end
      if (d == 0 || d == 15) $display("errors: tap sweep point %0d left %0d codewords of packet 12", d, newer);
    end
    check_counters("after the tap sweep in BUILD");

    // The same with the ninth tap 1 to 4 cycles after the eighth, so that at
    // the first point the sequencer takes it at the edge that starts the
    // build. The build is given its whole time before the abort, and every
    // codeword must still read as packet 12's or as the one before.
    for (int d = 1; d <= 4; d++) begin
      longint eighth_edge;
      logic [31:0] value;
      set_shift(shift_of[12]);
      tag = queue_taps(12, 8, 0, 0);
      next_tag = queue_taps(9, 1, d, tag);
      wait_taps_taken(tag_last_tap[tag], 2000, $sformatf("early tap point %0d", d));
      eighth_edge = last_tap_edge;
      wait_taps_taken(tag_last_tap[next_tag], 2000, $sformatf("early tap point %0d", d));
      if (last_tap_edge - eighth_edge != longint'(d))
        fail($sformatf("early tap point %0d: the tap came %0d cycles after the eighth, not %0d",
                       d, last_tap_edge - eighth_edge, d));
      core_cycles(BUILD_LIMIT);
      abort_and_wait($sformatf("abort in TAPS, early tap point %0d", d));
      expect_state(IDLE, $sformatf("early tap point %0d", d));
      for (int c = 0; c < 64; c++) begin
        read_ok(ADDR_TEMPLATE + 12'(32 * c + 24), value, $sformatf("early tap point %0d", d));
        if (value !== vectors[window_at[12] + 8 * c + 6] && value !== vectors[window_at[9] + 8 * c + 6])
          fail($sformatf("early tap point %0d: codeword %0d word 6 reads %08h, neither packet 12's %08h nor the old %08h",
                         d, c, value, vectors[window_at[12] + 8 * c + 6], vectors[window_at[9] + 8 * c + 6]));
      end
    end
    check_counters("after the early taps in BUILD");

    // a normal packet at the end
    set_shift(shift_of[14]);
    tag = queue_packet(14);
    settle(tag, "packet 14 after the error cases");
    check_counters("end of the error run");
    $display("errors: no chip_last then taps, taps in BUILD, READY and RUN, chip_first in RUN and FLUSH, chip_last off the eighth chip, a tap at 16 cycles of a build and at 1 to 4 cycles after the eighth tap with the template window read after");
  endtask

  // drop a packet's chips; what waits for them may go once nothing is left before
  function automatic void clear_chips_of(input int tag);
    for (int i = chip_queue.size() - 1; i >= 0; i--) begin
      if (chip_queue[i].tag == tag) chip_queue.delete(i);
    end
    if (chip_queue.size() == 0) last_sent_chip = next_chip_id - 1;
  endfunction

  // TEST: ABORT
  task automatic test_abort();
    int tag;
    int state;
    longint last_chip_edge;
    longint target;
    longint write_end;
    int offset_min;
    int offset_max;
    start_up();

    // abort in IDLE
    abort_and_wait("abort in IDLE");
    expect_state(IDLE, "abort in IDLE");

    // abort in TAPS, BUILD, READY and RUN, each followed by a whole packet
    set_shift(shift_of[8]);
    tag = queue_taps(8, 3, 0, 0);
    wait_taps_taken(tag_last_tap[tag], 2000, "three taps");
    expect_state(TAPS, "before abort in TAPS");
    abort_and_wait("abort in TAPS");
    expect_state(IDLE, "after abort in TAPS");
    tag = queue_packet(8);
    settle(tag, "packet 8 after abort in TAPS");

    // with run_en low the builder is held and the tap buffer fills
    set_shift(shift_of[9]);
    tag = queue_taps(9, 6, 0, 0);
    wait_taps_taken(tag_last_tap[tag] - 4, 2000, "taps before run_en falls");
    run_en_low = 1'b1;
    core_cycles(30);
    if (tap_ready !== 1'b0) fail("tap_ready high with run_en held low and more taps offered than the buffer holds");
    write_ok(ADDR_ABORT, 32'h1, "abort with the tap buffer full");
    core_cycles(30);
    read_expect(ADDR_ABORT, 32'h1, "abort pending with run_en low");
    tap_queue.delete();
    last_tap = next_tap_id - 1;
    run_en_low = 1'b0;
    core_cycles(30);
    read_expect(ADDR_ABORT, 32'h0, "abort taken when run_en rose");
    expect_state(IDLE, "after abort with the tap buffer full");
    tag = queue_packet(9);
    settle(tag, "packet 9 after abort with the tap buffer full");

    // aborts early and late in BUILD; the next packet's templates must be whole
    set_shift(shift_of[15]);
    opt_expect = 1'b0;
    tag = queue_packet(15);
    clear_chips_of(tag);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 15 taps");
    core_cycles(5);
    expect_state(BUILD, "before abort early in BUILD");
    abort_and_wait("abort early in BUILD");
    expect_state(IDLE, "after abort early in BUILD");
    set_shift(shift_of[10]);
    tag = queue_packet(10);
    settle(tag, "packet 10 right after abort in BUILD");
    read_templates(10, 0, 512, "templates after abort early in BUILD");

    set_shift(shift_of[17]);
    opt_expect = 1'b0;
    tag = queue_packet(17);
    clear_chips_of(tag);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 17 taps");
    core_cycles(300 + random_below(400));
    read_state(state, "before abort late in BUILD");
    if (state != BUILD && state != READY) fail($sformatf("packet state %0d before abort late in BUILD", state));
    if (state == READY) $display("abort: the late abort met READY, the build took under %0d cycles", core_edge - last_tap_edge);
    abort_and_wait("abort late in BUILD");
    set_shift(shift_of[12]);
    tag = queue_packet(12);
    settle(tag, "packet 12 right after abort late in BUILD");
    read_templates(12, 0, 512, "templates after abort late in BUILD");

    set_shift(shift_of[11]);
    opt_expect = 1'b0;
    tag = queue_packet(11);
    clear_chips_of(tag);
    wait_ready(tag, "packet 11 built");
    abort_and_wait("abort in READY");
    expect_state(IDLE, "after abort in READY");

    set_shift(shift_of[15]);
    tag = queue_packet(15);
    wait_chip_sent(tag_first_chip[tag] + 8 * 4 + 5, 20000, "packet 15");
    abort_packet(tag, "abort in RUN");
    expect_state(IDLE, "after abort in RUN");
    clear_sources();
    set_shift(shift_of[11]);
    tag = queue_packet(11);
    settle(tag, "packet 11 after abort in RUN");

    // abort written so that it is taken around chip_last, before and in FLUSH
    set_shift(shift_of[14]);
    offset_min = 1000000;
    offset_max = -1000000;
    for (int d = 0; d < 16; d++) begin
      tag = queue_packet(14);
      wait_chip_sent(tag_first_chip[tag], 20000, "packet 14");
      last_chip_edge = core_edge + 7 * CHIP_GAP;
      target = last_chip_edge - 28 + 2 * d;
      while (core_edge < target) @(negedge clk_core);
      abort_packet(tag, $sformatf("abort around chip_last, point %0d", d));
      write_end = cut_after[tag] - ABORT_SLACK;
      settle(tag, $sformatf("packet 14 aborted around chip_last, point %0d", d));
      core_cycles(120);
      if (chip_id_at[tag_first_chip[tag] % RING] == tag_first_chip[tag] && chip_id_at[(tag_first_chip[tag] + 7) % RING] == tag_first_chip[tag] + 7) begin
        if (int'(write_end - chip_edge_at[(tag_first_chip[tag] + 7) % RING]) < offset_min) offset_min = int'(write_end - chip_edge_at[(tag_first_chip[tag] + 7) % RING]);
        if (int'(write_end - chip_edge_at[(tag_first_chip[tag] + 7) % RING]) > offset_max) offset_max = int'(write_end - chip_edge_at[(tag_first_chip[tag] + 7) % RING]);
      end
      if (tag_decided[tag] != 0) fail($sformatf("abort around chip_last, point %0d: the packet still decided", d));
      expect_state(IDLE, $sformatf("abort around chip_last, point %0d", d));
    end
    check_counters("after aborts around chip_last");
    $display("abort: ABORT writes ended from %0d to %0d cycles after chip_last", offset_min, offset_max);
    if (offset_min > -6 || offset_max < 6) fail("abort sweep did not straddle chip_last");

    // abort with run_en low in RUN, just ahead of a decision
    set_shift(shift_of[16]);
    tag = queue_packet(16);
    wait_chip_sent(tag_first_chip[tag] + 8 * 5 + 7, 20000, "packet 16");
    core_cycles(72);
    run_en_low = 1'b1;
    cut_packet(tag, core_edge);
    core_cycles(4);
    write_ok(ADDR_ABORT, 32'h1, "abort with run_en low");

    // a tap waits in the buffer when the abort is taken, and is dropped with it
    push_tap(0, vectors[taps_at[17]][15:0], 0, 0, 1'b0, 0);
    wait_taps_taken(next_tap_id - 1, 200, "tap with an abort pending");
    core_cycles(60);
    read_expect(ADDR_ABORT, 32'h1, "abort pending with run_en low");
    expect_state(RUN, "abort pending with run_en low");
    run_en_low = 1'b0;
    core_cycles(200);
    read_expect(ADDR_ABORT, 32'h0, "abort taken after run_en rose");
    expect_state(IDLE, "after abort with run_en low");
    settle(tag, "packet 16 aborted with run_en low");
    clear_sources();
    check_counters("after an abort that met a buffered tap");

    // presetn after clk_core has seen the abort: the abort is still taken
    set_shift(shift_of[18]);
    tag = queue_packet(18);
    wait_chip_sent(tag_first_chip[tag] + 8 * 3 + 2, 20000, "packet 18");
    run_en_low = 1'b1;
    cut_packet(tag, core_edge);
    core_cycles(4);
    write_ok(ADDR_ABORT, 32'h1, "abort before presetn");
    core_cycles(40);
    read_expect(ADDR_ABORT, 32'h1, "abort pending before presetn");
    hold_reset(1'b0, 1'b1);
    read_expect(ADDR_ABORT, 32'h0, "ABORT after presetn");
    expect_state(RUN, "abort pending across presetn");
    run_en_low = 1'b0;
    core_cycles(30);
    expect_state(IDLE, "abort seen by clk_core before presetn");
    settle(tag, "packet 18 aborted across presetn");
    clear_sources();

    // core reset with an abort pending: it is acted on in IDLE after the release
    set_shift(shift_of[19]);
    tag = queue_packet(19);
    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 6, 20000, "packet 19");
    run_en_low = 1'b1;
    cut_packet(tag, core_edge);
    core_cycles(4);
    write_ok(ADDR_ABORT, 32'h1, "abort before core reset");
    core_cycles(20);
    @(posedge clk_core);
    #0.3;
    time_releases(1'b0);
    hold_reset(1'b1, 1'b0);
    clear_sources();
    run_en_low = 1'b0;
    wait_tap_ready("core reset with an abort pending");
    time_releases(1'b1);
    for (int i = 0; i < 40; i++) begin
      logic [31:0] value;
      read_ok(ADDR_ABORT, value, "abort pending across core reset");
      if (value == 32'h0) break;
    end
    read_expect(ADDR_ABORT, 32'h0, "abort pending across core reset");
    expect_state(IDLE, "after core reset with an abort pending");
    check_counters("after core reset with an abort pending");

    // a whole packet after all aborts, none of which counts as an error
    set_shift(shift_of[17]);
    tag = queue_packet(17);
    settle(tag, "packet 17 after the aborts");
    check_counters("end of the abort run");
    $display("abort: in IDLE, TAPS, TAPS with a full buffer, BUILD, READY, RUN, 16 points around chip_last, RUN with run_en low and a buffered tap, across presetn and across core reset");
  endtask

  // TEST: STATUS ERROR FLAG
  // Packet 8 has four symbols, so its flush holds two decisions: symbol 2
  // leaves 75 and symbol 3 76 enabled cycles after the last chip.
  localparam int FLUSH_PACKET = 8;
  localparam int LAST_DECISION = DECISION_CYCLE + 1;

  // the bench's own expectation first, then STATUS bit 4 and the state
  task automatic expect_flag(input bit flag, input int state, input string what);
    logic [31:0] value;
    longint start;
    if (flag_final() != flag)
      fail($sformatf("%s: the bench's flag model gives %b, the test expects %b", what, flag_final(), flag));
    start = core_edge;
    read_ok(ADDR_STATUS, value, what);
    if (value[4] === flag) check_status(value, start, what);
    else fail($sformatf("%s: STATUS error flag %b, expected %b", what, value[4], flag));
    if (state >= 0 && int'(value[2:0]) != state)
      fail($sformatf("%s: packet state %0d, expected %0d", what, value[2:0], state));
  endtask

  // chip_first outside READY, with chip_last if asked
  task automatic send_error_chip(input bit last, input string what);
    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), last, 0, 0, 1'b0, 3);
    exp_errors++;
    wait_chip_sent(next_chip_id - 1, 4000, what);
    core_cycles(8);
  endtask

  // A whole packet. The flag must hold through its build and its first
  // decision, and be clear after its last.
  task automatic flag_packet(input int p, input string what);
    int tag;
    bit held;
    held = flag_final();
    set_shift(shift_of[p]);
    tag = queue_packet(p);
    wait_taps_taken(tag_last_tap[tag], 4000, what);
    core_cycles(10);
    expect_flag(held, BUILD, {what, ", build"});
    if (symbols_of[p] > 2) begin
      wait_chip_sent(tag_first_chip[tag] + 15, 20000, what);
      while (tag_decided[tag] == 0 && pending(tag)) @(negedge clk_core);
      expect_flag(held, RUN, {what, ", after the first decision"});
    end
    settle(tag, what);
    expect_flag(1'b0, IDLE, {what, ", after the last decision"});
    check_counters(what);
  endtask

  task automatic clear_by_core_reset(input string what);
    @(posedge clk_core);
    #0.3;
    hold_reset(1'b1, 1'b0);
    clear_sources();
    wait_tap_ready(what);
  endtask

  // STATUS read set up in the first pclk cycle after a reset ends. After a
  // core reset it may end in error until the pclk side sees the core, and
  // is then repeated.
  task automatic status_after_reset(input bit core, input bit flag, input int state, input string what);
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    int reads;
    longint start;
    reads = 0;
    do begin
      start = core_edge;
      apb_transfer(1'b0, ADDR_STATUS, '0, reads == 0, value, error, done, waits);
      reads++;
    end while (core && (!done || error) && reads < 10);
    if (!done || error) begin
      fail($sformatf("%s: STATUS read %0d after the reset gave done %b slverr %b", what, reads, done, error));
      return;
    end
    $display("status flag: %s, read %0d ended normally", what, reads);
    if (value[4] === flag) check_status(value, start, what);
    else fail($sformatf("%s: STATUS error flag %b, expected %b", what, value[4], flag));
    if (int'(value[2:0]) != state) fail($sformatf("%s: packet state %0d, expected %0d", what, value[2:0], state));
  endtask

  // chip_first captured offset enabled cycles after the last chip of the
  // flush packet, so that it acts at the edge after; at 75 it meets the
  // flush's last cycle
  task automatic flush_error(input int offset);
    int tag;
    int id;
    int decided;
    longint last_enabled;
    string what;
    what = $sformatf("chip_first acting %0d cycles after chip_last", offset + 1);
    if (flag_final()) clear_by_core_reset(what);
    set_shift(shift_of[FLUSH_PACKET]);
    tag = queue_packet(FLUSH_PACKET);
    wait_chip_sent(tag_last_chip[tag], 20000, what);
    core_cycles(2);
    last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
    cut_packet(tag, core_edge + 100000);
    chip_hold = last_enabled + offset;
    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 3);
    exp_errors++;
    id = next_chip_id - 1;
    wait_chip_sent(id, 200, what);
    core_cycles(2);
    if (chip_enabled_at[id % RING] != last_enabled + offset)
      fail($sformatf("%s: the chip was captured %0d enabled cycles after chip_last", what,
                     chip_enabled_at[id % RING] - last_enabled));
    cut_packet(tag, chip_edge_at[id % RING] + 3);
    cut_lo_enabled[tag] = chip_enabled_at[id % RING];
    settle(tag, what);
    core_cycles(20);
    decided = symbols_of[FLUSH_PACKET] - (offset < DECISION_CYCLE ? 2 : offset < LAST_DECISION ? 1 : 0);
    if (tag_decided[tag] != decided)
      fail($sformatf("%s: %0d decisions, expected %0d", what, tag_decided[tag], decided));
    expect_flag(1'b1, IDLE, what);
    check_counters(what);
  endtask

  // An abort taken at the enabled edge after last chip + offset, which is
  // the edge of the flush's last cycle at offset 75. run_en is held low
  // from that edge until the abort is pending, so both come at once.
  task automatic flush_abort(input int offset);
    int tag;
    int decided;
    bit flag;
    longint last_enabled;
    string what;
    what = $sformatf("abort acting %0d cycles after chip_last", offset + 1);
    if (!flag_final()) send_error_chip(1'b0, {what, ", flag set first"});
    set_shift(shift_of[FLUSH_PACKET]);
    tag = queue_packet(FLUSH_PACKET);
    wait_chip_sent(tag_last_chip[tag], 20000, what);
    core_cycles(2);
    last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
    cut_packet(tag, core_edge + 100000);
    hold_after = last_enabled + offset;
    while (!run_en_low) @(negedge clk_core);
    core_cycles(2);
    if (enabled_edges != last_enabled + offset)
      fail($sformatf("%s: run_en held after %0d enabled cycles", what, enabled_edges - last_enabled));
    flag = offset < LAST_DECISION;
    expect_flag(flag, flag ? FLUSH : IDLE, {what, ", run_en low"});
    write_ok(ADDR_ABORT, 32'h1, what);
    core_cycles(40);
    read_expect(ADDR_ABORT, 32'h1, {what, ", pending"});
    run_en_low = 1'b0;
    core_cycles(30);
    read_expect(ADDR_ABORT, 32'h0, {what, ", taken"});
    decided = symbols_of[FLUSH_PACKET] - (offset < DECISION_CYCLE ? 2 : offset < LAST_DECISION ? 1 : 0);
    if (tag_decided[tag] != decided)
      fail($sformatf("%s: %0d decisions, expected %0d", what, tag_decided[tag], decided));
    expect_flag(flag, IDLE, what);
    cut_after[tag] = core_edge;
    drop_cut_entries();
    check_counters(what);
  endtask

  // run_en held low, an abort made pending, then run_en raised with a
  // chip_first that would be an error; both act at the same enabled edge
  task automatic abort_meets_error(input int state, input string what);
    int id;
    run_en_low = 1'b1;
    core_cycles(4);
    write_ok(ADDR_ABORT, 32'h1, what);
    core_cycles(40);
    read_expect(ADDR_ABORT, 32'h1, {what, ", pending"});
    expect_flag(1'b0, state, {what, ", pending"});
    push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 0);
    id = next_chip_id - 1;
    run_en_low = 1'b0;
    wait_chip_sent(id, 100, what);
    core_cycles(30);
    if (chip_edge_at[id % RING] != run_en_change_edge)
      fail($sformatf("%s: the chip came %0d cycles after run_en rose", what, chip_edge_at[id % RING] - run_en_change_edge));
    read_expect(ADDR_ABORT, 32'h0, {what, ", taken"});
    expect_flag(1'b0, IDLE, what);
    check_counters(what);
  endtask

  task automatic test_status_flag();
    int tag;
    int next_tag;
    int old_reads;
    int new_reads;
    longint last_enabled;
    longint start;
    logic [31:0] value;
    bit error;
    bit done;
    int waits;
    start_up();
    expect_flag(1'b0, IDLE, "after start-up");
    flag_packet(9, "packet 9 after start-up");

    // EACH ERROR SETS THE FLAG
    send_error_chip(1'b0, "chip_first in IDLE");
    expect_flag(1'b1, IDLE, "chip_first in IDLE");
    check_counters("chip_first in IDLE");
    flag_packet(10, "packet 10 after chip_first in IDLE");

    tag = queue_taps(11, 3, 0, 0);
    wait_taps_taken(tag_last_tap[tag], 2000, "three taps");
    expect_flag(1'b0, TAPS, "before chip_first in TAPS");
    send_error_chip(1'b0, "chip_first in TAPS");
    expect_flag(1'b1, IDLE, "chip_first in TAPS");
    check_counters("chip_first in TAPS");
    flag_packet(11, "packet 11 after chip_first in TAPS");

    tag = queue_taps(13, 8, 0, 0);
    wait_taps_taken(tag_last_tap[tag], 2000, "eight taps");
    core_cycles(10);
    expect_flag(1'b0, BUILD, "before chip_first in BUILD");
    send_error_chip(1'b0, "chip_first in BUILD");
    expect_flag(1'b1, IDLE, "chip_first in BUILD");
    check_counters("chip_first in BUILD");
    core_cycles(BUILD_LIMIT);
    flag_packet(13, "packet 13 after chip_first in BUILD");

    tag = queue_taps(9, 8, 0, 0);
    wait_ready(tag, "packet 9 built");
    expect_flag(1'b0, READY, "before chip_first with chip_last in READY");
    send_error_chip(1'b1, "chip_first with chip_last in READY");
    expect_flag(1'b1, IDLE, "chip_first with chip_last in READY");
    check_counters("chip_first with chip_last in READY");
    flag_packet(9, "packet 9 after chip_first with chip_last");

    set_shift(shift_of[10]);
    opt_first_again_at = 8 * 2 + 3;
    tag = queue_packet(10);
    exp_errors++;
    settle(tag, "packet 10 with chip_first in RUN");
    core_cycles(20);
    expect_flag(1'b1, IDLE, "chip_first in RUN");
    check_counters("chip_first in RUN");
    flag_packet(11, "packet 11 after chip_first in RUN");

    set_shift(shift_of[13]);
    opt_last_at = 8 * 2 + 4;
    tag = queue_packet(13);
    exp_errors++;
    settle(tag, "packet 13 with chip_last off the eighth chip");
    core_cycles(20);
    expect_flag(1'b1, IDLE, "chip_last off the eighth chip");
    check_counters("chip_last off the eighth chip");
    flag_packet(9, "packet 9 after chip_last off the eighth chip");

    set_shift(shift_of[FLUSH_PACKET]);
    tag = queue_packet(FLUSH_PACKET);
    wait_chip_sent(tag_last_chip[tag], 20000, "packet 8 before chip_first in FLUSH");
    cut_packet(tag, core_edge + 100000);
    expect_flag(1'b0, FLUSH, "before chip_first in FLUSH");
    send_error_chip(1'b0, "chip_first in FLUSH");
    cut_packet(tag, chip_edge_at[(next_chip_id - 1) % RING] + 3);
    cut_lo_enabled[tag] = chip_enabled_at[(next_chip_id - 1) % RING];
    settle(tag, "packet 8 with chip_first in FLUSH");
    if (tag_decided[tag] != symbols_of[FLUSH_PACKET] - 2)
      fail($sformatf("chip_first in FLUSH: %0d decisions, expected %0d", tag_decided[tag], symbols_of[FLUSH_PACKET] - 2));
    expect_flag(1'b1, IDLE, "chip_first in FLUSH");
    check_counters("chip_first in FLUSH");
    flag_packet(10, "packet 10 after chip_first in FLUSH");

    // A tap in BUILD, READY or RUN is an error and starts a packet: the flag
    // is set and holds through the new packet until its last decision.
    set_shift(shift_of[11]);
    opt_expect = 1'b0;
    tag = queue_packet(11);
    clear_chips_of(tag);
    wait_taps_taken(tag_last_tap[tag], 2000, "packet 11 taps");
    core_cycles(10);
    expect_flag(1'b0, BUILD, "before a tap in BUILD");
    opt_ends_tag = tag;
    next_tag = queue_packet(13);
    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in BUILD");
    core_cycles(10);
    expect_flag(1'b1, BUILD, "a tap in BUILD, new packet");
    check_counters("a tap in BUILD");
    settle(next_tag, "packet 13 started by a tap in BUILD");
    expect_flag(1'b0, IDLE, "after packet 13 started by a tap in BUILD");

    set_shift(shift_of[9]);
    opt_expect = 1'b0;
    tag = queue_packet(9);
    clear_chips_of(tag);
    wait_ready(tag, "packet 9 built");
    expect_flag(1'b0, READY, "before a tap in READY");
    set_shift(shift_of[10]);
    opt_ends_tag = tag;
    next_tag = queue_packet(10);
    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in READY");
    core_cycles(10);
    expect_flag(1'b1, BUILD, "a tap in READY, new packet");
    check_counters("a tap in READY");
    settle(next_tag, "packet 10 started by a tap in READY");
    expect_flag(1'b0, IDLE, "after packet 10 started by a tap in READY");

    set_shift(shift_of[11]);
    tag = queue_packet(11);
    set_shift(shift_of[13]);
    opt_ends_tag = tag;
    opt_taps_after = tag_first_chip[tag] + 8 * 2 + 3;
    next_tag = queue_packet(13);
    wait_chip_sent(tag_first_chip[tag] + 8, 20000, "packet 11 before a tap in RUN");
    expect_flag(1'b0, RUN, "before a tap in RUN");
    wait_taps_taken(tag_last_tap[next_tag], 2000, "tap in RUN");
    core_cycles(10);
    expect_flag(1'b1, BUILD, "a tap in RUN, new packet");
    check_counters("a tap in RUN");
    settle(tag, "packet 11 ended by a tap in RUN");
    settle(next_tag, "packet 13 started by a tap in RUN");
    expect_flag(1'b0, IDLE, "after packet 13 started by a tap in RUN");
    check_counters("after the taps in BUILD, READY and RUN");

    // THE FLAG HOLDS THROUGH AN ABORT, RUN ENABLE LOW AND PRESETN
    send_error_chip(1'b0, "chip_first in IDLE before an abort in RUN");
    set_shift(shift_of[9]);
    tag = queue_packet(9);
    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 9 before an abort in RUN");
    abort_packet(tag, "abort in RUN with the flag set");
    clear_sources();
    expect_flag(1'b1, IDLE, "after an abort in RUN");
    abort_and_wait("abort in IDLE with the flag set");
    expect_flag(1'b1, IDLE, "after an abort in IDLE");
    check_counters("after the aborts with the flag set");

    set_shift(shift_of[10]);
    tag = queue_packet(10);
    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 10 before run_en low");
    run_en_low = 1'b1;
    core_cycles(20);
    for (int i = 0; i < 3; i++) expect_flag(1'b1, RUN, "run_en low in RUN");
    run_en_low = 1'b0;
    wait_chip_sent(tag_first_chip[tag] + 8 * 3 + 2, 20000, "packet 10 before presetn");
    hold_reset(1'b0, 1'b1);
    status_after_reset(1'b0, 1'b1, RUN, "STATUS in the first cycle after presetn in RUN");
    settle(tag, "packet 10 through run_en low and presetn");
    expect_flag(1'b0, IDLE, "after packet 10 through run_en low and presetn");
    check_counters("after packet 10 through run_en low and presetn");

    tag = queue_taps(11, 3, 0, 0);
    wait_taps_taken(tag_last_tap[tag], 2000, "three taps before an abort");
    abort_and_wait("abort in TAPS with the flag clear");
    expect_flag(1'b0, IDLE, "after an abort in TAPS");
    run_en_low = 1'b1;
    core_cycles(20);
    expect_flag(1'b0, IDLE, "run_en low in IDLE");
    run_en_low = 1'b0;
    hold_reset(1'b0, 1'b1);
    status_after_reset(1'b0, 1'b0, IDLE, "STATUS in the first cycle after presetn in IDLE");

    // CORE RESET CLEARS THE FLAG
    send_error_chip(1'b0, "chip_first in IDLE before core reset in RUN");
    set_shift(shift_of[11]);
    tag = queue_packet(11);
    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 5, 20000, "packet 11 before core reset");
    expect_flag(1'b1, RUN, "before core reset in RUN");
    @(posedge clk_core);
    #0.3;
    hold_reset(1'b1, 1'b0);
    clear_sources();
    @(negedge pclk);
    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after core reset in RUN");
    wait_tap_ready("core reset in RUN");
    check_counters("after core reset in RUN");

    send_error_chip(1'b0, "chip_first in IDLE before core reset in IDLE");
    expect_flag(1'b1, IDLE, "before core reset in IDLE");
    @(posedge clk_core);
    #0.4;
    hold_reset(1'b1, 1'b0);
    @(negedge pclk);
    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after core reset in IDLE");
    wait_tap_ready("core reset in IDLE");

    send_error_chip(1'b0, "chip_first in IDLE before both resets");
    set_shift(shift_of[13]);
    tag = queue_packet(13);
    wait_chip_sent(tag_first_chip[tag] + 8 + 3, 20000, "packet 13 before both resets");
    @(posedge clk_core);
    #0.2;
    hold_reset(1'b1, 1'b1);
    clear_sources();
    status_after_reset(1'b1, 1'b0, IDLE, "STATUS in the first cycle after both resets in RUN");
    wait_tap_ready("both resets in RUN");
    check_counters("after both resets in RUN");

    // WHERE EVENTS MEET
    // an error condition in the flush's last cycle: the error wins
    for (int offset = DECISION_CYCLE - 1; offset <= LAST_DECISION; offset++) flush_error(offset);

    // a tap in BUILD, READY or RUN is among the errors above

    // an abort and an error condition: the abort wins
    clear_by_core_reset("before an abort meets an error");
    abort_meets_error(IDLE, "abort and chip_first in IDLE");
    set_shift(shift_of[9]);
    tag = queue_packet(9);
    wait_chip_sent(tag_first_chip[tag] + 8 * 2 + 2, 20000, "packet 9 before an abort meets an error");
    clear_sources();
    core_cycles(60);
    if (tag_decided[tag] != 1) fail($sformatf("packet 9: %0d decisions before the abort, expected 1", tag_decided[tag]));
    cut_packet(tag, core_edge + 100000);
    abort_meets_error(RUN, "abort and chip_first in RUN");
    core_cycles(100);
    if (tag_decided[tag] != 1) fail($sformatf("packet 9: %0d decisions after the abort, expected 1", tag_decided[tag]));
    cut_after[tag] = core_edge;
    drop_cut_entries();

    // an abort in the flush's last cycle: the abort wins
    for (int offset = DECISION_CYCLE - 1; offset <= LAST_DECISION; offset++) flush_abort(offset);

    // A STATUS read while the flag is set, at 16 points one cycle apart
    clear_by_core_reset("before the set sweep");
    old_reads = 0;
    new_reads = 0;
    for (int d = 0; d < 16; d++) begin
      fork
        begin
          repeat (2) @(negedge pclk);
          start = core_edge;
          apb_transfer(1'b0, ADDR_STATUS, '0, 1'b1, value, error, done, waits);
          if (!done || error) fail($sformatf("set sweep point %0d: STATUS read did not end normally", d));
          check_status(value, start, $sformatf("set sweep point %0d", d));
          if (value[4] === 1'b1) new_reads++;
          else old_reads++;
        end
        begin
          @(negedge pclk);
          core_cycles(d);
          push_chip(0, 12'(random32()), 1'b1, 2'(random32()), 1'b0, 0, 0, 1'b0, 3);
          exp_errors++;
          wait_chip_sent(next_chip_id - 1, 100, $sformatf("set sweep point %0d", d));
          core_cycles(4);
        end
      join
      expect_flag(1'b1, IDLE, $sformatf("set sweep point %0d, the read after", d));
      clear_by_core_reset($sformatf("set sweep point %0d", d));
    end
    $display("status flag: reads meeting the set: %0d old, %0d new", old_reads, new_reads);
    if (old_reads == 0 || new_reads == 0) fail("the reads did not straddle the set of the flag");

    // A STATUS read while the last decision clears the flag, at 12 points
    old_reads = 0;
    new_reads = 0;
    for (int d = 0; d < 12; d++) begin
      send_error_chip(1'b0, $sformatf("clear sweep point %0d, flag set first", d));
      set_shift(shift_of[FLUSH_PACKET]);
      tag = queue_packet(FLUSH_PACKET);
      wait_chip_sent(tag_last_chip[tag], 20000, $sformatf("clear sweep point %0d", d));
      core_cycles(2);
      last_enabled = chip_enabled_at[tag_last_chip[tag] % RING];
      while (enabled_edges < last_enabled + LAST_DECISION - 2 * d - 2) @(negedge clk_core);
      start = core_edge;
      read_ok(ADDR_STATUS, value, $sformatf("clear sweep point %0d", d));
      check_status(value, start, $sformatf("clear sweep point %0d", d));
      if (value[4] === 1'b0) new_reads++;
      else old_reads++;
      settle(tag, $sformatf("clear sweep point %0d", d));
      expect_flag(1'b0, IDLE, $sformatf("clear sweep point %0d, the read after", d));
    end
    $display("status flag: reads meeting the clear: %0d old, %0d new", old_reads, new_reads);
    if (old_reads == 0 || new_reads == 0) fail("the reads did not straddle the clear of the flag");
    check_counters("end of the status flag run");
    $display("status flag: set by chip_first in IDLE, TAPS, BUILD, RUN and FLUSH, chip_first with chip_last, chip_last off the eighth chip, taps in BUILD, READY and RUN; cleared by the last decision and core reset; held through aborts, run_en low and presetn; an error and an abort acting %0d to %0d cycles after chip_last; reads over a set and a clear",
             DECISION_CYCLE, LAST_DECISION + 1);
  endtask

  // MAIN
  initial begin
    for (int t = 0; t < TAGS; t++) cut_after[t] = -1;
    for (int i = 0; i < RING; i++) begin
      chip_id_at[i] = 0;
      chip_edge_at[i] = 0;
      chip_enabled_at[i] = 0;
      chip_time_at[i] = 0.0;
    end
    for (int i = 0; i < 64; i++) begin
      packets_by_edge[i] = 0;
      errors_by_edge[i] = 0;
      symbols_by_edge[i] = 0;
    end
    for (int i = 0; i < FLAG_RING; i++) begin
      flag_low_at[i] = 1'b1;
      flag_high_at[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    load_vectors();
    check_template_model();
    case (test_name)
      "workload": test_workload();
      "run_enable": test_run_enable();
      "run_enable_stages": test_run_enable_stages();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "apb": test_apb();
      "packets": test_packets();
      "errors": test_errors();
      "abort": test_abort();
      "status_flag": test_status_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(200);
    drop_cut_entries();
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected decisions never came, first packet %0d symbol %0d",
                     expect_queue.size(), expect_queue[0].packet, expect_queue[0].symbol));
    $display("release latency: %0d core resets timed, %0d with clock edges too close to order, %0d APB accesses at presetn release",
             releases_timed, releases_open, apb_releases_timed);
    $display("%0d decisions and %0d APB transfers checked", decisions_total, apb_transfers);
    $display("FIGURE cycles %0d", core_edge);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
