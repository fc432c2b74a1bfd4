// ============================================================================
// check_state.sv  Check-state memory, packing and old messages
// ============================================================================

module check_state (
  input  logic        clk,
  input  logic        rst_n,

  // Read burst, word k of a layer sampled at s - c + k
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  input  logic [2:0]  read_word,

  // Old message of one edge, registered for R2
  input  logic        message_valid,
  input  logic        message_first,
  input  logic [2:0]  message_edge,
  input  logic        message_degree6,
  input  logic        message_zero,
  output logic [95:0] message_old,

  // Write burst, word k of a layer sampled at s + d + 3 + k
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [2:0]  write_word,
  input  logic [79:0] state_min1,
  input  logic [79:0] state_min2,
  input  logic [47:0] state_index,
  input  logic [95:0] state_signs
);

  localparam int LANES          = 16;
  localparam int RECORD         = 16;
  localparam int PENDING        = 4;
  localparam int LANES_PER_WORD = 4;

  // Packing of one layer, 64-bit words {cstate1, cstate0}:
  //   word k = 0..3  lane 4k+i in bits [16i+15:16i] as {signs[2:0], index, min2, min1}
  //   word 4         signs[5:3] of lane l in bits [3l+2:3l] (degree 6 only)

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [63:0] write_data;
  logic [63:0] read_macro;

  sram_512x32 u_cstate0 (
    .clk    (clk),
    .en0    (write_en),
    .we0    (write_en),
    .addr0  (write_addr),
    .wdata0 (write_data[31:0]),
    .rdata0 (),
    .en1    (read_en),
    .addr1  (read_addr),
    .rdata1 (read_macro[31:0])
  );

  sram_512x32 u_cstate1 (
    .clk    (clk),
    .en0    (write_en),
    .we0    (write_en),
    .addr0  (write_addr),
    .wdata0 (write_data[63:32]),
    .rdata0 (),
    .en1    (read_en),
    .addr1  (read_addr),
    .rdata1 (read_macro[63:32])
  );

  // --------------------------------------------------------------------------
  // Read register and pending words
  // --------------------------------------------------------------------------

  logic        read_capture;
  logic        read_held;
  logic [2:0]  read_capture_word;
  logic [2:0]  read_held_word;
  logic [63:0] read_data;
  logic [63:0] pending [PENDING];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_capture <= read_en;
      read_held <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_capture_word <= read_word;
    read_held_word <= read_capture_word;
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= read_macro;
    end
  end

  // the last word of a layer stays in read_data until its first old message
  always_ff @(posedge clk) begin
    for (int k = 0; k < PENDING; k++) begin
      if (read_held && read_held_word == 3'(k)) begin
        pending[k] <= read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Old messages
  // --------------------------------------------------------------------------

  logic [4:0] current_min1   [LANES];
  logic [4:0] current_min2   [LANES];
  logic [2:0] current_index  [LANES];
  logic [5:0] current_signs  [LANES];
  logic       current_parity [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int WORD = lane / LANES_PER_WORD;
    localparam int SLOT = lane % LANES_PER_WORD;

    logic [RECORD-1:0] merged_record;
    logic [2:0]        merged_high;
    logic [4:0]        merged_min1;
    logic [4:0]        merged_min2;
    logic [2:0]        merged_index;
    logic [5:0]        merged_signs;
    logic              merged_parity;

    logic [4:0]        view_min1;
    logic [4:0]        view_min2;
    logic [2:0]        view_index;
    logic [5:0]        view_signs;
    logic              view_parity;
    logic [4:0]        magnitude;
    logic              negative;

    // the first edge reads the words straight from the read register
    if (WORD == PENDING - 1) begin : g_shared
      assign merged_record = message_degree6 ? pending[WORD][SLOT*RECORD +: RECORD] : read_data[SLOT*RECORD +: RECORD];
    end else begin : g_pending
      assign merged_record = pending[WORD][SLOT*RECORD +: RECORD];
    end

    assign merged_high = message_degree6 ? read_data[lane*3 +: 3] : 3'd0;
    assign merged_min1 = merged_record[4:0];
    assign merged_min2 = merged_record[9:5];
    assign merged_index = merged_record[12:10];
    assign merged_signs = {merged_high, merged_record[15:13]};
    assign merged_parity = ^merged_signs;

    assign view_min1 = message_first ? merged_min1 : current_min1[lane];
    assign view_min2 = message_first ? merged_min2 : current_min2[lane];
    assign view_index = message_first ? merged_index : current_index[lane];
    assign view_signs = message_first ? merged_signs : current_signs[lane];
    assign view_parity = message_first ? merged_parity : current_parity[lane];

    assign magnitude = (message_edge == view_index) ? view_min2 : view_min1;
    assign negative = view_parity ^ view_signs[message_edge];

    always_ff @(posedge clk) begin
      if (message_valid && message_first) begin
        current_min1[lane] <= merged_min1;
        current_min2[lane] <= merged_min2;
        current_index[lane] <= merged_index;
        current_signs[lane] <= merged_signs;
        current_parity[lane] <= merged_parity;
      end
    end

    always_ff @(posedge clk) begin
      if (message_zero) begin
        message_old[lane*6 +: 6] <= 6'd0;
      end else if (negative) begin
        message_old[lane*6 +: 6] <= 6'd0 - {1'b0, magnitude};
      end else begin
        message_old[lane*6 +: 6] <= {1'b0, magnitude};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write packing
  // --------------------------------------------------------------------------

  logic [63:0] packed_words [PENDING+1];

  always_comb begin
    for (int k = 0; k < PENDING; k++) begin
      for (int i = 0; i < LANES_PER_WORD; i++) begin
        packed_words[k][i*RECORD +: RECORD] = {state_signs[(k*LANES_PER_WORD+i)*6 +: 3], state_index[(k*LANES_PER_WORD+i)*3 +: 3], state_min2[(k*LANES_PER_WORD+i)*5 +: 5], state_min1[(k*LANES_PER_WORD+i)*5 +: 5]};
      end
    end
    packed_words[PENDING] = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      packed_words[PENDING][lane*3 +: 3] = state_signs[lane*6+3 +: 3];
    end
  end

  assign write_data = packed_words[write_word];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_en && write_en && read_addr == write_addr))
        else $error("check_state: read and write of word %0d at one edge", read_addr);
    end
  end

endmodule
