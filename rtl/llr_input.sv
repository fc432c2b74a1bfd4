// ============================================================================
// llr_input.sv  LLR stream input, quarter transpose and packing
// ============================================================================

module llr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,
  input  logic        fill_ready,
  output logic        fill_wr_en,
  output logic [8:0]  fill_wr_addr,
  output logic [31:0] fill_wr_data,
  output logic        fill_done,
  output logic        fill_malformed,
  output logic        frame_received
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [47:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic        ready_sampled;
  logic        beat;

  always_ff @(posedge clk) begin
    pin_data <= llr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      pin_valid <= llr_valid;
      pin_last <= llr_last;
      ready_sampled <= llr_ready;
    end
  end

  assign beat = pin_valid & ready_sampled;

  // --------------------------------------------------------------------------
  // Frame length and close
  // --------------------------------------------------------------------------

  logic [8:0] beat_count;
  logic [8:0] beat_count_next;
  logic [3:0] lane;
  logic       frame_end;
  logic       abort;
  logic       store;
  logic       closing;
  logic       closing_next;
  logic       close_malformed;
  logic       close_queued;
  logic       close_ready;
  logic       frame_written;

  assign lane = beat_count[3:0];
  assign frame_end = beat & pin_last;
  assign abort = frame_end & (beat_count != 9'd255);
  assign store = beat & ~abort & (beat_count != 9'd256);
  assign close_ready = closing & ~fill_done & fill_ready & (close_malformed | frame_written);

  always_comb begin
    beat_count_next = beat_count;
    if (abort) begin
      beat_count_next = 9'd0;
    end else if (store) begin
      beat_count_next = beat_count + 9'd1;
    end else if (close_ready & ~close_malformed) begin
      beat_count_next = 9'd0;
    end
  end

  // A beat can follow llr_last before llr_ready falls, so the frame after a
  // malformed one can also end while the first still waits for fill_done.
  always_comb begin
    closing_next = closing;
    if (fill_done) begin
      closing_next = close_queued | frame_end;
    end else if (frame_end) begin
      closing_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 9'd0;
      closing <= 1'b0;
      close_malformed <= 1'b0;
      close_queued <= 1'b0;
      fill_done <= 1'b0;
      fill_malformed <= 1'b0;
      frame_received <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      closing <= closing_next;
      if (fill_done) begin
        close_queued <= 1'b0;
        close_malformed <= close_queued | abort;
      end else if (frame_end & closing) begin
        close_queued <= 1'b1;
      end else if (frame_end) begin
        close_malformed <= abort;
      end
      fill_done <= close_ready;
      if (close_ready) begin
        fill_malformed <= close_malformed;
      end
      frame_received <= frame_end;
    end
  end

  // --------------------------------------------------------------------------
  // Quarter buffer
  // --------------------------------------------------------------------------

  // Beat n of a quarter holds lane n of the quarter's eight posterior words,
  // so row r collects LLR r of every beat. Each lane column has its own clock
  // gate in place of 48 load enables.
  logic [7:0][5:0]  beat_value;
  logic [15:0]      lane_clk;
  logic [15:0][5:0] row_data;
  logic [2:0]       row;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      beat_value[r] = pin_data[6*r +: 6];
      if (pin_data[6*r +: 6] == 6'b100000) begin
        beat_value[r] = 6'b100001;
      end
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_lane
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (store & (lane == l)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    logic [7:0][5:0] column;

    always_ff @(posedge lane_clk[l]) begin
      column <= beat_value;
    end

    assign row_data[l] = column[row];
  end

  // --------------------------------------------------------------------------
  // Readout and packing
  // --------------------------------------------------------------------------

  logic         quarter_full;
  logic         quarter_full_next;
  logic         reading;
  logic         row_load;
  logic [3:0]   gear_fill;
  logic [89:0]  gear;
  logic [29:0]  gear_head;
  logic [119:0] combined;
  logic         emit_word;
  logic         flush_pending;
  logic         flush_now;
  logic         write_now;
  logic [29:0]  emit_slots;
  logic [8:0]   write_address;

  assign row_load = reading & (gear_fill < 4'd5);
  assign emit_word = row_load | (gear_fill >= 4'd5);
  assign flush_now = flush_pending & ~reading & (gear_fill < 4'd5);
  assign write_now = emit_word | (flush_now & (gear_fill != 4'd0));

  // slots at and above gear_fill hold stale values
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      gear_head[6*s +: 6] = (gear_fill > 4'(s)) ? gear[6*s +: 6] : 6'd0;
    end
  end

  // a row is loaded only below five slots, so the shift needs three bits
  assign combined = {90'd0, gear_head} | ({24'd0, row_data} << (6 * gear_fill[2:0]));
  assign emit_slots = row_load ? combined[29:0] : gear_head;

  always_comb begin
    quarter_full_next = quarter_full;
    if (store & (lane == 4'd15)) begin
      quarter_full_next = 1'b1;
    end
    if (row_load & (row == 3'd7)) begin
      quarter_full_next = 1'b0;
    end
    if (abort) begin
      quarter_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      gear <= combined[119:30];
    end else if (emit_word) begin
      gear <= {30'd0, gear[89:30]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_full <= 1'b0;
      reading <= 1'b0;
      row <= 3'd0;
      gear_fill <= 4'd0;
      flush_pending <= 1'b0;
      frame_written <= 1'b0;
      write_address <= 9'd0;
      fill_wr_en <= 1'b0;
    end else begin
      quarter_full <= quarter_full_next;

      // rows
      if (abort) begin
        reading <= 1'b0;
        row <= 3'd0;
      end else if (row_load) begin
        row <= row + 3'd1;
        if (row == 3'd7) begin
          reading <= 1'b0;
        end
      end else if (quarter_full & ~reading & fill_ready) begin
        reading <= 1'b1;
      end

      // gearbox level
      if (abort | flush_now) begin
        gear_fill <= 4'd0;
      end else if (row_load) begin
        gear_fill <= gear_fill + 4'd11;
      end else if (emit_word) begin
        gear_fill <= gear_fill - 4'd5;
      end

      // last quarter of the frame
      if (abort) begin
        flush_pending <= 1'b0;
      end else if (row_load & (row == 3'd7) & beat_count[8]) begin
        flush_pending <= 1'b1;
      end else if (flush_now) begin
        flush_pending <= 1'b0;
      end

      if (abort | close_ready) begin
        frame_written <= 1'b0;
      end else if (flush_now) begin
        frame_written <= 1'b1;
      end

      // channel buffer write
      fill_wr_en <= write_now & ~abort;
      if (abort | close_ready) begin
        write_address <= 9'd0;
      end else if (write_now) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_wr_addr <= write_address;
    fill_wr_data <= {2'b00, emit_slots};
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // A beat may still arrive at the coming edge while llr_ready is high, so
  // llr_ready falls one beat early before the quarter buffer fills.
  logic ready_next;

  assign ready_next = ~closing
                    & ~closing_next
                    & fill_ready
                    & ~quarter_full_next
                    & ~(llr_ready & (beat_count_next[3:0] == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= ready_next;
    end
  end

endmodule
