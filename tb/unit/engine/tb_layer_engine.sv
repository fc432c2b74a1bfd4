// ============================================================================
// tb_layer_engine.sv  Layer engine against the model's engine dump
// ============================================================================

`timescale 1ns/1ps

module tb_layer_engine;

  localparam int    WORDS           = 160;
  localparam int    READS_PER_ITER  = 480;
  localparam real   HALF_PERIOD     = 6.667;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           run_start = 1'b0;
  logic           run_syndrome = 1'b0;
  logic [5:0]     run_iterations = 6'd0;
  logic           run_fresh = 1'b0;
  logic           run_early_stop = 1'b0;
  logic           run_busy;
  logic           run_done;
  logic           run_proven;
  logic [5:0]     run_iterations_done;
  logic [9:0]     iteration_cycles;
  logic [10:0]    unsat_count;
  logic [4:0]     unsat_entries;
  logic [111:0]   unsat_layer;
  logic [63:0]    unsat_lane;
  logic           post_rd_en = 1'b0;
  logic [7:0]     post_rd_addr = 8'd0;
  logic [127:0]   post_rd_data;
  logic           post_wr_en = 1'b0;
  logic [7:0]     post_wr_addr = 8'd0;
  logic [127:0]   post_wr_data = '0;

  always #(HALF_PERIOD) clk = ~clk;

  layer_engine u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .run_start           (run_start),
    .run_syndrome        (run_syndrome),
    .run_iterations      (run_iterations),
    .run_fresh           (run_fresh),
    .run_early_stop      (run_early_stop),
    .run_busy            (run_busy),
    .run_done            (run_done),
    .run_proven          (run_proven),
    .run_iterations_done (run_iterations_done),
    .iteration_cycles    (iteration_cycles),
    .unsat_count         (unsat_count),
    .unsat_entries       (unsat_entries),
    .unsat_layer         (unsat_layer),
    .unsat_lane          (unsat_lane),
    .post_rd_en          (post_rd_en),
    .post_rd_addr        (post_rd_addr),
    .post_rd_data        (post_rd_data),
    .post_wr_en          (post_wr_en),
    .post_wr_addr        (post_wr_addr),
    .post_wr_data        (post_wr_data)
  );

  // --------------------------------------------------------------------------
  // Cycle count and engine reads at the posterior pins
  // --------------------------------------------------------------------------

  longint cycle = 0;
  longint engine_reads = 0;
  longint first_read_cycle = -1;
  longint second_iteration_cycle = -1;
  longint engine_writes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_dut.u_posterior_memory.engine_read_en) begin
      if (engine_reads == 0) first_read_cycle <= cycle;
      if (engine_reads == READS_PER_ITER) second_iteration_cycle <= cycle;
      engine_reads <= engine_reads + 1;
    end
    if (u_dut.u_posterior_memory.write_en) begin
      engine_writes <= engine_writes + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane clock gate
  // --------------------------------------------------------------------------

  // The check lanes idle between runs, so their gated clock may pulse only
  // at an edge whose preceding low phase had run_busy high.
  logic   busy_in_low_phase = 1'b0;
  longint lane_pulses = 0;
  longint idle_lane_pulses = 0;

  always @(negedge clk) busy_in_low_phase = run_busy;

  always @(posedge u_dut.lane_clk) begin
    lane_pulses++;
    if (!busy_in_low_phase) idle_lane_pulses++;
  end

  // --------------------------------------------------------------------------
  // Frame-side access
  // --------------------------------------------------------------------------

  logic [127:0] initial_words [WORDS];
  logic [127:0] final_words   [WORDS];
  logic [127:0] read_words    [WORDS];
  int           errors = 0;

  task automatic load_posteriors();
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      post_wr_en = 1'b1;
      post_wr_addr = 8'(w);
      post_wr_data = initial_words[w];
    end
    @(negedge clk);
    post_wr_en = 1'b0;
  endtask

  // data of a read requested in cycle n is held in cycle n + 2
  task automatic read_posteriors();
    for (int w = 0; w < WORDS + 2; w++) begin
      @(negedge clk);
      if (w >= 2) read_words[w-2] = post_rd_data;
      post_rd_en = (w < WORDS);
      post_rd_addr = 8'(w);
    end
    post_rd_en = 1'b0;
  endtask

  task automatic compare_posteriors(string name);
    int bad = 0;
    for (int w = 0; w < WORDS; w++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (read_words[w][lane*8 +: 8] !== final_words[w][lane*8 +: 8]) begin
          if (bad < 10) $display("FAIL %s word %0d lane %0d: engine %0d model %0d", name, w, lane,
                                 $signed(read_words[w][lane*8 +: 8]), $signed(final_words[w][lane*8 +: 8]));
          bad++;
        end
      end
    end
    if (bad != 0) begin
      $display("FAIL %s: %0d posteriors differ", name, bad);
      errors++;
    end else begin
      $display("posteriors match (%s)", name);
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  longint run_cycles;
  int     watchdog_cycles = 200000;

  // immediate starts in the cycle that shows run_done of the previous run
  task automatic run(input logic syndrome, input int iterations, input logic fresh, input logic early_stop,
                     input logic immediate = 1'b0);
    longint started;
    if (!immediate) @(negedge clk);
    run_start = 1'b1;
    run_syndrome = syndrome;
    run_iterations = 6'(iterations);
    run_fresh = fresh;
    run_early_stop = early_stop;
    started = cycle;
    @(negedge clk);
    run_start = 1'b0;
    if (!run_busy) begin
      $display("FAIL run_busy low after run_start");
      errors++;
    end
    while (!run_done) begin
      @(negedge clk);
      if (cycle - started > watchdog_cycles) begin
        $display("FAIL watchdog: run_done missing after %0d cycles", watchdog_cycles);
        $finish;
      end
    end
    run_cycles = cycle - started;
    if (run_busy) begin
      $display("FAIL run_busy high with run_done");
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string case_dir;
  string result_path;
  int    iterations;
  int    split;
  int    expect_cycles;
  int    total_iterations;
  int    result_file;
  logic  early_stop;
  logic  syndrome;
  logic  chain;

  initial begin
    total_iterations = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case=<dir>");
      $finish;
    end
    if (!$value$plusargs("iters=%d", iterations)) iterations = 0;
    if (!$value$plusargs("split=%d", split)) split = 0;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (!$value$plusargs("result=%s", result_path)) result_path = "result_rtl.txt";
    early_stop = $test$plusargs("early_stop");
    syndrome = $test$plusargs("syndrome");
    chain = $test$plusargs("chain") && syndrome && iterations > 0;
    $readmemh({case_dir, "/post_init.hex"}, initial_words);
    $readmemh({case_dir, "/post_final.hex"}, final_words);

    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    load_posteriors();

    // decoding, optionally split into a fresh and a continued run
    if (iterations > 0) begin
      if (split > 0 && split < iterations) begin
        run(1'b0, split, 1'b1, 1'b0);
        total_iterations = int'(run_iterations_done);
        run(1'b0, iterations - split, 1'b0, early_stop);
        total_iterations += int'(run_iterations_done);
      end else begin
        run(1'b0, iterations, 1'b1, early_stop);
        total_iterations = int'(run_iterations_done);
      end
      $display("decoding run: %0d iterations, proven %0d, %0d cycles from run_start to run_done",
               run_iterations_done, run_proven, run_cycles);
      if (!$value$plusargs("expect_cycles=%d", expect_cycles)) expect_cycles = 0;
      if (iterations >= 2 && (split == 0 || split >= 2)) begin
        $display("iteration interval: register %0d, at the read port %0d", iteration_cycles,
                 second_iteration_cycle - first_read_cycle);
      end else begin
        $display("iteration interval: register %0d", iteration_cycles);
      end
      if (expect_cycles != 0 && iteration_cycles != 10'(expect_cycles)) begin
        $display("FAIL iteration_cycles %0d, expected %0d", iteration_cycles, expect_cycles);
        errors++;
      end
      if (expect_cycles != 0 && iterations >= 2 && (split == 0 || split >= 2) && second_iteration_cycle - first_read_cycle != expect_cycles) begin
        $display("FAIL read-port iteration interval %0d, expected %0d", second_iteration_cycle - first_read_cycle, expect_cycles);
        errors++;
      end
    end

    $display("engine posterior reads %0d, writes %0d", engine_reads, engine_writes);

    // an early stop leaves out every write of the following iteration
    if (engine_writes != longint'(total_iterations) * READS_PER_ITER) begin
      $display("FAIL %0d posterior writes for %0d iterations", engine_writes, total_iterations);
      errors++;
    end

    if (!chain) begin
      read_posteriors();
      compare_posteriors("after decoding");
    end

    if (syndrome) begin
      run(1'b1, 0, 1'b0, 1'b0, chain);
      $display("syndrome pass: %0d unsatisfied, %0d cycles from run_start to run_done", unsat_count, run_cycles);
      read_posteriors();
      compare_posteriors("after syndrome pass");
    end

    $display("lane clock pulses %0d, %0d of them while idle", lane_pulses, idle_lane_pulses);
    if (idle_lane_pulses != 0) begin
      $display("FAIL lane clock pulsed %0d times while the engine was idle", idle_lane_pulses);
      errors++;
    end
    if (lane_pulses == 0) begin
      $display("FAIL lane clock never pulsed");
      errors++;
    end

    // same layout as the model's result.txt, less the frame parameters
    result_file = $fopen(result_path, "w");
    $fwrite(result_file, "iterations       %0d\n", total_iterations);
    $fwrite(result_file, "proven           %0d\n", run_proven);
    $fwrite(result_file, "iteration_cycles %0d\n", iteration_cycles);
    if (syndrome) begin
      $fwrite(result_file, "unsat_count      %0d\n", unsat_count);
      $fwrite(result_file, "unsat_entries    %0d\n", unsat_entries);
      for (int k = 0; k < int'(unsat_entries); k++) begin
        $fwrite(result_file, "unsat %2d layer %2d lane %2d\n", k, unsat_layer[k*7 +: 7], unsat_lane[k*4 +: 4]);
      end
    end
    $fclose(result_file);

    if (errors == 0) $display("PASS tb_layer_engine %s", case_dir);
    else $display("FAIL tb_layer_engine %s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
