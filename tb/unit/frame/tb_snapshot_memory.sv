// ============================================================================
// tb_snapshot_memory.sv  Unit bench of snapshot_memory
// ============================================================================

`timescale 1ns/1ps

module tb_snapshot_memory;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         save_start = 1'b0;
  logic         save_select = 1'b0;
  logic         save_busy;
  logic         save_done;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [127:0] post_rd_data;
  logic         read_en = 1'b0;
  logic         read_select = 1'b0;
  logic [8:0]   read_addr = '0;
  logic [31:0]  read_data;
  int           errors = 0;

  always #5 clk = ~clk;

  snapshot_memory u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .save_start   (save_start),
    .save_select  (save_select),
    .save_busy    (save_busy),
    .save_done    (save_done),
    .post_rd_en   (post_rd_en),
    .post_rd_addr (post_rd_addr),
    .post_rd_data (post_rd_data),
    .read_en      (read_en),
    .read_select  (read_select),
    .read_addr    (read_addr),
    .read_data    (read_data)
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

  logic [31:0] expected [0:1][0:511];

  function automatic logic [5:0] sat6(logic signed [7:0] value);
    if (value > 8'sd31) begin
      return 6'sd31;
    end
    if (value < -8'sd31) begin
      return -6'sd31;
    end
    return value[5:0];
  endfunction

  // Random posteriors, the limits and the saturation edges included
  task automatic fill_posterior(int select);
    logic signed [7:0] value;
    logic [31:0] word;
    for (int t = 0; t < 2560; t++) begin
      case ($urandom_range(0, 5))
        0: value = 8'sd127;
        1: value = -8'sd127;
        2: value = 8'($urandom_range(0, 4) + 30);
        3: value = -8'($urandom_range(0, 4) + 30);
        default: value = 8'($urandom_range(0, 254) - 127);
      endcase
      u_post.set(t, value);
    end
    for (int n = 0; n < 512; n++) begin
      word = '0;
      for (int s = 0; s < 5; s++) begin
        word[6 * s +: 6] = sat6(u_post.get(5 * n + s));
      end
      expected[select][n] = word;
    end
  endtask

  task automatic save(int select);
    int cycles;
    u_post.clear_counts();
    @(negedge clk);
    save_select = 1'(select);
    save_start = 1'b1;
    @(negedge clk);
    save_start = 1'b0;
    cycles = 1;
    while (!save_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "FAIL tb_snapshot_memory: no save_done");
      end
    end

    // the last write lands at the falling edge after done rises
    @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      if (u_post.reads[w] != ((w < 160) ? 1 : 0)) begin
        $display("FAIL save %0d: posterior word %0d read %0d times", select, w, u_post.reads[w]);
        errors++;
      end
    end
    $display("CYCLES save to snap%0d                   start to done %0d", select, cycles);
  endtask

  task automatic check_macro(int select);
    int bad = 0;
    logic [31:0] actual;
    for (int n = 0; n < 512; n++) begin
      actual = (select == 0) ? u_dut.snap0.u_macro.mem[n] : u_dut.snap1.u_macro.mem[n];
      if (actual !== expected[select][n] && bad < 10) begin
        $display("FAIL snap%0d word %0d: %08h, expected %08h", select, n, actual, expected[select][n]);
        bad++;
      end
    end
    errors += bad;
  endtask

  // Restore reads back to back through the read port, data two cycles later
  task automatic check_reads(int select);
    int bad = 0;
    logic [31:0] captured [0:511];
    fork
      begin
        for (int n = 0; n < 512; n++) begin
          @(negedge clk);
          read_en = 1'b1;
          read_select = 1'(select);
          read_addr = 9'(n);
        end
        @(negedge clk);
        read_en = 1'b0;
      end
      begin
        @(negedge clk);
        repeat (2) @(negedge clk);
        for (int n = 0; n < 512; n++) begin
          captured[n] = read_data;
          @(negedge clk);
        end
      end
    join
    for (int n = 0; n < 512; n++) begin
      if (captured[n] !== expected[select][n] && bad < 10) begin
        $display("FAIL read snap%0d word %0d: %08h, expected %08h", select, n, captured[n], expected[select][n]);
        bad++;
      end
    end
    errors += bad;
  endtask

  initial begin
    #10000000;
    $fatal(1, "FAIL tb_snapshot_memory: watchdog");
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 3; round++) begin
      fill_posterior(0);
      save(0);
      check_macro(0);
      fill_posterior(1);
      save(1);
      check_macro(1);
      check_macro(0);
      check_reads(0);
      check_reads(1);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_snapshot_memory: %0d errors", errors);
    end
    $display("PASS tb_snapshot_memory: 6 saves, 6 read-backs");
    $finish;
  end

endmodule
