// ============================================================================
// posterior_loader.sv  Packed LLR words to posterior words, with flip
// ============================================================================

module posterior_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         source_snapshot,
  input  logic         flip_enable,
  input  logic [11:0]  flip_variable,
  input  logic         flip_positive,
  output logic         busy,
  output logic         done,

  output logic         chbuf_rd_en,
  output logic         snap_rd_en,
  output logic [8:0]   rd_addr,
  input  logic [31:0]  chbuf_rd_data,
  input  logic [31:0]  snap_rd_data,

  output logic         post_wr_en,
  output logic [7:0]   post_wr_addr,
  output logic [127:0] post_wr_data
);

  localparam logic [8:0] CHBUF_WORDS     = 9'd410;
  localparam logic [7:0] PUNCTURED_FIRST = 8'd128;
  localparam logic [7:0] POSTERIOR_WORDS = 8'd160;
  localparam logic [7:0] FLIP_PLUS       = 8'h1F;
  localparam logic [7:0] FLIP_MINUS      = 8'hE1;

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic       from_snapshot;
  logic [9:0] read_count;
  logic       reads_left;
  logic       read_valid1;
  logic       read_valid2;
  logic [3:0] phase;
  logic [7:0] emit_word;
  logic [7:0] zero_word;
  logic       zero_left;
  logic       emit;
  logic       zero_write;
  logic       finished;

  assign reads_left = from_snapshot ? (read_count != 10'd512) : (read_count != {1'b0, CHBUF_WORDS});
  assign zero_left = (zero_word != POSTERIOR_WORDS);

  // Lane 15 of the word being built arrives with a data phase of 11 or more
  assign emit = read_valid2 & (phase >= 4'd11);

  // Punctured words go out as zeros in cycles with no completed word
  assign zero_write = busy & zero_left & ~emit;

  assign finished = busy & ~reads_left & ~chbuf_rd_en & ~snap_rd_en & ~read_valid1 & ~read_valid2 & ~zero_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      from_snapshot <= 1'b0;
      read_count <= 10'd0;
      chbuf_rd_en <= 1'b0;
      snap_rd_en <= 1'b0;
      rd_addr <= 9'd0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      phase <= 4'd0;
      emit_word <= 8'd0;
      zero_word <= 8'd0;
      post_wr_en <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        from_snapshot <= source_snapshot;
        read_count <= 10'd0;
        phase <= 4'd0;
        emit_word <= 8'd0;
        zero_word <= source_snapshot ? POSTERIOR_WORDS : PUNCTURED_FIRST;
      end else if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      // one read a cycle
      chbuf_rd_en <= busy & reads_left & ~from_snapshot;
      snap_rd_en <= busy & reads_left & from_snapshot;
      if (busy && reads_left) begin
        rd_addr <= read_count[8:0];
        read_count <= read_count + 10'd1;
      end
      read_valid1 <= chbuf_rd_en | snap_rd_en;
      read_valid2 <= read_valid1;

      // five values per word, so the phase steps by five lanes
      if (read_valid2) begin
        phase <= phase + 4'd5;
      end
      if (emit) begin
        emit_word <= emit_word + 8'd1;
      end
      if (zero_write) begin
        zero_word <= zero_word + 8'd1;
      end

      post_wr_en <= emit | zero_write;
    end
  end

  // --------------------------------------------------------------------------
  // Lane assembly
  // --------------------------------------------------------------------------

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy | start;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [31:0]      read_data;
  logic [15:0][5:0] lanes;
  logic [15:0][5:0] lanes_next;
  logic [15:0][5:0] word_lanes;
  logic [3:0]       slot;

  assign read_data = from_snapshot ? snap_rd_data : chbuf_rd_data;

  // Slot s of the incoming word lands in lane (phase + s) mod 16. Lanes below
  // the phase already belong to the next word, so the completed word takes
  // their old contents.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot = 4'(i) - phase;
      lanes_next[i] = lanes[i];
      word_lanes[i] = lanes[i];
      if (slot < 4'd5) begin
        lanes_next[i] = read_data[6 * slot +: 6];
        if (4'(i) >= phase) begin
          word_lanes[i] = read_data[6 * slot +: 6];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_valid2) begin
      lanes <= lanes_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write register and flip
  // --------------------------------------------------------------------------

  logic [7:0]   write_word;
  logic         flip_word_hit;
  logic [127:0] write_data;

  assign write_word = emit ? emit_word : zero_word;
  assign flip_word_hit = flip_enable & (write_word == flip_variable[11:4]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (flip_word_hit && flip_variable[3:0] == 4'(i)) begin
        write_data[8 * i +: 8] = flip_positive ? FLIP_PLUS : FLIP_MINUS;
      end else if (emit) begin
        write_data[8 * i +: 8] = 8'($signed(word_lanes[i]));
      end else begin
        write_data[8 * i +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_wr_addr <= 8'd0;
    end else if (emit || zero_write) begin
      post_wr_addr <= write_word;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (emit || zero_write) begin
      post_wr_data <= write_data;
    end
  end

endmodule
