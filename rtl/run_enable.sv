// Run enable port register, one copy for each group of unit clock gates.
module run_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_en,
  output logic [3:0] run
);

  // The keep on each register stops synthesis from merging the copies back
  // into one flop with the fanout of the whole block.
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    logic run_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run_copy <= 1'b0;
      end else begin
        run_copy <= run_en;
      end
    end

    assign run[copy] = run_copy;
  end

endmodule
