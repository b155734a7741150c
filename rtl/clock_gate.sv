// Integrated clock gate around the kit's latch-based gate with test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n,
  output logic gated_clk
);

  // OPEN DURING RESET
  // Every gate passes the clock while the core reset is asserted, so each
  // register below it takes its reset value at a clock edge too. A
  // simulation whose reset starts low, with no falling edge, otherwise left
  // registers behind a closed gate at their random start values.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
