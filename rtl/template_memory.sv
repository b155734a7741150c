// Template SRAMs with their pin registers, search, tail and APB reads.
module template_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         scan_en,

  // SEARCH READ, REGISTERED AT THE NEXT EDGE
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic         head_valid,
  output logic [5:0]   head_index,
  output logic [95:0]  head,
  output logic [17:0]  energy,

  // TAIL FETCH
  input  logic         fetch_en,
  input  logic [5:0]   fetch_addr,
  output logic [83:0]  tail,

  // BUILDER WRITE
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,

  // APB TEMPLATE READ
  input  logic         tpl_req,
  input  logic [8:0]   tpl_addr,
  output logic         tpl_done,
  output logic [31:0]  tpl_data
);

  // CLOCK GATES
  // The memory also runs for a pending APB read, so a read completes with
  // run enable low.
  logic memory_clk;
  logic write_clk;
  logic capture_clk;
  logic capture_enable;

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (run || tpl_req),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (memory_clk)
  );

  clock_gate u_write_gate (
    .clk       (memory_clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (write_clk)
  );

  clock_gate u_capture_gate (
    .clk       (memory_clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .gated_clk (capture_clk)
  );

  // APB READ HANDSHAKE
  // Free-running, because the request may drop while the memory clock is
  // stopped. A read is only requested in IDLE, so it can meet a write only
  // from a build that an error left running. With run high the builder's
  // write is a one-cycle pulse, so it takes the SRAM cycle and the read
  // issues one cycle later. With run low the builder is held and keeps its
  // write pending until run returns, so the read goes first there and
  // completes with run low.
  logic tpl_busy;
  logic tpl_issue;
  logic tpl_sample;
  logic tpl_capture;
  logic builder_write;

  assign tpl_issue     = tpl_req && !tpl_busy && !rd_en && !fetch_en && !(wr_en && run);
  assign builder_write = wr_en && !tpl_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_busy    <= 1'b0;
      tpl_sample  <= 1'b0;
      tpl_capture <= 1'b0;
      tpl_done    <= 1'b0;
    end else begin
      tpl_busy    <= tpl_req && (tpl_busy || tpl_issue);
      tpl_sample  <= tpl_issue;
      tpl_capture <= tpl_sample;
      tpl_done    <= tpl_capture;
    end
  end

  // PIN REGISTERS
  logic         access_enable;
  logic         access_write;
  logic         access_search;
  logic [5:0]   access_addr;
  logic [197:0] write_word;       // used bits of M0 to M3

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write  <= 1'b0;
      access_search <= 1'b0;
    end else begin
      access_enable <= builder_write || rd_en || fetch_en || tpl_issue;
      access_write  <= builder_write;
      access_search <= rd_en && !builder_write;
    end
  end

  always_ff @(posedge memory_clk) begin
    if (builder_write) begin
      access_addr <= wr_addr;
    end else if (rd_en) begin
      access_addr <= rd_addr;
    end else if (fetch_en) begin
      access_addr <= fetch_addr;
    end else begin
      access_addr <= tpl_addr[8:3];
    end
  end

  always_ff @(posedge write_clk) begin
    write_word <= {wr_data[63:16], wr_data[127:80], wr_data[191:138], wr_data[255:208]};
  end

  // SRAMS
  logic [63:0] read_word [4];
  logic [63:0] sram_data [4];

  assign sram_data[0] = {write_word[197:150], 16'd0};
  assign sram_data[1] = {write_word[149:102], 16'd0};
  assign sram_data[2] = {write_word[101:48], 10'd0};
  assign sram_data[3] = {write_word[47:0], 16'd0};

  for (genvar m = 0; m < 4; m++) begin : g_sram
    sram_64x64 u_sram (
      .clk   (memory_clk),
      .enable (access_enable),
      .write (access_write),
      .addr  (access_addr),
      .wdata (sram_data[m]),
      .rdata (read_word[m])
    );
  end

  // CAPTURE AT THE PINS
  // A_DOUT goes straight into these registers, because the SRAM access
  // leaves no time for logic in front of them.
  logic [47:0] capture_m0;
  logic [47:0] capture_m1;
  logic [53:0] capture_m2;
  logic [47:0] capture_m3;
  logic        sample_search;
  logic [5:0]  sample_index;

  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      sample_search  <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      capture_enable <= access_enable && !access_write;
      sample_search  <= access_search;
      head_valid     <= sample_search;
    end
  end

  always_ff @(posedge memory_clk) begin
    sample_index <= access_addr;
    head_index   <= sample_index;
  end

  always_ff @(posedge capture_clk) begin
    capture_m0 <= read_word[0][63:16];
    capture_m1 <= read_word[1][63:16];
    capture_m2 <= read_word[2][63:10];
    capture_m3 <= read_word[3][63:16];
  end

  assign head   = {capture_m0, capture_m1};
  assign energy = capture_m2[53:36];
  assign tail   = {capture_m2[35:0], capture_m3};

  // APB WORD SELECT
  logic [63:0] window_word;

  always_comb begin
    case (tpl_addr[2:1])
      2'd0:    window_word = {capture_m0, 16'd0};
      2'd1:    window_word = {capture_m1, 16'd0};
      2'd2:    window_word = {capture_m2, 10'd0};
      default: window_word = {capture_m3, 16'd0};
    endcase
  end

  assign tpl_data = tpl_addr[0] ? window_word[63:32] : window_word[31:0];

endmodule
