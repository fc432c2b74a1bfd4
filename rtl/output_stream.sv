// ============================================================================
// output_stream.sv  Decision transpose, output port and status beat
// ============================================================================

module output_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         pass_from_chbuf,
  input  logic         pass_to_dec,
  input  logic         pass_to_chbuf,
  input  logic         pass_crc,
  output logic         pass_done,
  output logic         crc_match,

  input  logic         status_start,
  input  logic [31:0]  status_value,
  output logic         status_done,

  output logic         crc_clear,
  output logic         crc_enable,
  output logic [15:0]  crc_data,
  input  logic [15:0]  crc_value,

  output logic         post_rd_en,
  output logic [7:0]   post_rd_addr,
  input  logic [127:0] post_rd_data,

  output logic         chbuf_en,
  output logic         chbuf_we,
  output logic [8:0]   chbuf_addr,
  output logic [31:0]  chbuf_wdata,
  input  logic [31:0]  chbuf_rdata,

  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,

  output logic         status_sent,
  output logic [31:0]  status_word
);

  localparam logic [8:0] DECISION_BASE = 9'd410;

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  logic       active;
  logic       from_chbuf;
  logic       to_dec;
  logic       to_chbuf;
  logic       use_crc;
  logic       reading;
  logic [2:0] quarter;
  logic [2:0] read_word;
  logic       read_valid1;
  logic       read_valid2;
  logic [2:0] read_row1;
  logic [2:0] read_row2;
  logic       buffer_full;
  logic [1:0] extract_beat;
  logic [5:0] next_beat;
  logic       chbuf_read;
  logic       chbuf_valid1;
  logic       chbuf_valid2;
  logic       chbuf_write;

  // Beat register and its pending consumers
  logic       beat_valid;
  logic       beat_last;
  logic       beat_status;
  logic       beat_need_dec;
  logic       beat_need_crc_low;
  logic       beat_need_crc_high;
  logic       beat_check;
  logic [4:0] beat_number;

  logic       skid_valid;
  logic       skid_last;
  logic       push;
  logic       beat_finish;
  logic       beat_free;
  logic       load_transpose;
  logic       load_chbuf;
  logic       issue_chbuf;

  logic [127:0]     transpose;
  logic [31:0]      beat_data;
  logic [31:0]      skid_data;
  logic [15:0]      check_value;

  assign push = beat_valid & beat_need_dec & ~skid_valid;
  assign beat_finish = beat_valid & ~beat_need_crc_low & (~beat_need_dec | push);
  assign beat_free = ~beat_valid | beat_finish;
  assign load_transpose = active & ~from_chbuf & buffer_full & beat_free;
  assign load_chbuf = chbuf_valid2;

  // One channel-buffer read is in flight at a time, and it is issued only
  // when the beat register will still be free when the data return.
  assign issue_chbuf = active & from_chbuf & ~next_beat[5] & beat_free & ~chbuf_read & ~chbuf_valid1 & ~chbuf_valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      from_chbuf <= 1'b0;
      to_dec <= 1'b0;
      to_chbuf <= 1'b0;
      use_crc <= 1'b0;
      reading <= 1'b0;
      quarter <= 3'd0;
      read_word <= 3'd0;
      post_rd_en <= 1'b0;
      post_rd_addr <= 8'd0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      read_row1 <= 3'd0;
      read_row2 <= 3'd0;
      buffer_full <= 1'b0;
      extract_beat <= 2'd0;
      next_beat <= 6'd0;
      chbuf_read <= 1'b0;
      chbuf_valid1 <= 1'b0;
      chbuf_valid2 <= 1'b0;
      chbuf_write <= 1'b0;
      chbuf_addr <= 9'd0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;

      // pass start
      if (pass_start) begin
        active <= 1'b1;
        from_chbuf <= pass_from_chbuf;
        to_dec <= pass_to_dec;
        to_chbuf <= pass_to_chbuf;
        use_crc <= pass_crc;
        reading <= ~pass_from_chbuf;
        quarter <= 3'd0;
        read_word <= 3'd0;
        next_beat <= 6'd0;
      end

      // posterior reads, one quarter per burst
      post_rd_en <= reading;
      if (reading) begin
        post_rd_addr <= {2'b00, quarter, read_word};
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          reading <= 1'b0;
        end
      end
      read_valid1 <= post_rd_en;
      read_valid2 <= read_valid1;
      read_row1 <= post_rd_addr[2:0];
      read_row2 <= read_row1;
      if (read_valid2 && read_row2 == 3'd7) begin
        buffer_full <= 1'b1;
        extract_beat <= 2'd0;
      end

      // beat extraction, next burst once the buffer is empty
      if (load_transpose) begin
        extract_beat <= extract_beat + 2'd1;
        next_beat <= next_beat + 6'd1;
        chbuf_addr <= DECISION_BASE + {4'd0, next_beat[4:0]};
        if (extract_beat == 2'd3) begin
          buffer_full <= 1'b0;
          quarter <= quarter + 3'd1;
          reading <= (quarter != 3'd7);
        end
      end

      // channel-buffer reads of the saved decisions
      chbuf_read <= issue_chbuf;
      if (issue_chbuf) begin
        chbuf_addr <= DECISION_BASE + {4'd0, next_beat[4:0]};
      end
      chbuf_valid1 <= chbuf_read;
      chbuf_valid2 <= chbuf_valid1;
      if (load_chbuf) begin
        next_beat <= next_beat + 6'd1;
      end

      // decision write while the beat is held
      chbuf_write <= load_transpose & to_chbuf;

      // pass end
      if (beat_finish && !beat_status && beat_number == 5'd31) begin
        active <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  assign chbuf_en = chbuf_read | chbuf_write;
  assign chbuf_we = chbuf_write;
  assign chbuf_wdata = beat_data;

  // --------------------------------------------------------------------------
  // Beat register control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_status <= 1'b0;
      beat_need_dec <= 1'b0;
      beat_need_crc_low <= 1'b0;
      beat_need_crc_high <= 1'b0;
      beat_check <= 1'b0;
      beat_number <= 5'd0;
      status_done <= 1'b0;
      crc_match <= 1'b0;
    end else begin
      status_done <= beat_finish & beat_status;

      if (beat_valid && !beat_need_crc_low && beat_need_crc_high && beat_check) begin
        crc_match <= (crc_value == check_value);
      end

      if (load_transpose) begin
        beat_valid <= 1'b1;
        beat_last <= 1'b0;
        beat_status <= 1'b0;
        beat_need_dec <= to_dec;
        beat_need_crc_low <= use_crc;
        beat_need_crc_high <= use_crc;
        beat_check <= use_crc & (next_beat[4:0] == 5'd31);
        beat_number <= next_beat[4:0];
      end else if (load_chbuf) begin
        beat_valid <= 1'b1;
        beat_last <= 1'b0;
        beat_status <= 1'b0;
        beat_need_dec <= 1'b1;
        beat_need_crc_low <= 1'b0;
        beat_need_crc_high <= 1'b0;
        beat_check <= 1'b0;
        beat_number <= next_beat[4:0];
      end else if (status_start) begin
        beat_valid <= 1'b1;
        beat_last <= 1'b1;
        beat_status <= 1'b1;
        beat_need_dec <= 1'b1;
        beat_need_crc_low <= 1'b0;
        beat_need_crc_high <= 1'b0;
        beat_check <= 1'b0;
      end else if (beat_valid) begin
        beat_need_crc_low <= 1'b0;
        if (!beat_need_crc_low) begin
          beat_need_crc_high <= 1'b0;
        end
        if (push) begin
          beat_need_dec <= 1'b0;
        end
        if (beat_finish) begin
          beat_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // CRC feed
  // --------------------------------------------------------------------------

  // The high half of the last beat holds u[1008..1023] and is compared, not
  // fed; u[1008] is the most significant bit of the check value.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      check_value[i] = beat_data[31 - i];
    end
  end

  assign crc_clear = pass_start;
  assign crc_enable = beat_valid & (beat_need_crc_low | (beat_need_crc_high & ~beat_check));
  assign crc_data = beat_need_crc_low ? beat_data[15:0] : beat_data[31:16];

  // --------------------------------------------------------------------------
  // Transpose buffer and beat data
  // --------------------------------------------------------------------------

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = active | status_start;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Posterior word r of a quarter gives bit 8j+r of beat k from lane 4k+j
  logic [127:0] transpose_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (read_row2 == 3'(i % 8)) begin
          transpose_next[32 * k + i] = post_rd_data[8 * (4 * k + i / 8) + 7];
        end else begin
          transpose_next[32 * k + i] = transpose[32 * k + i];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_valid2) begin
      transpose <= transpose_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (load_transpose) begin
      beat_data <= transpose[32 * extract_beat +: 32];
    end else if (load_chbuf) begin
      beat_data <= chbuf_rdata;
    end else if (status_start) begin
      beat_data <= status_value;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers and skid buffer
  // --------------------------------------------------------------------------

  // dec_ready reaches the load enable through one gate, so a beat on the port
  // is taken or held in the same cycle; the skid buffer catches the beat that
  // the registered push has already sent.
  logic load_output;

  assign load_output = dec_ready | ~dec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= 32'd0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (load_output) begin
      if (skid_valid) begin
        dec_valid <= 1'b1;
        dec_last <= skid_last;
        dec_data <= skid_data;
        skid_valid <= 1'b0;
      end else if (push) begin
        dec_valid <= 1'b1;
        dec_last <= beat_last;
        dec_data <= beat_data;
      end else begin
        dec_valid <= 1'b0;
        dec_last <= 1'b0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!load_output && push) begin
      skid_data <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Status report
  // --------------------------------------------------------------------------

  logic transfer_last;

  assign transfer_last = dec_valid & dec_ready & dec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
      status_word <= 32'd0;
    end else begin
      status_sent <= transfer_last;
      if (transfer_last) begin
        status_word <= dec_data;
      end
    end
  end

endmodule
