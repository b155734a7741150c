module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;

  reg enable_latch;  // open while CLK is low

  always @(CLK or GATE)
    if (!CLK) enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;  // open while CLK is low

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
