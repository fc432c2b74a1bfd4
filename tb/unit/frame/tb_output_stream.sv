// ============================================================================
// tb_output_stream.sv  Unit bench of output_stream with crc16
// ============================================================================

`timescale 1ns/1ps

module tb_output_stream;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_from_chbuf = 1'b0;
  logic         pass_to_dec = 1'b0;
  logic         pass_to_chbuf = 1'b0;
  logic         pass_crc = 1'b0;
  logic         pass_done;
  logic         crc_match;
  logic         status_start = 1'b0;
  logic [31:0]  status_value = '0;
  logic         status_done;
  logic         crc_clear;
  logic         crc_enable;
  logic [15:0]  crc_data;
  logic [15:0]  crc_value;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [127:0] post_rd_data;
  logic         chbuf_en;
  logic         chbuf_we;
  logic [8:0]   chbuf_addr;
  logic [31:0]  chbuf_wdata;
  logic [31:0]  chbuf_dout;
  logic [31:0]  chbuf_rdata;
  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready = 1'b0;
  logic         status_sent;
  logic [31:0]  status_word;
  int           errors = 0;

  always #5 clk = ~clk;

  output_stream u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pass_start      (pass_start),
    .pass_from_chbuf (pass_from_chbuf),
    .pass_to_dec     (pass_to_dec),
    .pass_to_chbuf   (pass_to_chbuf),
    .pass_crc        (pass_crc),
    .pass_done       (pass_done),
    .crc_match       (crc_match),
    .status_start    (status_start),
    .status_value    (status_value),
    .status_done     (status_done),
    .crc_clear       (crc_clear),
    .crc_enable      (crc_enable),
    .crc_data        (crc_data),
    .crc_value       (crc_value),
    .post_rd_en      (post_rd_en),
    .post_rd_addr    (post_rd_addr),
    .post_rd_data    (post_rd_data),
    .chbuf_en        (chbuf_en),
    .chbuf_we        (chbuf_we),
    .chbuf_addr      (chbuf_addr),
    .chbuf_wdata     (chbuf_wdata),
    .chbuf_rdata     (chbuf_rdata),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_ready       (dec_ready),
    .status_sent     (status_sent),
    .status_word     (status_word)
  );

  crc16 u_crc16 (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (crc_data),
    .crc    (crc_value)
  );

  posterior_model u_post (
    .clk     (clk),
    .rd_en   (post_rd_en),
    .rd_addr (post_rd_addr),
    .rd_data (post_rd_data),
    .wr_en   (1'b0),
    .wr_addr (8'd0),
    .wr_data (128'd0)
  );

  sram_512x32 u_chbuf (
    .clk    (clk),
    .en0    (chbuf_en),
    .we0    (chbuf_we),
    .addr0  (chbuf_addr),
    .wdata0 (chbuf_wdata),
    .rdata0 (chbuf_dout),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  always @(posedge clk) begin
    chbuf_rdata <= chbuf_dout;
  end

  // --------------------------------------------------------------------------
  // Output sink
  // --------------------------------------------------------------------------

  int          ready_percent = 100;
  logic [31:0] beats [0:63];
  logic        lasts [0:63];
  int          beat_count = 0;
  int          sent_count = 0;
  logic [31:0] held_data;
  logic        held_valid = 1'b0;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!dec_valid || dec_data !== held_data || dec_last !== held_last)) begin
        $display("FAIL: output changed while not ready");
        errors++;
      end
      if (dec_valid && dec_ready) begin
        beats[beat_count] = dec_data;
        lasts[beat_count] = dec_last;
        beat_count++;
      end
      held_valid = dec_valid && !dec_ready;
      held_data = dec_data;
      held_last = dec_last;
      if (status_sent) begin
        sent_count++;
        if (status_word !== status_value) begin
          $display("FAIL: status_word %08h, expected %08h", status_word, status_value);
          errors++;
        end
      end
    end
  end

  always @(negedge clk) begin
    dec_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // --------------------------------------------------------------------------
  // Frame contents
  // --------------------------------------------------------------------------

  logic [1023:0] u;

  function automatic int ident_of(int v);
    int c;
    int x;
    int q;
    int o;
    c = v / 512;
    x = v % 512;
    q = x / 128;
    o = x % 128;
    return (c * 32 + q * 8 + (o % 8)) * 16 + o / 8;
  endfunction

  task automatic make_frame(logic good_crc);
    logic [15:0] value;
    logic        feedback;
    logic signed [7:0] p;
    int flip_bit;
    for (int i = 0; i < 1008; i++) begin
      u[i] = 1'($urandom);
    end
    value = 16'hFFFF;
    for (int i = 0; i < 1008; i++) begin
      feedback = value[15] ^ u[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    for (int i = 0; i < 16; i++) begin
      u[1008 + i] = value[15 - i];
    end
    if (!good_crc) begin
      flip_bit = $urandom_range(0, 1023);
      u[flip_bit] = ~u[flip_bit];
    end
    for (int t = 0; t < 2560; t++) begin
      u_post.set(t, 8'($urandom_range(0, 254) - 127));
    end
    for (int v = 0; v < 1024; v++) begin
      p = u[v] ? -8'($urandom_range(1, 127)) : 8'($urandom_range(0, 127));
      u_post.set(ident_of(v), p);
    end
  endtask

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  logic report_cycles = 1'b1;

  task automatic run_pass(logic from_chbuf, logic to_dec, logic to_chbuf, logic crc, string name);
    int cycles;
    beat_count = 0;
    @(negedge clk);
    pass_from_chbuf = from_chbuf;
    pass_to_dec = to_dec;
    pass_to_chbuf = to_chbuf;
    pass_crc = crc;
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    cycles = 1;
    while (!pass_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "FAIL tb_output_stream %s: no pass_done", name);
      end
    end
    if (report_cycles) begin
      $display("CYCLES %-34s start to done %0d", name, cycles);
    end
  endtask

  task automatic send_status(logic [31:0] value);
    int cycles = 0;
    @(negedge clk);
    status_value = value;
    status_start = 1'b1;
    @(negedge clk);
    status_start = 1'b0;
    while (!status_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "FAIL tb_output_stream: no status_done");
      end
    end
  endtask

  task automatic drain(int expected_beats, string name);
    int cycles = 0;
    while (beat_count < expected_beats && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    if (beat_count != expected_beats) begin
      $display("FAIL %s: %0d beats, expected %0d", name, beat_count, expected_beats);
      errors++;
    end
  endtask

  task automatic check_data(string name);
    for (int b = 0; b < 32; b++) begin
      if (beats[b] !== u[32 * b +: 32] || lasts[b] !== 1'b0) begin
        $display("FAIL %s: beat %0d is %08h last %0d, expected %08h", name, b, beats[b], lasts[b], u[32 * b +: 32]);
        errors++;
      end
    end
  endtask

  task automatic frame_round(logic good_crc, string name);
    logic [31:0] status;
    int sent_before;
    make_frame(good_crc);
    sent_before = sent_count;

    // root output with the CRC, then the status beat
    run_pass(1'b0, 1'b1, 1'b0, 1'b1, {name, " root output"});
    if (crc_match !== good_crc) begin
      $display("FAIL %s: crc_match %0d", name, crc_match);
      errors++;
    end
    status = {4'($urandom), 28'($urandom)};
    send_status(status);
    drain(33, name);
    check_data(name);
    if (beats[32] !== status || lasts[32] !== 1'b1) begin
      $display("FAIL %s: status beat %08h last %0d", name, beats[32], lasts[32]);
      errors++;
    end
    if (sent_count != sent_before + 1) begin
      $display("FAIL %s: status_sent pulsed %0d times", name, sent_count - sent_before);
      errors++;
    end

    // CRC check alone
    run_pass(1'b0, 1'b0, 1'b0, 1'b1, {name, " CRC check"});
    if (crc_match !== good_crc) begin
      $display("FAIL %s: CRC check crc_match %0d", name, crc_match);
      errors++;
    end
    drain(0, {name, " CRC check"});

    // root decisions to the channel buffer
    run_pass(1'b0, 1'b0, 1'b1, 1'b0, {name, " decision save"});
    repeat (2) @(negedge clk);
    for (int b = 0; b < 32; b++) begin
      if (u_chbuf.u_macro.mem[410 + b] !== u[32 * b +: 32]) begin
        $display("FAIL %s: channel-buffer word %0d is %08h", name, 410 + b, u_chbuf.u_macro.mem[410 + b]);
        errors++;
      end
    end
    drain(0, {name, " decision save"});

    // unload of the saved decisions after the posteriors changed
    for (int t = 0; t < 1024; t++) begin
      u_post.set(ident_of(t), 8'($urandom_range(0, 254) - 127));
    end
    run_pass(1'b1, 1'b1, 1'b0, 1'b0, {name, " decision unload"});
    send_status(status);
    drain(33, {name, " decision unload"});
    check_data({name, " decision unload"});

    // status beat alone
    beat_count = 0;
    send_status(32'h5000_0002);
    drain(1, {name, " status alone"});
    if (beats[0] !== 32'h5000_0002 || lasts[0] !== 1'b1) begin
      $display("FAIL %s: lone status beat %08h", name, beats[0]);
      errors++;
    end
    status_value = 32'h5000_0002;
  endtask

  initial begin
    #20000000;
    $fatal(1, "FAIL tb_output_stream: watchdog");
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    ready_percent = 100;
    frame_round(1'b1, "ready 100%, good CRC");
    report_cycles = 1'b0;
    frame_round(1'b0, "ready 100%, bad CRC");
    ready_percent = 60;
    frame_round(1'b1, "ready 60%, good CRC");
    frame_round(1'b0, "ready 60%, bad CRC");
    ready_percent = 15;
    frame_round(1'b1, "ready 15%, good CRC");
    frame_round(1'b0, "ready 15%, bad CRC");
    ready_percent = 100;
    for (int trial = 0; trial < 10; trial++) begin
      frame_round(1'($urandom), "random");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_output_stream: %0d errors", errors);
    end
    $display("PASS tb_output_stream: 16 frames, 5 passes each");
    $finish;
  end

endmodule
