// ============================================================================
// channel_buffer.sv  Ping-pong control of the two channel buffers
// ============================================================================

module channel_buffer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        fill_ready,
  input  logic        fill_wr_en,
  input  logic [8:0]  fill_wr_addr,
  input  logic [31:0] fill_wr_data,
  input  logic        fill_done,
  input  logic        fill_malformed,
  output logic        frame_ready,
  output logic        frame_malformed,
  input  logic        frame_take,
  input  logic        frame_release,
  input  logic        active_en,
  input  logic        active_we,
  input  logic [8:0]  active_addr,
  input  logic [31:0] active_wdata,
  output logic [31:0] active_rdata,
  output logic        input_held
);

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  // Buffers fill and drain in turn, so the oldest full buffer is always the
  // one under decode_select.
  logic [1:0] full;
  logic [1:0] malformed;
  logic       fill_select;
  logic       decode_select;
  logic       taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      malformed <= 2'b00;
      fill_select <= 1'b0;
      decode_select <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (fill_done) begin
        full[fill_select] <= 1'b1;
        malformed[fill_select] <= fill_malformed;
        fill_select <= ~fill_select;
      end

      if (frame_release) begin
        full[decode_select] <= 1'b0;
        decode_select <= ~decode_select;
        taken <= 1'b0;
      end else if (frame_take) begin
        taken <= 1'b1;
      end
    end
  end

  assign fill_ready = ~full[fill_select];
  assign input_held = full[0] & full[1];
  assign frame_ready = full[decode_select] & ~taken;
  assign frame_malformed = malformed[decode_select];

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // A full buffer belongs to the decode side from fill_done until release.
  logic [1:0]       decode_owns;
  logic [1:0]       sram_en;
  logic [1:0]       sram_we;
  logic [1:0][8:0]  sram_addr;
  logic [1:0][31:0] sram_wdata;
  logic [1:0][31:0] sram_rdata;
  logic [1:0][31:0] read_register;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      decode_owns[b] = full[b] & (decode_select == b[0]);
      if (decode_owns[b]) begin
        sram_en[b] = active_en;
        sram_we[b] = active_we;
        sram_addr[b] = active_addr;
        sram_wdata[b] = active_wdata;
      end else begin
        sram_en[b] = fill_wr_en & (fill_select == b[0]);
        sram_we[b] = 1'b1;
        sram_addr[b] = fill_wr_addr;
        sram_wdata[b] = fill_wr_data;
      end
    end
  end

  sram_512x32 u_chbuf0 (
    .clk    (clk),
    .en0    (sram_en[0]),
    .we0    (sram_we[0]),
    .addr0  (sram_addr[0]),
    .wdata0 (sram_wdata[0]),
    .rdata0 (sram_rdata[0]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  sram_512x32 u_chbuf1 (
    .clk    (clk),
    .en0    (sram_en[1]),
    .we0    (sram_we[1]),
    .addr0  (sram_addr[1]),
    .wdata0 (sram_wdata[1]),
    .rdata0 (sram_rdata[1]),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Each macro output goes straight into its own register and the select
  // follows, because the output settles late in the cycle. The select is
  // delayed with the data so that a read just before release still returns.
  logic [1:0] read_select;

  always_ff @(posedge clk) begin
    read_register <= sram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 2'b00;
    end else begin
      read_select <= {read_select[0], decode_select};
    end
  end

  assign active_rdata = read_register[read_select[1]];

endmodule
