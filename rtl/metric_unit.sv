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
  input  logic [17:0]       in_energy,
  input  logic [S*34-1:0]   in_corr,
  input  logic [S*20-1:0]   path_metric,
  input  logic [S-1:0]      survivor_valid,
  output logic              out_valid,
  output logic [5:0]        out_index,
  output logic [4*S*20-1:0] out_metric,
  output logic [4*S-1:0]    out_cand_valid
);

  // CLOCK GATES
  logic unit_clk;
  logic metric_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  clock_gate u_metric_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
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

  // METRICS
  logic signed [19:0] energy;

  assign energy = {2'b00, in_energy};

  for (genvar s = 0; s < S; s++) begin : g_survivor
    logic signed [16:0] corr_re;
    logic signed [16:0] corr_im;
    logic signed [19:0] twice_re;
    logic signed [19:0] twice_im;
    logic signed [19:0] path;
    logic signed [19:0] base;

    assign corr_re  = in_corr[34*s+17 +: 17];
    assign corr_im  = in_corr[34*s +: 17];
    assign twice_re = {{2{corr_re[16]}}, corr_re, 1'b0};
    assign twice_im = {{2{corr_im[16]}}, corr_im, 1'b0};
    assign path     = path_metric[20*s +: 20];
    assign base     = path - energy;

    always_ff @(posedge metric_clk) begin
      out_metric[20*(4*s+0) +: 20] <= base + twice_re;
      out_metric[20*(4*s+1) +: 20] <= base + twice_im;
      out_metric[20*(4*s+2) +: 20] <= base - twice_re;
      out_metric[20*(4*s+3) +: 20] <= base - twice_im;
    end
  end

  always_ff @(posedge metric_clk) begin
    out_index <= in_index;
  end

endmodule
