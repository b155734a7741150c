// Product of a window sample with the conjugate of a template sample.
module correlator_cell (
  input  logic               clk,
  input  logic signed [5:0]  template_re,
  input  logic signed [5:0]  template_im,
  input  logic signed [6:0]  window_re,
  input  logic signed [6:0]  window_im,
  output logic signed [13:0] product_re,
  output logic signed [13:0] product_im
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
  // The constant 8352 restores the sum modulo 2^14, which saves the sign-extension adders.
  logic [7:0] biased_re [6];
  logic [7:0] biased_im [6];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      biased_re[k] = {~row_re[k][7], row_re[k][6:0]};
      biased_im[k] = {~row_im[k][7], row_im[k][6:0]};
    end
    biased_re[5] = {row_re[5][7], ~row_re[5][6:0]};
    biased_im[5] = {row_im[5][7], ~row_im[5][6:0]};
  end

  // CONJUGATE PRODUCT
  always_ff @(posedge clk) begin
    product_re <= 14'(biased_re[0]) + 14'({biased_re[1], 1'b0}) + 14'({biased_re[2], 2'b0}) + 14'({biased_re[3], 3'b0}) + 14'({biased_re[4], 4'b0}) + 14'({biased_re[5], 5'b0}) + 14'd8352;
    product_im <= 14'(biased_im[0]) + 14'({biased_im[1], 1'b0}) + 14'({biased_im[2], 2'b0}) + 14'({biased_im[3], 3'b0}) + 14'({biased_im[4], 4'b0}) + 14'({biased_im[5], 5'b0}) + 14'd8352;
  end

endmodule
