// APB register slave with its crossings to the free-running core clock.
module apb_regs (
  // APB, PCLK
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CORE SIDE, FREE-RUNNING CLK
  input  logic        clk,
  input  logic        rst_n,
  output logic [2:0]  ctrl_shift,
  output logic        ctrl_valid,
  output logic        abort_pending,
  input  logic        abort_taken,

  // READ SOURCES
  input  logic [31:0] status,
  input  logic [15:0] packet_count,
  input  logic [15:0] symbol_count,
  input  logic [15:0] error_count,
  input  logic        core_idle,

  // TEMPLATE READ
  output logic        tpl_req,
  output logic [8:0]  tpl_addr,
  input  logic        tpl_done,
  input  logic [31:0] tpl_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ_START,
    READ_BUSY,
    CTRL_WAIT
  } access_state_t;

  access_state_t access_state;

  logic        core_up;          // core out of reset, as seen on pclk
  logic [2:0]  ctrl_value;
  logic        ctrl_send_pending;
  logic        ctrl_start;
  logic        ctrl_idle;
  logic        ctrl_free;
  logic        ctrl_arrived;
  logic        abort_write;
  logic        abort_bit;
  logic        abort_status;
  logic        read_start;
  logic        read_idle;
  logic        read_done;
  logic        read_valid;
  logic        read_answer;
  logic [9:0]  read_request;
  logic        read_template;
  logic [2:0]  register_select;
  logic [31:0] register_value;
  logic        response_error;   // core side, no reset
  logic [31:0] response_data;    // core side, no reset
  logic        decode;
  logic        finish;
  logic        address_ctrl;
  logic        address_abort;
  logic        address_core;
  logic        commit_ctrl;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // DECODE
  // A transfer is decoded in its setup phase, or in its access phase when
  // the setup fell into the last cycles of presetn, so that an access just
  // after the release still ends.
  assign decode    = apb_sel && !apb_ready && access_state == IDLE;
  assign finish    = apb_sel && apb_enable && apb_ready;
  assign abort_bit = apb_wdata[0];

  assign address_ctrl  = apb_addr == 12'h000;
  assign address_abort = apb_addr == 12'h004;
  assign address_core  = (apb_addr[11] && apb_addr[1:0] == 2'b00)
                      || apb_addr == 12'h008
                      || apb_addr == 12'h00C
                      || apb_addr == 12'h010
                      || apb_addr == 12'h014;

  // CORE RESET SEEN FROM PCLK
  // The core's reset level crosses through this synchronizer, so its
  // assertion and its release both reach the pclk side two edges later and
  // every pclk register sees them at the same edge. Only presetn resets it,
  // to 1, so presetn alone never makes the core look down.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_up_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (rst_n),
    .q     (core_up)
  );

  // ACCESS CONTROL
  // A CTRL write waits while an earlier value is still crossing. With the
  // core in reset it ends at once, and the value goes out after the release.
  assign ctrl_free = !core_up || (!ctrl_send_pending && ctrl_idle);

  assign read_start = core_up && read_idle && apb_sel && !apb_write && address_core
                   && (decode || access_state == READ_START);

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    commit_ctrl   = 1'b0;
    abort_write   = 1'b0;
    case (access_state)
      IDLE: begin
        if (decode) begin
          if (address_ctrl) begin
            if (!apb_write) begin
              respond      = 1'b1;
              respond_data = {29'd0, ctrl_value};
            end else if (ctrl_free) begin
              respond     = 1'b1;
              commit_ctrl = 1'b1;
            end
          end else if (address_abort) begin
            respond = 1'b1;
            if (apb_write) begin
              abort_write = abort_bit;
            end else begin
              respond_data = {31'd0, abort_status};
            end
          end else if (!address_core || apb_write || !core_up) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end
        end
      end
      READ_START: begin
        if (!core_up) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      READ_BUSY: begin
        if (read_done) begin
          respond       = 1'b1;
          respond_error = response_error;
          respond_data  = response_error ? 32'd0 : response_data;
        end else if (!core_up) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      CTRL_WAIT: begin
        if (ctrl_free) begin
          respond     = 1'b1;
          commit_ctrl = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_state <= IDLE;
    end else begin
      case (access_state)
        IDLE: begin
          if (decode && !respond) begin
            if (address_ctrl) begin
              access_state <= CTRL_WAIT;
            end else if (read_start) begin
              access_state <= READ_BUSY;
            end else begin
              access_state <= READ_START;
            end
          end
        end
        READ_START: begin
          if (respond) begin
            access_state <= IDLE;
          end else if (read_start) begin
            access_state <= READ_BUSY;
          end
        end
        default: begin
          if (respond) begin
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE REGISTERS
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
    end else if (respond) begin
      apb_ready  <= 1'b1;
      apb_slverr <= respond_error;
      apb_rdata  <= respond_data;
    end else if (finish) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
    end
  end

  // CTRL
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_value        <= 3'd3;
      ctrl_send_pending <= 1'b1;
    end else begin
      if (commit_ctrl) begin
        ctrl_value <= apb_wdata[2:0];
      end
      ctrl_send_pending <= commit_ctrl || !core_up || (ctrl_send_pending && !ctrl_start);
    end
  end

  assign ctrl_start = ctrl_send_pending && ctrl_idle && core_up;

  cdc_handshake #(
    .WIDTH (3)
  ) u_ctrl_crossing (
    .src_clk    (pclk),
    .src_rst_n  (apb_rst_n),
    .src_start  (ctrl_start),
    .src_cancel (!core_up),
    .src_data   (ctrl_value),
    .src_idle   (ctrl_idle),
    .src_done   (),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_answer (ctrl_arrived),
    .dst_valid  (ctrl_arrived),
    .dst_data   (ctrl_shift)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
    end else if (ctrl_arrived) begin
      ctrl_valid <= 1'b1;
    end
  end

  // ABORT
  cdc_abort u_abort_crossing (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .abort_write   (abort_write),
    .abort_status  (abort_status),
    .clk           (clk),
    .rst_n         (rst_n),
    .abort_taken   (abort_taken),
    .abort_pending (abort_pending)
  );

  // CORE READS
  cdc_handshake #(
    .WIDTH (10)
  ) u_read_crossing (
    .src_clk    (pclk),
    .src_rst_n  (apb_rst_n),
    .src_start  (read_start),
    .src_cancel (!core_up),
    .src_data   (apb_addr[11:2]),
    .src_idle   (read_idle),
    .src_done   (read_done),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_answer (read_answer),
    .dst_valid  (read_valid),
    .dst_data   (read_request)
  );

  assign read_template   = read_request[9];
  assign register_select = read_request[2:0];

  always_comb begin
    case (register_select)
      3'd2:    register_value = status;
      3'd3:    register_value = {16'd0, packet_count};
      3'd4:    register_value = {16'd0, symbol_count};
      default: register_value = {16'd0, error_count};
    endcase
  end

  // A template read is refused when the packet state is not IDLE at its
  // request. Once issued it runs to tpl_done even if the request is dropped.
  assign read_answer = read_valid && (!read_template || tpl_done || (!tpl_req && !core_idle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_req <= 1'b0;
    end else if (tpl_done) begin
      tpl_req <= 1'b0;
    end else if (read_valid && read_template && core_idle) begin
      tpl_req <= 1'b1;
    end
  end

  // The request word reloads only for a new request, which cannot arrive
  // before tpl_done when presetn is held for its minimum length.
  assign tpl_addr = read_request[8:0];

  always_ff @(posedge clk) begin
    if (read_answer) begin
      response_error <= read_template && !tpl_done;
      response_data  <= read_template ? tpl_data : register_value;
    end
  end

endmodule
