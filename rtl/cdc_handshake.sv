// Four-phase request and acknowledge crossing that carries one data word.
module cdc_handshake #(
  parameter int WIDTH = 1
) (
  // SOURCE SIDE
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,   // taken only while src_idle
  input  logic             src_cancel,  // drop the request, the far side is in reset
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  output logic             src_done,    // acknowledge seen, one cycle

  // DESTINATION SIDE
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_answer,  // raise the acknowledge
  output logic             dst_valid,   // dst_data loaded and not yet answered
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             src_ready;
  logic             launch;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge;

  // SOURCE SIDE
  sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Idle is a register that is low in reset. A reset that clears the request
  // in mid-transfer therefore cannot open a load of the held word while the
  // far side may still be sampling it.
  assign launch   = src_ready && src_start && !src_cancel;
  assign src_idle = src_ready;
  assign src_done = request && acknowledge_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request   <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      src_ready <= !launch && !request && !acknowledge_sync;
      if (src_cancel) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // no reset, so the far register takes the old or the new word, never a mix
  always_ff @(posedge src_clk) begin
    if (launch) begin
      held_data <= src_data;
    end
  end

  // DESTINATION SIDE
  sync_2ff u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge  <= request_sync && (acknowledge || dst_answer);
    end
  end

  // load on the synchronized request alone
  always_ff @(posedge dst_clk) begin
    if (request_sync) begin
      dst_data <= held_data;
    end
  end

  assign dst_valid = request_sync && request_seen && !acknowledge;

endmodule
