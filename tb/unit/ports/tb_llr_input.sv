// ============================================================================
// tb_llr_input.sv  LLR input and channel buffer testbench
// ============================================================================

`timescale 1ns/1ps

module tb_llr_input;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 13.333;

  int seed;
  int frame_count;
  int reset_count;
  int errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frame_count)) frame_count = 400;
    if (!$value$plusargs("resets=%d", reset_count)) reset_count = 6;
    errors = 0;
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Clock, reset and design
  // --------------------------------------------------------------------------

  logic clk;
  logic rst_pin_n;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  logic [47:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready;
  logic        fill_ready;
  logic        fill_wr_en;
  logic [8:0]  fill_wr_addr;
  logic [31:0] fill_wr_data;
  logic        fill_done;
  logic        fill_malformed;
  logic        frame_received;
  logic        frame_ready;
  logic        frame_malformed;
  logic        frame_take;
  logic        frame_release;
  logic        active_en;
  logic        active_we;
  logic [8:0]  active_addr;
  logic [31:0] active_wdata;
  logic [31:0] active_rdata;
  logic        input_held;

  llr_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .fill_ready     (fill_ready),
    .fill_wr_en     (fill_wr_en),
    .fill_wr_addr   (fill_wr_addr),
    .fill_wr_data   (fill_wr_data),
    .fill_done      (fill_done),
    .fill_malformed (fill_malformed),
    .frame_received (frame_received)
  );

  channel_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_ready      (fill_ready),
    .fill_wr_en      (fill_wr_en),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_done       (fill_done),
    .fill_malformed  (fill_malformed),
    .frame_ready     (frame_ready),
    .frame_malformed (frame_malformed),
    .frame_take      (frame_take),
    .frame_release   (frame_release),
    .active_en       (active_en),
    .active_we       (active_we),
    .active_addr     (active_addr),
    .active_wdata    (active_wdata),
    .active_rdata    (active_rdata),
    .input_held      (input_held)
  );

  // --------------------------------------------------------------------------
  // Reference packing
  // --------------------------------------------------------------------------

  typedef logic [31:0] image_t [0:409];

  // Symbol v = 8n + i of beat n is variable v. Its posterior word and lane
  // give the slot t = w*16 + lane, stored in word t/5 at slot t%5.
  function automatic void pack_frame(input logic [47:0] beats [0:255], output image_t image);
    for (int n = 0; n < 410; n++) image[n] = 32'd0;
    for (int n = 0; n < 256; n++) begin
      for (int i = 0; i < 8; i++) begin
        int          v;
        int          c;
        int          x;
        int          quarter;
        int          o;
        int          w;
        int          lane;
        int          t;
        logic [5:0]  value;
        v = 8 * n + i;
        value = beats[n][6*i +: 6];
        if (value == 6'b100000) value = 6'b100001;
        c = v / 512;
        x = v % 512;
        quarter = x / 128;
        o = x % 128;
        w = c * 32 + quarter * 8 + (o % 8);
        lane = o / 8;
        t = w * 16 + lane;
        image[t / 5][6 * (t % 5) +: 6] = value;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Expected frames
  // --------------------------------------------------------------------------

  // A frame is whatever transferred between two llr_last beats or since a
  // core reset, independent of what the source meant to send.
  typedef struct {
    bit     malformed;
    image_t image;
    int     epoch;
  } expected_t;

  expected_t     expected [$];
  logic [47:0]   frame_beats [0:255];
  int            frame_length;
  int            epoch;
  int            lasts_seen;
  int            pulses_seen;
  int            beats_while_held;
  longint        good_frames;
  longint        malformed_frames;

  initial begin
    frame_length = 0;
    epoch = 0;
    lasts_seen = 0;
    pulses_seen = 0;
    beats_while_held = 0;
    good_frames = 0;
    malformed_frames = 0;
  end

  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (frame_length < 256) frame_beats[frame_length] = llr_data;
      frame_length++;
      if (llr_last) begin
        expected_t entry;
        entry.malformed = (frame_length != 256);
        entry.epoch = epoch;
        if (!entry.malformed) pack_frame(frame_beats, entry.image);
        expected.push_back(entry);
        frame_length = 0;
        lasts_seen++;
      end
    end
    if (frame_received === 1'b1) pulses_seen++;
  end

  // coverage
  longint held_cycles;
  int     queued_closes;
  int     held_with_beats;
  int     most_beats_held;

  initial begin
    held_cycles = 0;
    queued_closes = 0;
    held_with_beats = 0;
    most_beats_held = 0;
  end

  always @(posedge clk) begin
    if (input_held === 1'b1) held_cycles++;
    if (u_input.frame_end && u_input.closing && !u_input.fill_done) queued_closes++;
    if (input_held === 1'b1 && u_input.beat_count != 9'd0 && u_input.beat_count != 9'd256) begin
      held_with_beats++;
      if (u_input.beat_count > most_beats_held) most_beats_held = u_input.beat_count;
    end
  end

  // llr_ready stays low while both buffers are full
  always @(negedge clk) begin
    if (llr_ready === 1'b1 && input_held === 1'b1) begin
      $display("ERROR %0t: llr_ready high while both channel buffers are full", $realtime);
      errors++;
    end
    if (!rst_n && llr_ready !== 1'b0) begin
      $display("ERROR %0t: llr_ready high in reset", $realtime);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  int sent_frames;
  int valid_percent;

  function automatic logic [47:0] random_beat();
    logic [47:0] beat;
    beat = 48'({$urandom, $urandom});
    for (int i = 0; i < 8; i++) begin
      if ($urandom % 8 == 0) beat[6*i +: 6] = 6'b100000;
    end
    return beat;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom % 100;
    if (pick < 65) return 256;
    if (pick < 70) return 1;
    if (pick < 73) return 255;
    if (pick < 76) return 257;
    if (pick < 79) return 16 * (1 + $urandom % 16);
    if (pick < 82) return 16 * (1 + $urandom % 15) + 1;
    if (pick < 91) return 1 + $urandom % 255;
    return 258 + $urandom % 300;
  endfunction

  // Called just after a clock edge, so one frame follows another with no gap.
  task automatic send_frame(input int length);
    int index;
    index = 0;
    while (index < length) begin
      if ($urandom % 100 < valid_percent) begin
        llr_valid = 1'b1;
        llr_data = random_beat();
        llr_last = (index == length - 1);
      end else begin
        llr_valid = 1'b0;
        llr_data = 48'({$urandom, $urandom});
        llr_last = 1'($urandom);
      end
      @(posedge clk);
      if (llr_valid && llr_ready) index++;
      #(1.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Decode side
  // --------------------------------------------------------------------------

  logic [9:0] read_pipe [0:1];
  int         checked_frames;
  int         read_mismatches;
  longint     words_checked;
  image_t     check_image;
  bit         check_on;

  initial begin
    read_pipe[0] = 10'd0;
    read_pipe[1] = 10'd0;
    check_on = 0;
    read_mismatches = 0;
    words_checked = 0;
  end

  // read data two cycles after the request
  always @(posedge clk) begin
    logic [9:0] due;
    due = read_pipe[1];
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = {active_en & ~active_we, active_addr};
    if (due[9] && check_on) begin
      words_checked++;
      if (active_rdata !== check_image[due[8:0]]) begin
        if (read_mismatches < 10) begin
          $display("ERROR %0t: word %0d is %08h, expected %08h", $realtime, due[8:0], active_rdata, check_image[due[8:0]]);
        end
        read_mismatches++;
        errors++;
      end
    end
  end

  task automatic decode_side();
    expected_t entry;
    int        delay;
    int        my_epoch;
    forever begin
      @(posedge clk);
      #(1.0);
      if (!frame_ready || !rst_n) continue;
      my_epoch = epoch;
      if (expected.size() == 0) begin
        $display("ERROR %0t: frame ready with none expected", $realtime);
        errors++;
        continue;
      end
      entry = expected.pop_front();
      if (entry.epoch != my_epoch) begin
        $display("ERROR %0t: frame from before a core reset", $realtime);
        errors++;
      end
      if (frame_malformed !== entry.malformed) begin
        $display("ERROR %0t: malformed flag %0b, expected %0b", $realtime, frame_malformed, entry.malformed);
        errors++;
      end

      // hold the buffer for a while, sometimes long enough to stop the input
      delay = ($urandom % 4 == 0) ? $urandom % 3000 : $urandom % 20;
      frame_take = 1'b1;
      @(posedge clk);
      #(1.0);
      frame_take = 1'b0;
      repeat (delay) @(posedge clk);
      #(1.0);

      if (!entry.malformed && epoch == my_epoch) begin
        check_image = entry.image;
        check_on = 1;
        for (int n = 0; n < 410; n++) begin
          active_en = 1'b1;
          active_we = 1'b0;
          active_addr = 9'(n);
          @(posedge clk);
          #(1.0);
        end
        active_en = 1'b0;
        repeat (3) @(posedge clk);
        #(1.0);
        check_on = 0;

        // decode-side write and read back of the root decision words
        for (int n = 410; n < 442; n++) begin
          active_en = 1'b1;
          active_we = 1'b1;
          active_addr = 9'(n);
          active_wdata = $urandom;
          check_image[n % 410] = active_wdata;
          @(posedge clk);
          #(1.0);
        end
        active_en = 1'b0;
        active_we = 1'b0;
        good_frames++;
      end else begin
        malformed_frames++;
      end
      if (epoch == my_epoch) begin
        frame_release = 1'b1;
        @(posedge clk);
        #(1.0);
        frame_release = 1'b0;
        checked_frames++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core resets in mid-traffic
  // --------------------------------------------------------------------------

  realtime reset_at [$];

  task automatic core_reset();
    rst_pin_n = 1'b0;
    epoch++;
    expected.delete();
    frame_length = 0;
    if (lasts_seen - pulses_seen > 1 || pulses_seen > lasts_seen) begin
      $display("ERROR %0t: %0d llr_last beats, %0d frame_received pulses", $realtime, lasts_seen, pulses_seen);
      errors++;
    end
    lasts_seen = 0;
    pulses_seen = 0;
    frame_take = 1'b0;
    frame_release = 1'b0;
    active_en = 1'b0;
    active_we = 1'b0;
    check_on = 0;
    #(320.0);
    rst_pin_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    process decoder;
    int     length;
    longint start_cycle;

    llr_valid = 1'b0;
    llr_last = 1'b0;
    llr_data = 48'd0;
    frame_take = 1'b0;
    frame_release = 1'b0;
    active_en = 1'b0;
    active_we = 1'b0;
    active_addr = 9'd0;
    active_wdata = 32'd0;
    checked_frames = 0;
    rst_pin_n = 1'b0;
    #(320.0);
    rst_pin_n = 1'b1;

    fork
      begin
        decoder = process::self();
        decode_side();
      end
    join_none

    // full-rate frame time
    valid_percent = 100;
    wait (llr_ready);
    @(posedge clk);
    #(1.0);
    start_cycle = longint'($realtime / CORE_PERIOD);
    send_frame(256);
    $display("full-rate frame accepted in %0d cycles", longint'($realtime / CORE_PERIOD) - start_cycle);

    for (sent_frames = 0; sent_frames < frame_count; sent_frames++) begin
      if (sent_frames % 50 == 0) valid_percent = (sent_frames % 100 == 0) ? 100 : 20 + $urandom % 80;
      length = random_length();
      if (reset_count > 0 && $urandom % (frame_count / reset_count) == 0) begin
        fork
          begin
            repeat ($urandom % 600) @(posedge clk);
            #(0.37 + real'($urandom % 1000) / 100.0);
            decoder.kill();
            core_reset();
            fork
              begin
                decoder = process::self();
                decode_side();
              end
            join_none
          end
        join_none
      end
      send_frame(length);
    end
    llr_valid = 1'b0;

    // drain
    fork
      begin
        wait (expected.size() == 0 && !frame_ready && u_buffer.full == 2'b00);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR %0t: %0d frames never came out", $realtime, expected.size());
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);
    if (lasts_seen != pulses_seen) begin
      $display("ERROR: %0d llr_last beats, %0d frame_received pulses", lasts_seen, pulses_seen);
      errors++;
    end

    $display("coverage: %0d cycles with both buffers full, %0d of them holding up to %0d beats of the next frame, %0d frames ended during a close",
             held_cycles, held_with_beats, most_beats_held, queued_closes);
    $display("frames: %0d sent, %0d good and %0d malformed checked, %0d words compared, %0d core resets",
             frame_count + 1, good_frames, malformed_frames, words_checked, epoch);
    if (errors == 0) begin
      $display("PASS tb_llr_input seed %0d", seed);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_llr_input seed %0d: %0d errors", seed, errors);
    end
  end

  // watchdog
  initial begin
    #(200_000_000.0);
    $fatal(1, "FAIL tb_llr_input: watchdog");
  end

endmodule
