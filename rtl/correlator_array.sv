// Correlation of one template head with the window of every survivor.
module correlator_array #(
  parameter int S = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [5:0]       in_index,
  input  logic [95:0]      in_head,
  input  logic [17:0]      in_energy,
  input  logic [S*112-1:0] y,
  output logic             out_valid,
  output logic [5:0]       out_index,
  output logic [17:0]      out_energy,
  output logic [S*34-1:0]  out_corr
);

  // CLOCK GATES
  logic unit_clk;
  logic head_clk;
  logic product_clk;
  logic partial_clk;
  logic row_clk;
  logic head_valid;
  logic product_valid;
  logic partial_valid;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  clock_gate u_head_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  clock_gate u_partial_gate (
    .clk       (unit_clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      head_valid    <= in_valid;
      product_valid <= head_valid;
      partial_valid <= product_valid;
      out_valid     <= partial_valid;
    end
  end

  // TRANSPORT REGISTER
  logic [95:0] head;
  logic [5:0]  head_index;
  logic [17:0] head_energy;

  always_ff @(posedge head_clk) begin
    head        <= in_head;
    head_index  <= in_index;
    head_energy <= in_energy;
  end

  // PRODUCTS
  logic signed [13:0] product_re [S][8];
  logic signed [13:0] product_im [S][8];
  logic [5:0]         product_index;
  logic [17:0]        product_energy;

  for (genvar s = 0; s < S; s++) begin : g_row
    for (genvar n = 0; n < 8; n++) begin : g_column
      correlator_cell u_cell (
        .clk         (product_clk),
        .template_re (head[95-12*n -: 6]),
        .template_im (head[89-12*n -: 6]),
        .window_re   (y[(8*s+n)*14+7 +: 7]),
        .window_im   (y[(8*s+n)*14 +: 7]),
        .product_re  (product_re[s][n]),
        .product_im  (product_im[s][n])
      );
    end
  end

  always_ff @(posedge product_clk) begin
    product_index  <= head_index;
    product_energy <= head_energy;
  end

  // HALF-ROW SUMS
  logic signed [15:0] low_re [S];
  logic signed [15:0] low_im [S];
  logic signed [15:0] high_re [S];
  logic signed [15:0] high_im [S];
  logic [5:0]         partial_index;
  logic [17:0]        partial_energy;

  for (genvar s = 0; s < S; s++) begin : g_half
    always_ff @(posedge partial_clk) begin
      low_re[s]  <= 16'(product_re[s][0]) + 16'(product_re[s][1]) + 16'(product_re[s][2]) + 16'(product_re[s][3]);
      low_im[s]  <= 16'(product_im[s][0]) + 16'(product_im[s][1]) + 16'(product_im[s][2]) + 16'(product_im[s][3]);
      high_re[s] <= 16'(product_re[s][4]) + 16'(product_re[s][5]) + 16'(product_re[s][6]) + 16'(product_re[s][7]);
      high_im[s] <= 16'(product_im[s][4]) + 16'(product_im[s][5]) + 16'(product_im[s][6]) + 16'(product_im[s][7]);
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_index  <= product_index;
    partial_energy <= product_energy;
  end

  // ROW SUMS
  for (genvar s = 0; s < S; s++) begin : g_sum
    always_ff @(posedge row_clk) begin
      out_corr[34*s+17 +: 17] <= 17'(low_re[s]) + 17'(high_re[s]);
      out_corr[34*s +: 17]    <= 17'(low_im[s]) + 17'(high_im[s]);
    end
  end

  always_ff @(posedge row_clk) begin
    out_index  <= partial_index;
    out_energy <= partial_energy;
  end

endmodule
