// ============================================================================
// tb_posterior_loader.sv  Unit bench of posterior_loader
// ============================================================================

`timescale 1ns/1ps

module tb_posterior_loader;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         source_snapshot = 1'b0;
  logic         flip_enable = 1'b0;
  logic [11:0]  flip_variable = '0;
  logic         flip_positive = 1'b0;
  logic         busy;
  logic         done;
  logic         chbuf_rd_en;
  logic         snap_rd_en;
  logic [8:0]   rd_addr;
  logic [31:0]  chbuf_dout;
  logic [31:0]  snap_dout;
  logic [31:0]  chbuf_rd_data;
  logic [31:0]  snap_rd_data;
  logic         post_wr_en;
  logic [7:0]   post_wr_addr;
  logic [127:0] post_wr_data;
  logic [127:0] post_rd_data;
  int           errors = 0;

  always #5 clk = ~clk;

  posterior_loader u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .source_snapshot (source_snapshot),
    .flip_enable     (flip_enable),
    .flip_variable   (flip_variable),
    .flip_positive   (flip_positive),
    .busy            (busy),
    .done            (done),
    .chbuf_rd_en     (chbuf_rd_en),
    .snap_rd_en      (snap_rd_en),
    .rd_addr         (rd_addr),
    .chbuf_rd_data   (chbuf_rd_data),
    .snap_rd_data    (snap_rd_data),
    .post_wr_en      (post_wr_en),
    .post_wr_addr    (post_wr_addr),
    .post_wr_data    (post_wr_data)
  );

  // Source memories with registered read data, two cycles after the request
  sram_512x32 u_chbuf (
    .clk    (clk),
    .en0    (chbuf_rd_en),
    .we0    (1'b0),
    .addr0  (rd_addr),
    .wdata0 (32'd0),
    .rdata0 (chbuf_dout),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  sram_512x32 u_snap (
    .clk    (clk),
    .en0    (snap_rd_en),
    .we0    (1'b0),
    .addr0  (rd_addr),
    .wdata0 (32'd0),
    .rdata0 (snap_dout),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );

  always @(posedge clk) begin
    chbuf_rd_data <= chbuf_dout;
    snap_rd_data <= snap_dout;
  end

  posterior_model u_post (
    .clk     (clk),
    .rd_en   (1'b0),
    .rd_addr (8'd0),
    .rd_data (post_rd_data),
    .wr_en   (post_wr_en),
    .wr_addr (post_wr_addr),
    .wr_data (post_wr_data)
  );

  // --------------------------------------------------------------------------
  // Source contents
  // --------------------------------------------------------------------------

  logic signed [5:0] channel [0:2047];
  logic signed [5:0] saved [0:2559];

  task automatic fill_sources();
    logic [31:0] word;
    for (int t = 0; t < 2048; t++) begin
      channel[t] = 6'($urandom_range(0, 62) - 31);
    end
    for (int t = 0; t < 2560; t++) begin
      saved[t] = 6'($urandom_range(0, 62) - 31);
    end
    for (int n = 0; n < 512; n++) begin
      word = '0;
      for (int s = 0; s < 5; s++) begin
        if (5 * n + s < 2048) begin
          word[6 * s +: 6] = channel[5 * n + s];
        end
      end
      u_chbuf.u_macro.mem[n] = (n < 410) ? word : 32'hDEAD_BEEF;
      word = '0;
      for (int s = 0; s < 5; s++) begin
        word[6 * s +: 6] = saved[5 * n + s];
      end
      u_snap.u_macro.mem[n] = word;
    end
  endtask

  // --------------------------------------------------------------------------
  // One load
  // --------------------------------------------------------------------------

  task automatic load(logic snapshot, logic flip, int variable, logic positive, string name);
    int cycles;
    logic signed [7:0] expected;
    logic signed [7:0] actual;
    int bad;

    for (int w = 0; w < 256; w++) begin
      u_post.mem[w] = {16{8'h5A}};
    end
    u_post.clear_counts();

    @(negedge clk);
    source_snapshot = snapshot;
    flip_enable = flip;
    flip_variable = 12'(variable);
    flip_positive = positive;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "FAIL tb_posterior_loader %s: no done", name);
      end
    end
    repeat (2) @(negedge clk);

    bad = 0;
    for (int w = 0; w < 160; w++) begin
      if (u_post.writes[w] != 1) begin
        $display("FAIL %s: word %0d written %0d times", name, w, u_post.writes[w]);
        bad++;
      end
      for (int lane = 0; lane < 16; lane++) begin
        int t;
        t = 16 * w + lane;
        if (snapshot) begin
          expected = 8'(saved[t]);
        end else begin
          expected = (t < 2048) ? 8'(channel[t]) : 8'sd0;
        end
        if (flip && t == variable) begin
          expected = positive ? 8'sd31 : -8'sd31;
        end
        actual = u_post.get(t);
        if (actual !== expected && bad < 10) begin
          $display("FAIL %s: ID %0d is %0d, expected %0d", name, t, actual, expected);
          bad++;
        end
      end
    end
    for (int w = 160; w < 256; w++) begin
      if (u_post.writes[w] != 0) begin
        $display("FAIL %s: word %0d written", name, w);
        bad++;
      end
    end
    errors += bad;
    $display("CYCLES %-34s start to done %0d", name, cycles);
  endtask

  initial begin
    #10000000;
    $fatal(1, "FAIL tb_posterior_loader: watchdog");
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fill_sources();

    load(1'b0, 1'b0, 0, 1'b0, "channel buffer");
    load(1'b0, 1'b1, 1584, 1'b1, "channel buffer, flip +31 at 1584");
    load(1'b0, 1'b1, 2332, 1'b1, "channel buffer, flip +31 at 2332");
    load(1'b0, 1'b1, 2559, 1'b0, "channel buffer, flip -31 at 2559");
    load(1'b1, 1'b0, 0, 1'b0, "snapshot");
    load(1'b1, 1'b1, 0, 1'b0, "snapshot, flip -31 at 0");
    load(1'b1, 1'b1, 2047, 1'b1, "snapshot, flip +31 at 2047");
    for (int trial = 0; trial < 6; trial++) begin
      fill_sources();
      load(1'(trial % 2), 1'b1, $urandom_range(0, 2559), 1'($urandom), $sformatf("random %0d", trial));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_posterior_loader: %0d errors", errors);
    end
    $display("PASS tb_posterior_loader: 13 loads");
    $finish;
  end

endmodule
