`timescale 1ps/1ps

module timed_top;

  cck_demod_tb bench ();

  // SCAN OUTPUTS
  // As in power_top: the stitched chains end in flops, so the bench's view of
  // scan_out is held low while the pins still toggle in the netlist.
  initial force bench.scan_out = '0;

endmodule

// Stands in for the netlist, which runs with its delays in Icarus. Each change
// of an input is sent with its time and answered with the outputs, which are
// also fetched a lead ahead of every read of the testbench and on a coarse grid.
module cck_demod (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [5:0]  chip_i,
  input  logic [5:0]  chip_q,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic [1:0]  chip_phase,
  input  logic        chip_last,
  input  logic [7:0]  tap_i,
  input  logic [7:0]  tap_q,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic        run_en,
  output logic [7:0]  dec_data,
  output logic        dec_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  wire [95:0] inputs = {clk_core, pclk, core_rst_n, presetn, run_en, chip_i, chip_q, chip_valid, chip_first,
                        chip_phase, chip_last, tap_i, tap_q, tap_valid, apb_sel, apb_enable, apb_write, apb_addr,
                        apb_wdata, test_mode, scan_en, scan_in};
  logic [51:0] outputs = '0;

  assign {tap_ready, dec_valid, dec_data, apb_ready, apb_slverr, apb_rdata, scan_out} = outputs;

  // LINK
  string to_gate_name;
  string from_gate_name;
  int to_gate = 0;
  int from_gate = 0;
  longint grid_ps = 1000;
  longint lead_ps = 100;
  longint exchanges = 0;

  // Times are taken with $time in this module's 1 ps unit. Verilator 5.046
  // cast $realtime to whole ns in an expression such as $realtime * 1000.0.
  task automatic exchange(input bit with_inputs);
    int count;
    $fwrite(to_gate, "%0d %0d %h\n", $time, with_inputs, inputs);
    $fflush(to_gate);
    count = $fscanf(from_gate, "%h", outputs);
    if (count != 1) begin
      $display("LINK FAIL no answer from the netlist at %0d ps", $time);
      $finish;
    end
    exchanges++;
  endtask

  initial begin
    if (!$value$plusargs("to_gate=%s", to_gate_name) || !$value$plusargs("from_gate=%s", from_gate_name)) begin
      $display("LINK FAIL to_gate or from_gate missing");
      $finish;
    end
    void'($value$plusargs("grid_ps=%d", grid_ps));
    void'($value$plusargs("lead_ps=%d", lead_ps));
    to_gate = $fopen(to_gate_name, "w");
    from_gate = $fopen(from_gate_name, "r");
    if (to_gate == 0 || from_gate == 0) begin
      $display("LINK FAIL cannot open %s or %s", to_gate_name, from_gate_name);
      $finish;
    end
    $display("LINK OPEN grid %0d ps, lead %0d ps", grid_ps, lead_ps);
    exchange(1'b1);
    forever begin
      #(grid_ps);
      exchange(1'b0);
    end
  end

  always @(inputs)
    if (to_gate != 0) exchange(1'b1);

  // FETCHES AHEAD OF THE READS
  longint core_rose = 0;
  longint core_high = 0;
  longint pclk_moved = -1;
  longint pclk_half = 0;

  always @(negedge clk_core) core_high = $time - core_rose;

  always @(pclk) begin
    if (pclk_moved >= 0) pclk_half = $time - pclk_moved;
    pclk_moved = $time;
  end

  always @(posedge clk_core) begin
    core_rose = $time;
    if (to_gate != 0 && core_high > lead_ps) begin
      #(core_high - lead_ps);
      exchange(1'b0);
    end
  end

  always @(posedge pclk)
    if (to_gate != 0 && pclk_half > lead_ps) begin
      #(pclk_half - lead_ps);
      exchange(1'b0);
    end

  always @(negedge pclk)
    if (to_gate != 0) begin
      #(2000 - lead_ps);  // the APB checker reads 2 ns after the edge
      exchange(1'b0);
    end

  final $display("LINK EXCHANGES %0d", exchanges);

endmodule
