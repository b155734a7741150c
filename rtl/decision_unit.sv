// Decision decoding from the chosen path and the decision output register.
module decision_unit #(
  parameter int S = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           run,
  input  logic           scan_en,

  // SEQUENCER
  input  logic           decide,
  input  logic           decide_last,   // decode new survivor 0 instead of the parent
  input  logic           decide_odd,    // the decided symbol is odd-numbered
  input  logic           emit,

  // SURVIVORS
  input  logic [1:0]     parent_index,
  input  logic [S*6-1:0] survivor_codeword,
  input  logic [S*2-1:0] survivor_rotation,
  input  logic [S*2-1:0] survivor_phase,

  // OUTPUT PORT
  output logic [7:0]     dec_data,
  output logic           dec_valid
);

  logic unit_clk;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (unit_clk)
  );

  // SOURCE PATH
  logic [1:0] source;
  logic [5:0] codeword;
  logic [1:0] rotation;
  logic [1:0] phase;

  assign source = decide_last ? 2'd0 : parent_index;

  always_comb begin
    codeword = 6'd0;
    rotation = 2'd0;
    phase    = 2'd0;
    for (int s = 0; s < S; s++) begin
      if (source == 2'(s)) begin
        codeword = survivor_codeword[6*s +: 6];
        rotation = survivor_rotation[2*s +: 2];
        phase    = survivor_phase[2*s +: 2];
      end
    end
  end

  // DQPSK AND QPSK BITS
  // Odd-numbered symbols carry an extra 180 degrees on phi1.
  logic [1:0] step;
  logic [7:0] decoded;
  logic [7:0] pending;

  assign step    = rotation - phase - {decide_odd, 1'b0};
  assign decoded = {codeword[0], codeword[1], codeword[2], codeword[3],
                    codeword[4], codeword[5], step[1] ^ step[0], step[1]};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending  <= 8'd0;
      dec_data <= 8'd0;
    end else begin
      if (decide) begin
        pending <= decoded;
      end
      if (emit) begin
        dec_data <= pending;
      end
    end
  end

  // Free-running and qualified by run, so a held decision never repeats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= emit && run;
    end
  end

endmodule
