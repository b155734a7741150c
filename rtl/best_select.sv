// Best S candidates of each cycle and the running best S of the search.
module best_select #(
  parameter int S = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [5:0]        in_index,
  input  logic [4*S*20-1:0] in_metric,
  input  logic [4*S-1:0]    in_cand_valid,
  input  logic              clear,
  output logic [S-1:0]      best_valid,
  output logic [S*20-1:0]   best_metric,
  output logic [S*6-1:0]    best_codeword,
  output logic [S*2-1:0]    best_survivor,
  output logic [S*2-1:0]    best_rotation
);

  localparam int CANDIDATES = 4 * S;
  localparam int RANK_BITS = 4;

  // CLOCK GATES
  logic         unit_clk;
  logic         select_clk;
  logic         running_clk;
  logic [S-1:0] new_valid;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  clock_gate u_select_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // The running set is held by its gate rather than by a multiplexer, which keeps the loop to one compare and select.
  clock_gate u_running_gate (
    .clk       (unit_clk),
    .enable    (clear | new_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  // CANDIDATE ORDER
  logic signed [19:0]    metric [CANDIDATES];
  logic [CANDIDATES-1:0] ahead [CANDIDATES];

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_metric
    assign metric[j] = in_metric[20*j +: 20];
  end

  for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
    for (genvar i = 0; i < CANDIDATES; i++) begin : g_rival
      if (i < j) begin : g_lower
        assign ahead[j][i] = in_cand_valid[i] & (~in_cand_valid[j] | (metric[i] >= metric[j]));
      end else if (i > j) begin : g_higher
        assign ahead[j][i] = in_cand_valid[i] & (~in_cand_valid[j] | ~(metric[j] >= metric[i]));
      end else begin : g_self
        assign ahead[j][i] = 1'b0;
      end
    end
  end

  // CANDIDATE RANK
  logic [RANK_BITS-1:0] rank [CANDIDATES];

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      rank[j] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        rank[j] = rank[j] + RANK_BITS'(ahead[j][i]);
      end
    end
  end

  // BEST S OF THE CYCLE
  logic [CANDIDATES-1:0] pick [S];
  logic signed [19:0]    pick_metric [S];
  logic [3:0]            pick_hypothesis [S];

  for (genvar k = 0; k < S; k++) begin : g_pick
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_candidate
      assign pick[k][j] = in_cand_valid[j] & (rank[j] == RANK_BITS'(k));
    end
  end

  always_comb begin
    for (int k = 0; k < S; k++) begin
      pick_metric[k]     = '0;
      pick_hypothesis[k] = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        pick_metric[k]     = pick_metric[k] | (metric[j] & {20{pick[k][j]}});
        pick_hypothesis[k] = pick_hypothesis[k] | (4'(j) & {4{pick[k][j]}});
      end
    end
  end

  // CYCLE REGISTERS
  logic signed [19:0] new_metric [S];
  logic [3:0]         new_hypothesis [S];
  logic [5:0]         new_index;

  for (genvar k = 0; k < S; k++) begin : g_new
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        new_valid[k] <= 1'b0;
      end else begin
        new_valid[k] <= in_valid & (|pick[k]);
      end
    end

    always_ff @(posedge select_clk) begin
      new_metric[k]     <= pick_metric[k];
      new_hypothesis[k] <= pick_hypothesis[k];
    end
  end

  always_ff @(posedge select_clk) begin
    new_index <= in_index;
  end

  // MERGE ORDER
  // Both lists are sorted, so entry i of one list lands in slot k exactly when k - i entries of the other list rank ahead of it.
  logic signed [19:0] held_metric [S];
  logic [S-1:0]       held_ahead [S];

  for (genvar i = 0; i < S; i++) begin : g_held
    assign held_metric[i] = best_metric[20*i +: 20];

    for (genvar j = 0; j < S; j++) begin : g_new
      assign held_ahead[i][j] = best_valid[i] & (~new_valid[j] | (held_metric[i] >= new_metric[j]));
    end
  end

  // RUNNING SET
  for (genvar k = 0; k < S; k++) begin : g_slot
    logic [k:0] take_held;
    logic [k:0] take_new;
    logic       slot_valid;
    logic [19:0] slot_metric;
    logic [5:0]  slot_codeword;
    logic [3:0]  slot_hypothesis;

    for (genvar i = 0; i <= k; i++) begin : g_take
      if (i == k) begin : g_first
        assign take_held[i] = held_ahead[i][0];
        assign take_new[i]  = ~held_ahead[0][i];
      end else begin : g_later
        assign take_held[i] = ~held_ahead[i][k-i-1] & held_ahead[i][k-i];
        assign take_new[i]  = held_ahead[k-i-1][i] & ~held_ahead[k-i][i];
      end
    end

    always_comb begin
      slot_valid      = 1'b0;
      slot_metric     = '0;
      slot_codeword   = '0;
      slot_hypothesis = '0;
      for (int i = 0; i <= k; i++) begin
        slot_valid      = slot_valid | (best_valid[i] & take_held[i]) | (new_valid[i] & take_new[i]);
        slot_metric     = slot_metric | (held_metric[i] & {20{take_held[i]}}) | (new_metric[i] & {20{take_new[i]}});
        slot_codeword   = slot_codeword | (best_codeword[6*i +: 6] & {6{take_held[i]}}) | (new_index & {6{take_new[i]}});
        slot_hypothesis = slot_hypothesis | ({best_survivor[2*i +: 2], best_rotation[2*i +: 2]} & {4{take_held[i]}}) | (new_hypothesis[i] & {4{take_new[i]}});
      end
    end

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[k] <= 1'b0;
      end else begin
        best_valid[k] <= slot_valid & ~clear;
      end
    end

    always_ff @(posedge running_clk) begin
      best_metric[20*k +: 20] <= slot_metric;
      best_codeword[6*k +: 6] <= slot_codeword;
      best_survivor[2*k +: 2] <= slot_hypothesis[3:2];
      best_rotation[2*k +: 2] <= slot_hypothesis[1:0];
    end
  end

endmodule
