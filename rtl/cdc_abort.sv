// Abort request from pclk to clk_core as a four-phase level handshake.
module cdc_abort (
  // PCLK SIDE
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic abort_write,    // ABORT written with bit 0 high
  output logic abort_status,   // ABORT bit 0 as read

  // CLK_CORE SIDE, FREE-RUNNING
  input  logic clk,
  input  logic rst_n,
  input  logic abort_taken,
  output logic abort_pending
);

  logic abort_wanted;
  logic abort_request;
  logic acknowledge_sync;
  logic raise;
  logic merge;
  logic request_sync;
  logic request_last;
  logic request_rise;
  logic acknowledge;

  // PCLK SIDE
  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A write while the request waits for its acknowledge joins that request.
  // A write after the acknowledge waits for the return to zero and then
  // raises a new one.
  assign raise = abort_wanted && !abort_request && !acknowledge_sync;
  assign merge = abort_request && !acknowledge_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      abort_wanted  <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      abort_wanted  <= !raise && (abort_wanted || (abort_write && !merge));
      abort_request <= abort_request ? !acknowledge_sync : raise;
    end
  end

  assign abort_status = abort_wanted || abort_request;

  // CLK_CORE SIDE
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_request),
    .q     (request_sync)
  );

  // Only a rising edge counts. A reset of either side drops the request or
  // restarts its synchronizer at 0, so only a request that is still raised
  // and not yet acknowledged can act after it.
  assign request_rise = request_sync && !request_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last  <= 1'b0;
      abort_pending <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      request_last  <= request_sync;
      abort_pending <= request_rise || (abort_pending && !abort_taken);
      acknowledge   <= request_sync && (acknowledge || (abort_taken && !request_rise));
    end
  end

endmodule
