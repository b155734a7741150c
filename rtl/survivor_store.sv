// Survivor paths of the search with their metrics, phases and tails.
module survivor_store #(
  parameter int S = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            scan_en,

  // PACKET START
  input  logic            start,
  input  logic [1:0]      start_phase,
  input  logic [83:0]     barker_tail,

  // UPDATE FROM THE RUNNING SET
  input  logic            update,
  input  logic [S-1:0]    best_valid,
  input  logic [S*20-1:0] best_metric,
  input  logic [S*6-1:0]  best_codeword,
  input  logic [S*2-1:0]  best_survivor,
  input  logic [S*2-1:0]  best_rotation,

  // TAIL FETCH
  input  logic [1:0]      fetch_index,
  output logic [5:0]      fetch_codeword,
  input  logic            tail_load,
  input  logic [1:0]      tail_index,
  input  logic [83:0]     fetched_tail,

  // SURVIVOR FIELDS
  output logic [S-1:0]    survivor_valid,
  output logic [S*20-1:0] path_metric,
  output logic [S*6-1:0]  survivor_codeword,
  output logic [S*2-1:0]  survivor_rotation,
  output logic [S*2-1:0]  survivor_phase,
  output logic [S*84-1:0] survivor_tail
);

  // CLOCK GATES
  logic         unit_clk;
  logic         field_clk;
  logic [S-1:0] tail_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_field_gate (
    .clk       (unit_clk),
    .enable    (start || update),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (field_clk)
  );

  for (genvar s = 0; s < S; s++) begin : g_tail_gate
    clock_gate u_tail_gate (
      .clk       (unit_clk),
      .enable    (start || (tail_load && tail_index == 2'(s))),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .gated_clk (tail_clk[s])
    );
  end

  // FIELDS
  // Survivor 0 starts as the header's last symbol, and every other one
  // starts invalid with all fields 0.
  for (genvar s = 0; s < S; s++) begin : g_survivor
    logic [1:0] parent;
    logic [1:0] parent_rotation;

    assign parent = best_survivor[2*s +: 2];

    always_comb begin
      parent_rotation = 2'd0;
      for (int j = 0; j < S; j++) begin
        if (parent == 2'(j)) begin
          parent_rotation = survivor_rotation[2*j +: 2];
        end
      end
    end

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        survivor_valid[s] <= 1'b0;
      end else if (start) begin
        survivor_valid[s] <= s == 0;
      end else begin
        survivor_valid[s] <= best_valid[s];
      end
    end

    // The metrics are renormalised to the best path, so survivor 0 is always 0.
    if (s == 0) begin : g_best
      assign path_metric[19:0] = 20'd0;
    end else begin : g_other
      always_ff @(posedge field_clk) begin
        if (start) begin
          path_metric[20*s +: 20] <= 20'd0;
        end else begin
          path_metric[20*s +: 20] <= best_metric[20*s +: 20] - best_metric[19:0];
        end
      end
    end

    always_ff @(posedge field_clk) begin
      if (start) begin
        survivor_codeword[6*s +: 6] <= 6'd0;
        survivor_rotation[2*s +: 2] <= s == 0 ? start_phase : 2'd0;
        survivor_phase[2*s +: 2]    <= s == 0 ? start_phase : 2'd0;
      end else begin
        survivor_codeword[6*s +: 6] <= best_codeword[6*s +: 6];
        survivor_rotation[2*s +: 2] <= best_rotation[2*s +: 2];
        survivor_phase[2*s +: 2]    <= parent_rotation;
      end
    end

    logic [83:0] tail;

    always_ff @(posedge tail_clk[s]) begin
      if (start) begin
        tail <= s == 0 ? barker_tail : 84'd0;
      end else begin
        tail <= fetched_tail;
      end
    end

    assign survivor_tail[84*s +: 84] = tail;
  end

  // TAIL ADDRESS
  always_comb begin
    fetch_codeword = 6'd0;
    for (int s = 0; s < S; s++) begin
      if (fetch_index == 2'(s)) begin
        fetch_codeword = survivor_codeword[6*s +: 6];
      end
    end
  end

endmodule
