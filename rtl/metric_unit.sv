// Candidate metrics of the four rotations of every survivor.
module metric_unit #(
  parameter int S = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [5:0]        in_index,
  input  logic [17:0]       in_energy,        // one cycle ahead of in_corr
  input  logic [S*34-1:0]   in_corr,
  input  logic [S*20-1:0]   path_metric,
  input  logic [S-1:0]      survivor_valid,
  output logic              out_valid,
  output logic [5:0]        out_index,
  output logic [4*S*20-1:0] out_metric,
  output logic [4*S-1:0]    out_cand_valid,
  output logic [4*S*2-1:0]  out_rank          // order of candidate j within its survivor
);

  // CLOCK GATES
  logic unit_clk;
  logic metric_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_metric_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (metric_clk)
  );

  // VALID FLAGS
  logic [4*S-1:0] survivor_mask;

  for (genvar s = 0; s < S; s++) begin : g_mask
    assign survivor_mask[4*s +: 4] = {4{survivor_valid[s]}};
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cand_valid <= '0;
    end else begin
      out_cand_valid <= survivor_mask;
    end
  end

  // PATH METRIC LESS ENERGY
  // The energy arrives a cycle ahead of the row sums, so PM - E is registered
  // beside them and the metric stage is a single add.
  logic signed [19:0] energy;
  logic signed [19:0] base [S];

  assign energy = {2'b00, in_energy};

  for (genvar s = 0; s < S; s++) begin : g_base
    always_ff @(posedge unit_clk) begin
      base[s] <= path_metric[20*s +: 20] - energy;
    end
  end

  // METRICS
  for (genvar s = 0; s < S; s++) begin : g_survivor
    logic signed [16:0] corr_re;
    logic signed [16:0] corr_im;
    logic signed [19:0] twice_re;
    logic signed [19:0] twice_im;

    assign corr_re  = in_corr[34*s+17 +: 17];
    assign corr_im  = in_corr[34*s +: 17];
    assign twice_re = {{2{corr_re[16]}}, corr_re, 1'b0};
    assign twice_im = {{2{corr_im[16]}}, corr_im, 1'b0};

    always_ff @(posedge metric_clk) begin
      out_metric[20*(4*s+0) +: 20] <= base[s] + twice_re;
      out_metric[20*(4*s+1) +: 20] <= base[s] + twice_im;
      out_metric[20*(4*s+2) +: 20] <= base[s] - twice_re;
      out_metric[20*(4*s+3) +: 20] <= base[s] - twice_im;
    end
  end

  // ROTATION ORDER
  // The four candidates of one survivor share PM - E, so their order follows
  // from the row sum alone: rank 0 is the largest of re, im, -re, -im, and
  // equal values go to the lower rotation. best_select then merges sorted
  // lists instead of comparing every pair of metrics.
  for (genvar s = 0; s < S; s++) begin : g_order
    logic signed [16:0] order_re;
    logic signed [16:0] order_im;
    logic signed [17:0] difference;
    logic signed [17:0] total;
    logic               ahead_01;
    logic               ahead_02;
    logic               ahead_03;
    logic               ahead_12;
    logic               ahead_13;
    logic               ahead_23;

    assign order_re   = in_corr[34*s+17 +: 17];
    assign order_im   = in_corr[34*s +: 17];
    assign difference = 18'(order_re) - 18'(order_im);
    assign total      = 18'(order_re) + 18'(order_im);
    assign ahead_01   = ~difference[17];
    assign ahead_02   = ~order_re[16];
    assign ahead_03   = ~total[17];
    assign ahead_12   = ~total[17];
    assign ahead_13   = ~order_im[16];
    assign ahead_23   = difference[17] | (difference == '0);

    always_ff @(posedge metric_clk) begin
      out_rank[8*s+0 +: 2] <= 2'(!ahead_01) + 2'(!ahead_02) + 2'(!ahead_03);
      out_rank[8*s+2 +: 2] <= 2'(ahead_01) + 2'(!ahead_12) + 2'(!ahead_13);
      out_rank[8*s+4 +: 2] <= 2'(ahead_02) + 2'(ahead_12) + 2'(!ahead_23);
      out_rank[8*s+6 +: 2] <= 2'(ahead_03) + 2'(ahead_13) + 2'(ahead_23);
    end
  end

  always_ff @(posedge metric_clk) begin
    out_index <= in_index;
  end

endmodule
