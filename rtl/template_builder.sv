// Tap buffer and builder of the 64 channel-matched templates and the Barker tail.
module template_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,

  // TAP PORT, FREE-RUNNING
  input  logic [7:0]   tap_i,
  input  logic [7:0]   tap_q,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic         taps_allowed,

  // SEQUENCER
  output logic         tap_available,
  input  logic         tap_take,
  input  logic         tap_first,
  input  logic         flush,
  input  logic [2:0]   shift,
  input  logic         build_start,
  output logic         build_done,

  // TEMPLATE MEMORY WRITE
  output logic         wr_en,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic [83:0]  barker_tail
);

  // Barker chips 4 to 10 as {valid, quadrant}, tap 7 first. At tail sample
  // 0 tap l meets chip 11 - l.
  localparam logic [20:0] BARKER_LINE = {3'b110, 3'b100, 3'b100, 3'b100, 3'b110, 3'b110, 3'b110};

  logic        unit_clk;
  logic        tap_clk;
  logic        build_clk;
  logic        tail_clk;

  logic [1:0]  tap_count;
  logic [1:0]  tap_count_next;
  logic [15:0] tap_oldest;
  logic [15:0] tap_newest;
  logic        tap_push;
  logic        tap_pop;
  logic        tap_load;

  logic [7:0]  tap_x [8];         // tap 7 - l at index l after eight loads
  logic [7:0]  tap_y [8];
  logic [8:0]  tap_minus_x [8];
  logic [8:0]  tap_minus_y [8];
  logic [2:0]  packet_shift;

  logic        issuing;
  logic        barker_phase;
  logic [5:0]  codeword;
  logic [3:0]  sample;
  logic [2:0]  chip_code [8];     // {valid, quadrant} of the chip that meets tap l
  logic        restart;
  logic        busy;

  logic [8:0]  term_re [8];
  logic [8:0]  term_im [8];
  logic [11:0] sum_re;
  logic [11:0] sum_im;
  logic [11:0] tree_re;
  logic [11:0] tree_im;
  logic        tree_valid;
  logic        tree_barker;
  logic        tree_first;
  logic        tree_head;
  logic        tree_last;
  logic        tree_final;

  logic [5:0]  round_re;
  logic [5:0]  round_im;
  logic        round_valid;
  logic        round_barker;
  logic        round_first;
  logic        round_head;
  logic        round_last;
  logic        round_final;

  logic [11:0] assembly [15];     // samples 0 to 14 of the codeword being built
  logic [14:0] energy;
  logic [11:0] square_sum;
  logic [11:0] square_held;
  logic        energy_add;
  logic        energy_start;

  // CLOCK GATES
  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_tap_gate (
    .clk       (unit_clk),
    .enable    (tap_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (tap_clk)
  );

  clock_gate u_build_gate (
    .clk       (unit_clk),
    .enable    (build_start || busy),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (build_clk)
  );

  clock_gate u_tail_gate (
    .clk       (unit_clk),
    .enable    (round_valid && round_barker),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (tail_clk)
  );

  // TAP BUFFER
  // Free-running, so a tap offered while run is low is still taken. A flush
  // also drops a tap pushed at the same edge.
  assign tap_push      = tap_valid && tap_ready;
  assign tap_pop       = tap_take && run && tap_available;
  assign tap_available = tap_count != 2'd0;

  always_comb begin
    tap_count_next = tap_count;
    if (flush && run) begin
      tap_count_next = 2'd0;
    end else if (tap_push && !tap_pop) begin
      tap_count_next = tap_count + 2'd1;
    end else if (tap_pop && !tap_push) begin
      tap_count_next = tap_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= 2'd0;
      tap_ready <= 1'b0;
    end else begin
      tap_count <= tap_count_next;
      tap_ready <= taps_allowed && tap_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_push && (tap_count == 2'd0 || tap_pop)) begin
      tap_oldest <= {tap_i, tap_q};
    end else if (tap_pop) begin
      tap_oldest <= tap_newest;
    end
    if (tap_push && tap_count == 2'd1 && !tap_pop) begin
      tap_newest <= {tap_i, tap_q};
    end
  end

  // TAP STORE
  // Taps shift through the store in arrival order, so after the eighth load
  // index 7 holds tap 0. Both negations are kept to leave rotation a pure
  // selection.
  assign tap_load = tap_take && tap_available;

  always_ff @(posedge tap_clk) begin
    tap_x[0]       <= tap_oldest[15:8];
    tap_y[0]       <= tap_oldest[7:0];
    tap_minus_x[0] <= -{tap_oldest[15], tap_oldest[15:8]};
    tap_minus_y[0] <= -{tap_oldest[7], tap_oldest[7:0]};
    for (int l = 1; l < 8; l++) begin
      tap_x[l]       <= tap_x[l-1];
      tap_y[l]       <= tap_y[l-1];
      tap_minus_x[l] <= tap_minus_x[l-1];
      tap_minus_y[l] <= tap_minus_y[l-1];
    end
    if (tap_first) begin
      packet_shift <= shift;
    end
  end

  // SAMPLE ISSUE
  // Seven Barker tail samples, then samples 0 to 14 of codewords 0 to 63,
  // one a cycle. chip_code is a delay line, so the chip that meets tap l at
  // sample n is the one that met tap l - 1 at sample n - 1.
  function automatic logic [1:0] chip_quadrant(input logic [5:0] index, input logic [2:0] chip);
    logic [1:0] q2;
    logic [1:0] q3;
    logic [1:0] q4;
    q2 = index[5:4];
    q3 = index[3:2];
    q4 = index[1:0];
    case (chip)
      3'd0:    chip_quadrant = q2 + q3 + q4;
      3'd1:    chip_quadrant = q3 + q4;
      3'd2:    chip_quadrant = q2 + q4;
      3'd3:    chip_quadrant = q4 + 2'd2;
      3'd4:    chip_quadrant = q2 + q3;
      3'd5:    chip_quadrant = q3;
      3'd6:    chip_quadrant = q2 + 2'd2;
      default: chip_quadrant = 2'd0;
    endcase
  endfunction

  // A flush, a new start or a tap of a new packet ends a build in flight.
  // A tap also wins over a start at the same edge, since it shifts the store
  // and reloads the shift, so the build would mix two packets' taps.
  assign restart = flush || tap_load || build_start;
  assign busy    = issuing || tree_valid || round_valid || wr_en || build_done;

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      barker_phase <= 1'b0;
      codeword     <= 6'd0;
      sample       <= 4'd0;
    end else if (flush || tap_load) begin
      issuing <= 1'b0;
    end else if (build_start) begin
      issuing      <= 1'b1;
      barker_phase <= 1'b1;
      sample       <= 4'd0;
    end else if (issuing) begin
      if (barker_phase && sample == 4'd6) begin
        barker_phase <= 1'b0;
        codeword     <= 6'd0;
        sample       <= 4'd0;
      end else if (!barker_phase && sample == 4'd14) begin
        issuing  <= codeword != 6'd63;
        codeword <= codeword + 6'd1;
        sample   <= 4'd0;
      end else begin
        sample <= sample + 4'd1;
      end
    end
  end

  always_ff @(posedge build_clk) begin
    if (build_start) begin
      chip_code[0] <= 3'b000;
      for (int l = 1; l < 8; l++) begin
        chip_code[l] <= BARKER_LINE[3*(l-1) +: 3];
      end
    end else if (barker_phase && sample == 4'd6) begin
      chip_code[0] <= {1'b1, chip_quadrant(6'd0, 3'd0)};
      for (int l = 1; l < 8; l++) begin
        chip_code[l] <= 3'b000;
      end
    end else if (!barker_phase && sample == 4'd14) begin
      chip_code[0] <= {1'b1, chip_quadrant(codeword + 6'd1, 3'd0)};
      for (int l = 1; l < 8; l++) begin
        chip_code[l] <= 3'b000;
      end
    end else begin
      chip_code[0] <= {!barker_phase && sample < 4'd7, chip_quadrant(codeword, sample[2:0] + 3'd1)};
      for (int l = 1; l < 8; l++) begin
        chip_code[l] <= chip_code[l-1];
      end
    end
  end

  // ROTATE AND SUM
  for (genvar l = 0; l < 8; l++) begin : g_term
    always_comb begin
      case (chip_code[l])
        3'b100: begin
          term_re[l] = 9'($signed(tap_x[7-l]));
          term_im[l] = 9'($signed(tap_y[7-l]));
        end
        3'b101: begin
          term_re[l] = tap_minus_y[7-l];
          term_im[l] = 9'($signed(tap_x[7-l]));
        end
        3'b110: begin
          term_re[l] = tap_minus_x[7-l];
          term_im[l] = tap_minus_y[7-l];
        end
        3'b111: begin
          term_re[l] = 9'($signed(tap_y[7-l]));
          term_im[l] = tap_minus_x[7-l];
        end
        default: begin
          term_re[l] = 9'd0;
          term_im[l] = 9'd0;
        end
      endcase
    end
  end

  // The eight terms are summed as a balanced tree of three adder levels:
  // pairs, then quads, then the whole. Each level is one bit wider than its
  // operands, so no sum wraps before the 12-bit total, which equals the
  // running sum of the terms in any order. Written as a running sum, the
  // logic was a chain of seven adders, and the path from chip_code through
  // it to tree_re and tree_im was the block's worst setup path (release 2.0
  // run record, Margin).
  logic [9:0]  pair_re [4];
  logic [9:0]  pair_im [4];
  logic [10:0] quad_re [2];
  logic [10:0] quad_im [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_re[p] = 10'($signed(term_re[2*p])) + 10'($signed(term_re[2*p+1]));
      pair_im[p] = 10'($signed(term_im[2*p])) + 10'($signed(term_im[2*p+1]));
    end
    for (int q = 0; q < 2; q++) begin
      quad_re[q] = 11'($signed(pair_re[2*q])) + 11'($signed(pair_re[2*q+1]));
      quad_im[q] = 11'($signed(pair_im[2*q])) + 11'($signed(pair_im[2*q+1]));
    end
    sum_re = 12'($signed(quad_re[0])) + 12'($signed(quad_re[1]));
    sum_im = 12'($signed(quad_im[0])) + 12'($signed(quad_im[1]));
  end

  always_ff @(posedge build_clk) begin
    tree_re <= sum_re;
    tree_im <= sum_im;
  end

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid  <= 1'b0;
      tree_barker <= 1'b0;
      tree_first  <= 1'b0;
      tree_head   <= 1'b0;
      tree_last   <= 1'b0;
      tree_final  <= 1'b0;
    end else begin
      tree_valid  <= issuing && !restart;
      tree_barker <= barker_phase;
      tree_first  <= sample == 4'd0;
      tree_head   <= !sample[3];
      tree_last   <= !barker_phase && sample == 4'd14;
      tree_final  <= codeword == 6'd63;
    end
  end

  // ROUND AND SATURATE
  // Half away from zero: floor shift, then add one when the dropped part is
  // at least a half (positive) or more than a half (negative).
  function automatic logic [5:0] quantize(input logic [11:0] value, input logic [2:0] amount);
    logic [11:0] cut_mask;
    logic [11:0] half_mask;
    logic [11:0] floored;
    logic        increment;
    logic [11:0] rounded;
    cut_mask  = ~(12'hFFF << amount);
    half_mask = cut_mask ^ (cut_mask >> 1);
    floored   = $signed(value) >>> amount;
    increment = |(value & half_mask) && (!value[11] || |(value & (cut_mask >> 1)));
    rounded   = floored + {11'd0, increment};
    if (!rounded[11] && rounded[10:5] != 6'd0) begin
      quantize = 6'sd31;
    end else if (rounded[11] && rounded[10:5] != 6'h3F) begin
      quantize = -6'sd32;
    end else begin
      quantize = rounded[5:0];
    end
  endfunction

  always_ff @(posedge build_clk) begin
    round_re <= quantize(tree_re, packet_shift);
    round_im <= quantize(tree_im, packet_shift);
  end

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid  <= 1'b0;
      round_barker <= 1'b0;
      round_first  <= 1'b0;
      round_head   <= 1'b0;
      round_last   <= 1'b0;
      round_final  <= 1'b0;
    end else begin
      round_valid  <= tree_valid && !restart;
      round_barker <= tree_barker;
      round_first  <= tree_first;
      round_head   <= tree_head;
      round_last   <= tree_last;
      round_final  <= tree_final;
    end
  end

  // ENERGY AND WORD ASSEMBLY
  // The assembly shifts on every build edge. The memory takes the word at
  // the edge after sample 14 arrived, before the next sample moves it.
  assign square_sum = $signed(round_re) * $signed(round_re) + $signed(round_im) * $signed(round_im);

  always_ff @(posedge build_clk) begin
    for (int n = 0; n < 14; n++) begin
      assembly[n] <= assembly[n+1];
    end
    assembly[14] <= {round_re, round_im};
  end

  // The square sum is registered before the accumulation, because both in
  // one cycle are too slow. The energy is complete one edge after the last
  // head sample, seven edges before the word is written.
  always_ff @(posedge build_clk) begin
    square_held <= square_sum;
  end

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_add   <= 1'b0;
      energy_start <= 1'b0;
    end else begin
      energy_add   <= round_valid && !round_barker && round_head;
      energy_start <= round_first;
    end
  end

  // The energy is reset although every codeword starts it afresh, so that a
  // four-state netlist simulation does not carry an unknown start value into
  // the template memory.
  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (energy_add) begin
      energy <= (energy_start ? 15'd0 : energy) + {3'd0, square_held};
    end
  end

  always_ff @(posedge build_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      wr_addr    <= 6'd0;
      build_done <= 1'b0;
    end else begin
      wr_en      <= round_valid && round_last && !restart;
      build_done <= round_valid && round_last && round_final && !restart;
      if (build_start) begin
        wr_addr <= 6'd0;
      end else if (wr_en) begin
        wr_addr <= wr_addr + 6'd1;
      end
    end
  end

  assign wr_data[63:0]    = {assembly[0], assembly[1], assembly[2], assembly[3], 16'd0};
  assign wr_data[127:64]  = {assembly[4], assembly[5], assembly[6], assembly[7], 16'd0};
  assign wr_data[191:128] = {3'd0, energy, assembly[8], assembly[9], assembly[10], 10'd0};
  assign wr_data[255:192] = {assembly[11], assembly[12], assembly[13], assembly[14], 16'd0};

  // BARKER TAIL
  always_ff @(posedge tail_clk) begin
    barker_tail <= {barker_tail[71:0], round_re, round_im};
  end

endmodule
