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
  input  logic [4*S-1:0]    in_cand_valid,    // equal for the four candidates of a survivor
  input  logic [4*S*2-1:0]  in_rank,          // order of candidate j within its survivor
  input  logic              clear,
  output logic [S-1:0]      best_valid,
  output logic [S*20-1:0]   best_metric,
  output logic [S*6-1:0]    best_codeword,
  output logic [S*2-1:0]    best_survivor,
  output logic [S*2-1:0]    best_rotation
);

  localparam int ENTRY = 31;              // valid, metric, codeword, survivor, rotation

  // CLOCK GATES
  logic         unit_clk;
  logic         select_clk;
  logic         running_clk;
  logic [S-1:0] new_valid;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_select_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (select_clk)
  );

  // The running set is held by its gate rather than by a multiplexer, which keeps the loop to one compare and select.
  clock_gate u_running_gate (
    .clk       (unit_clk),
    .enable    (clear | new_valid[0]),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (running_clk)
  );

  // LIST MERGE
  // Both lists are sorted, so entry i of one list lands in slot k exactly when k - i entries of the other list rank ahead of it.
  // The first list wins ties, because its hypothesis indices are lower.
  function automatic logic [S*ENTRY-1:0] merge(input logic [S*ENTRY-1:0] first, input logic [S*ENTRY-1:0] second);
    logic [S-1:0]       first_valid;
    logic [S-1:0]       second_valid;
    logic signed [19:0] first_metric [S];
    logic signed [19:0] second_metric [S];
    logic [S-1:0]       first_ahead [S];
    logic [S*ENTRY-1:0] merged;
    logic               take_first;
    logic               take_second;

    for (int i = 0; i < S; i++) begin
      first_valid[i]   = first[ENTRY*i+30];
      second_valid[i]  = second[ENTRY*i+30];
      first_metric[i]  = first[ENTRY*i+10 +: 20];
      second_metric[i] = second[ENTRY*i+10 +: 20];
    end

    for (int i = 0; i < S; i++) begin
      for (int j = 0; j < S; j++) begin
        first_ahead[i][j] = first_valid[i] & (~second_valid[j] | (first_metric[i] >= second_metric[j]));
      end
    end

    merged = '0;
    for (int k = 0; k < S; k++) begin
      for (int i = 0; i <= k; i++) begin
        if (i == k) begin
          take_first  = first_ahead[i][0];
          take_second = ~first_ahead[0][i];
        end else begin
          take_first  = ~first_ahead[i][k-i-1] & first_ahead[i][k-i];
          take_second = first_ahead[k-i-1][i] & ~first_ahead[k-i][i];
        end
        merged[ENTRY*k +: ENTRY] = merged[ENTRY*k +: ENTRY] | (first[ENTRY*i +: ENTRY] & {ENTRY{take_first}}) | (second[ENTRY*i +: ENTRY] & {ENTRY{take_second}});
      end
    end
    return merged;
  endfunction

  // SURVIVOR LISTS
  // Each survivor's candidates come sorted by their rank, so the best S of the cycle is a merge of S sorted lists.
  logic [S*ENTRY-1:0] survivor_list [S];

  for (genvar s = 0; s < S; s++) begin : g_list
    for (genvar k = 0; k < S; k++) begin : g_slot
      logic [19:0] slot_metric;
      logic [1:0]  slot_rotation;

      always_comb begin
        slot_metric   = '0;
        slot_rotation = '0;
        for (int r = 0; r < 4; r++) begin
          if (in_rank[8*s+2*r +: 2] == 2'(k)) begin
            slot_metric   = in_metric[20*(4*s+r) +: 20];
            slot_rotation = 2'(r);
          end
        end
      end

      assign survivor_list[s][ENTRY*k +: ENTRY] = {in_cand_valid[4*s], slot_metric, in_index, 2'(s), slot_rotation};
    end
  end

  logic [S*ENTRY-1:0] cycle_list [S];

  assign cycle_list[0] = survivor_list[0];

  for (genvar s = 1; s < S; s++) begin : g_merge
    assign cycle_list[s] = merge(cycle_list[s-1], survivor_list[s]);
  end

  // CYCLE REGISTERS
  logic [S*ENTRY-1:0] new_list;

  for (genvar k = 0; k < S; k++) begin : g_new
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        new_valid[k] <= 1'b0;
      end else begin
        new_valid[k] <= in_valid & cycle_list[S-1][ENTRY*k+30];
      end
    end

    always_ff @(posedge select_clk) begin
      new_list[ENTRY*k +: ENTRY-1] <= cycle_list[S-1][ENTRY*k +: ENTRY-1];
    end

    assign new_list[ENTRY*k+30] = new_valid[k];
  end

  // RUNNING SET
  logic [S*ENTRY-1:0] held_list;
  logic [S*ENTRY-1:0] running_list;

  for (genvar k = 0; k < S; k++) begin : g_held
    assign held_list[ENTRY*k +: ENTRY] = {best_valid[k], best_metric[20*k +: 20], best_codeword[6*k +: 6], best_survivor[2*k +: 2], best_rotation[2*k +: 2]};
  end

  assign running_list = merge(held_list, new_list);

  for (genvar k = 0; k < S; k++) begin : g_slot
    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[k] <= 1'b0;
      end else begin
        best_valid[k] <= running_list[ENTRY*k+30] & ~clear;
      end
    end

    always_ff @(posedge running_clk) begin
      best_metric[20*k +: 20] <= running_list[ENTRY*k+10 +: 20];
      best_codeword[6*k +: 6] <= running_list[ENTRY*k+4 +: 6];
      best_survivor[2*k +: 2] <= running_list[ENTRY*k+2 +: 2];
      best_rotation[2*k +: 2] <= running_list[ENTRY*k +: 2];
    end
  end

endmodule
