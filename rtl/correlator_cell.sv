// Product of a window sample with the conjugate of a template sample, in carry-save form.
module correlator_cell (
  input  logic              clk,
  input  logic signed [5:0] template_re,
  input  logic signed [5:0] template_im,
  input  logic signed [6:0] window_re,
  input  logic signed [6:0] window_im,
  output logic [13:0]       product_re_sum,
  output logic [13:0]       product_re_carry,
  output logic [13:0]       product_im_sum,
  output logic [13:0]       product_im_carry
);

  // WINDOW TERMS
  // Each bit pair of the template picks one of these terms per part, so the product needs six rows per part instead of twelve.
  logic signed [7:0] window_sum;
  logic signed [7:0] window_difference;
  logic signed [7:0] window_negated;

  assign window_sum        = 8'(window_re) + 8'(window_im);
  assign window_difference = 8'(window_im) - 8'(window_re);
  assign window_negated    = -8'(window_re);

  // ROW SELECT
  logic signed [7:0] row_re [6];
  logic signed [7:0] row_im [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      case ({template_re[k], template_im[k]})
        2'b00: begin
          row_re[k] = '0;
          row_im[k] = '0;
        end
        2'b10: begin
          row_re[k] = 8'(window_re);
          row_im[k] = 8'(window_im);
        end
        2'b01: begin
          row_re[k] = 8'(window_im);
          row_im[k] = window_negated;
        end
        default: begin
          row_re[k] = window_sum;
          row_im[k] = window_difference;
        end
      endcase
    end
  end

  // ROW BIAS
  // Rows are made unsigned by inverting their sign bits, and the top row, which has negative weight, by inverting its other bits.
  // The unsigned row total U is below 2^14 and the product is exactly U - 8032, which the half-row sums take off.
  logic [13:0] biased_re [6];
  logic [13:0] biased_im [6];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      biased_re[k] = 14'({~row_re[k][7], row_re[k][6:0]}) << k;
      biased_im[k] = 14'({~row_im[k][7], row_im[k][6:0]}) << k;
    end
    biased_re[5] = 14'({row_re[5][7], ~row_re[5][6:0]}) << 5;
    biased_im[5] = 14'({row_im[5][7], ~row_im[5][6:0]}) << 5;
  end

  // CARRY-SAVE TREE
  // Six rows reduce to two in three full-adder levels, and the carry-propagate add is left to the half-row sums.
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic [13:0] level1_re [4];
  logic [13:0] level1_im [4];
  logic [13:0] level2_re [2];
  logic [13:0] level2_im [2];

  assign {level1_re[0], level1_re[1]} = compress(biased_re[0], biased_re[1], biased_re[2]);
  assign {level1_re[2], level1_re[3]} = compress(biased_re[3], biased_re[4], biased_re[5]);
  assign {level2_re[0], level2_re[1]} = compress(level1_re[0], level1_re[1], level1_re[2]);
  assign {level1_im[0], level1_im[1]} = compress(biased_im[0], biased_im[1], biased_im[2]);
  assign {level1_im[2], level1_im[3]} = compress(biased_im[3], biased_im[4], biased_im[5]);
  assign {level2_im[0], level2_im[1]} = compress(level1_im[0], level1_im[1], level1_im[2]);

  always_ff @(posedge clk) begin
    {product_re_sum, product_re_carry} <= compress(level2_re[0], level2_re[1], level1_re[3]);
    {product_im_sum, product_im_carry} <= compress(level2_im[0], level2_im[1], level1_im[3]);
  end

endmodule
