// Chip port registers, symbol framing and the window minus each survivor tail.
module chip_window #(
  parameter int S = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,

  // CHIP PORT
  input  logic [5:0]       chip_i,
  input  logic [5:0]       chip_q,
  input  logic             chip_valid,
  input  logic             chip_first,
  input  logic [1:0]       chip_phase,
  input  logic             chip_last,

  // SEQUENCER
  output logic             chip_present,
  output logic             chip_start,
  output logic             chip_end,
  output logic [1:0]       start_phase,
  output logic             symbol_end,   // the chip in the port register is the eighth of its symbol
  input  logic             window_load,
  input  logic             window_start,
  input  logic             y_load,

  // SURVIVORS AND ARRAY
  input  logic [S*2-1:0]   survivor_rotation,
  input  logic [S*84-1:0]  survivor_tail,
  output logic [S*112-1:0] y
);

  // CLOCK GATES
  logic unit_clk;
  logic window_clk;
  logic y_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_window_gate (
    .clk       (unit_clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (window_clk)
  );

  clock_gate u_y_gate (
    .clk       (unit_clk),
    .enable    (y_load),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (y_clk)
  );

  // PORT REGISTERS
  // Free-running, so a chip at the edge where run enable rises is kept. The
  // next edge is always enabled and takes it.
  logic [11:0] chip_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_present <= 1'b0;
      chip_start   <= 1'b0;
      chip_end     <= 1'b0;
      start_phase  <= 2'd0;
    end else begin
      chip_present <= chip_valid;
      chip_start   <= chip_valid && chip_first;
      chip_end     <= chip_valid && chip_last;
      start_phase  <= chip_phase;
    end
  end

  always_ff @(posedge clk) begin
    chip_sample <= {chip_i, chip_q};
  end

  // FRAMING
  logic [2:0] chip_count;  // chips of the current symbol already in the window

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 3'd0;
    end else if (window_start) begin
      chip_count <= 3'd1;
    end else if (window_load) begin
      chip_count <= chip_count + 3'd1;
    end
  end

  assign symbol_end = chip_present && chip_count == 3'd7;

  // WINDOW
  // Chips shift in from the top, so after a symbol's eighth chip entry n
  // holds chip n.
  logic [11:0] window [8];

  always_ff @(posedge window_clk) begin
    for (int n = 0; n < 7; n++) begin
      window[n] <= window[n+1];
    end
    window[7] <= chip_sample;
  end

  // WINDOW MINUS ROTATED TAIL
  // The tail is stored unrotated because -32 rotated by 180 degrees does not
  // fit six bits. Chip 7 has no tail and is shared by every survivor.
  logic [6:0] last_re;
  logic [6:0] last_im;

  always_ff @(posedge y_clk) begin
    last_re <= {window[7][11], window[7][11:6]};
    last_im <= {window[7][5], window[7][5:0]};
  end

  for (genvar s = 0; s < S; s++) begin : g_survivor
    logic [1:0] rotation;
    logic       subtract_re;
    logic       subtract_im;

    assign rotation    = survivor_rotation[2*s +: 2];
    assign subtract_re = rotation[1] == rotation[0];
    assign subtract_im = !rotation[1];

    for (genvar n = 0; n < 7; n++) begin : g_chip
      logic [6:0] chip_re;
      logic [6:0] chip_im;
      logic [6:0] tail_re;
      logic [6:0] tail_im;
      logic [6:0] operand_re;
      logic [6:0] operand_im;
      logic [6:0] y_re;
      logic [6:0] y_im;

      assign chip_re    = {window[n][11], window[n][11:6]};
      assign chip_im    = {window[n][5], window[n][5:0]};
      assign tail_re    = {survivor_tail[84*s+83-12*n], survivor_tail[84*s+78-12*n +: 6]};
      assign tail_im    = {survivor_tail[84*s+77-12*n], survivor_tail[84*s+72-12*n +: 6]};
      assign operand_re = rotation[0] ? tail_im : tail_re;
      assign operand_im = rotation[0] ? tail_re : tail_im;

      always_ff @(posedge y_clk) begin
        y_re <= subtract_re ? chip_re - operand_re : chip_re + operand_re;
        y_im <= subtract_im ? chip_im - operand_im : chip_im + operand_im;
      end

      assign y[(8*s+n)*14 +: 14] = {y_re, y_im};
    end

    assign y[(8*s+7)*14 +: 14] = {last_re, last_im};
  end

endmodule
