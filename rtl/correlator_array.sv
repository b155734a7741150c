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
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  clock_gate u_head_gate (
    .clk       (unit_clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (head_clk)
  );

  clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (product_clk)
  );

  clock_gate u_partial_gate (
    .clk       (unit_clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (partial_clk)
  );

  clock_gate u_row_gate (
    .clk       (unit_clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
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
  logic [13:0] product_re_sum [S][8];
  logic [13:0] product_re_carry [S][8];
  logic [13:0] product_im_sum [S][8];
  logic [13:0] product_im_carry [S][8];
  logic [5:0]  product_index;
  logic [17:0] product_energy;

  for (genvar s = 0; s < S; s++) begin : g_row
    for (genvar n = 0; n < 8; n++) begin : g_column
      correlator_cell u_cell (
        .clk              (product_clk),
        .template_re      (head[95-12*n -: 6]),
        .template_im      (head[89-12*n -: 6]),
        .window_re        (y[(8*s+n)*14+7 +: 7]),
        .window_im        (y[(8*s+n)*14 +: 7]),
        .product_re_sum   (product_re_sum[s][n]),
        .product_re_carry (product_re_carry[s][n]),
        .product_im_sum   (product_im_sum[s][n]),
        .product_im_carry (product_im_carry[s][n])
      );
    end
  end

  always_ff @(posedge product_clk) begin
    product_index  <= head_index;
    product_energy <= head_energy;
  end

  // HALF-ROW SUMS
  // Unsigned totals of four cells, each below 4 x 16065, so 16 bits hold them without the cells' offsets.
  // The eight carry-save operands reduce to two in four full-adder levels ahead of one carry-propagate add.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [15:0] half_row(input logic [127:0] operand);
    logic [15:0] level1 [4];
    logic [15:0] level2 [4];
    logic [15:0] level3 [2];
    logic [15:0] level4 [2];
    {level1[0], level1[1]} = compress(operand[0 +: 16], operand[16 +: 16], operand[32 +: 16]);
    {level1[2], level1[3]} = compress(operand[48 +: 16], operand[64 +: 16], operand[80 +: 16]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], operand[96 +: 16], operand[112 +: 16]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level4[0], level4[1]} = compress(level3[0], level3[1], level2[3]);
    return level4[0] + level4[1];
  endfunction

  logic [15:0] low_re [S];
  logic [15:0] low_im [S];
  logic [15:0] high_re [S];
  logic [15:0] high_im [S];
  logic [5:0]  partial_index;

  for (genvar s = 0; s < S; s++) begin : g_half
    logic [127:0] low_re_terms;
    logic [127:0] low_im_terms;
    logic [127:0] high_re_terms;
    logic [127:0] high_im_terms;

    for (genvar n = 0; n < 4; n++) begin : g_term
      assign low_re_terms[32*n +: 32]  = {2'b00, product_re_carry[s][n], 2'b00, product_re_sum[s][n]};
      assign low_im_terms[32*n +: 32]  = {2'b00, product_im_carry[s][n], 2'b00, product_im_sum[s][n]};
      assign high_re_terms[32*n +: 32] = {2'b00, product_re_carry[s][n+4], 2'b00, product_re_sum[s][n+4]};
      assign high_im_terms[32*n +: 32] = {2'b00, product_im_carry[s][n+4], 2'b00, product_im_sum[s][n+4]};
    end

    always_ff @(posedge partial_clk) begin
      low_re[s]  <= half_row(low_re_terms);
      low_im[s]  <= half_row(low_im_terms);
      high_re[s] <= half_row(high_re_terms);
      high_im[s] <= half_row(high_im_terms);
    end
  end

  // Energy leaves a stage early so that the metric unit can form PM - E
  // beside the row sums.
  always_ff @(posedge partial_clk) begin
    partial_index <= product_index;
    out_energy    <= product_energy;
  end

  // ROW SUMS
  // Each cell's product is its unsigned total less 8032, so a row takes off 8 x 8032.
  localparam logic [16:0] ROW_OFFSET = 17'd64256;

  for (genvar s = 0; s < S; s++) begin : g_sum
    always_ff @(posedge row_clk) begin
      out_corr[34*s+17 +: 17] <= 17'(low_re[s]) + 17'(high_re[s]) - ROW_OFFSET;
      out_corr[34*s +: 17]    <= 17'(low_im[s]) + 17'(high_im[s]) - ROW_OFFSET;
    end
  end

  always_ff @(posedge row_clk) begin
    out_index <= partial_index;
  end

endmodule
