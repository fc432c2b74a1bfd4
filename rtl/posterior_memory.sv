// ============================================================================
// posterior_memory.sv  Posterior SRAMs with engine and frame ports
// ============================================================================

module posterior_memory (
  input  logic         clk,
  input  logic         rst_n,

  // Engine side
  input  logic         engine_read_en,
  input  logic [7:0]   engine_read_addr,
  input  logic         engine_write_load,
  input  logic [7:0]   engine_write_addr,
  input  logic [127:0] engine_write_data,
  input  logic         write_back,

  // Frame side
  input  logic         frame_read_en,
  input  logic [7:0]   frame_read_addr,
  input  logic         frame_write_en,
  input  logic [7:0]   frame_write_addr,
  input  logic [127:0] frame_write_data,

  output logic [127:0] read_data
);

  localparam int MACROS = 4;

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  logic         write_en;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= engine_write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_write_load) begin
      write_addr <= engine_write_addr;
      write_data <= engine_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Port selection
  // --------------------------------------------------------------------------

  logic         port0_en;
  logic [7:0]   port0_addr;
  logic [127:0] port0_data;
  logic         port1_en;
  logic [7:0]   port1_addr;
  logic [127:0] read_macro;

  assign port0_en = write_en | frame_write_en;
  assign port0_addr = write_en ? write_addr : frame_write_addr;
  assign port0_data = write_en ? write_data : frame_write_data;
  assign port1_en = engine_read_en | frame_read_en;
  assign port1_addr = engine_read_en ? engine_read_addr : frame_read_addr;

  // --------------------------------------------------------------------------
  // Macros, post k holds lanes 4k..4k+3
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < MACROS; k++) begin : g_post
    sram_256x32 u_post (
      .clk    (clk),
      .en0    (port0_en),
      .we0    (port0_en),
      .addr0  (port0_addr),
      .wdata0 (port0_data[k*32 +: 32]),
      .rdata0 (),
      .en1    (port1_en),
      .addr1  (port1_addr),
      .rdata1 (read_macro[k*32 +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  logic read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= port1_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= read_macro;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Words read by the engine and not yet written back, oldest first.
  // Writes retire them in read order.
  localparam int FLIGHT = 16;

  logic [7:0] flight_word [FLIGHT];
  logic [4:0] flight_count;
  logic       flight_hit;
  logic       flight_push;

  assign flight_push = engine_read_en && write_back;

  always_comb begin
    flight_hit = 1'b0;
    for (int i = 0; i < FLIGHT; i++) begin
      if (5'(i) < flight_count && flight_word[i] == engine_read_addr) begin
        flight_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= 5'd0;
    end else if (!write_back) begin
      flight_count <= 5'd0;
    end else begin
      flight_count <= flight_count + 5'(flight_push) - 5'(write_en);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLIGHT - 1; i++) begin
      if (write_en) begin
        flight_word[i] <= flight_word[i+1];
      end
    end
    if (flight_push) begin
      flight_word[4'(flight_count - 5'(write_en))] <= engine_read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flight_push && flight_hit))
        else $error("posterior_memory: word %0d read before its last write", engine_read_addr);
      assert (!(write_en && write_back && (flight_count == 5'd0 || flight_word[0] != write_addr)))
        else $error("posterior_memory: write of word %0d out of read order", write_addr);
      assert (!(flight_push && !write_en && flight_count == 5'(FLIGHT)))
        else $error("posterior_memory: more than %0d words in flight", FLIGHT);
      assert (!(port1_en && port0_en && port1_addr == port0_addr))
        else $error("posterior_memory: read and write of word %0d at one edge", port1_addr);
      assert (!(write_en && frame_write_en))
        else $error("posterior_memory: engine and frame write at one edge");
      assert (!(engine_read_en && frame_read_en))
        else $error("posterior_memory: engine and frame read at one edge");
    end
  end

endmodule
