// ============================================================================
// tb_frame_engine.sv  Frame engine bench on the model's test cases
// ============================================================================

`timescale 1ns/1ps

// channel_buffer and frame_engine run against layer_engine_model. Frames are
// packed into the channel buffer by the bench, and every output beat is
// compared with the case's expected output. REAL_ENGINE selects the RTL
// layer_engine instead.
module tb_frame_engine #(
  parameter bit REAL_ENGINE = 1'b0
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         fill_ready;
  logic         fill_wr_en = 1'b0;
  logic [8:0]   fill_wr_addr = '0;
  logic [31:0]  fill_wr_data = '0;
  logic         fill_done = 1'b0;
  logic         fill_malformed = 1'b0;
  logic         frame_ready;
  logic         frame_malformed;
  logic         frame_take;
  logic         frame_release;
  logic         active_en;
  logic         active_we;
  logic [8:0]   active_addr;
  logic [31:0]  active_wdata;
  logic [31:0]  active_rdata;
  logic         input_held;

  logic         run_start;
  logic         run_syndrome;
  logic [5:0]   run_iterations;
  logic         run_fresh;
  logic         run_early_stop;
  logic         run_busy;
  logic         run_done;
  logic         run_proven;
  logic [5:0]   run_iterations_done;
  logic [9:0]   iteration_cycles;
  logic [10:0]  unsat_count;
  logic [4:0]   unsat_entries;
  logic [111:0] unsat_layer;
  logic [63:0]  unsat_lane;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [127:0] post_rd_data;
  logic         post_wr_en;
  logic [7:0]   post_wr_addr;
  logic [127:0] post_wr_data;

  logic [31:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_ready = 1'b0;
  logic [5:0]   ctrl_max_iterations = 6'd20;
  logic         ctrl_early_stop = 1'b1;
  logic         ctrl_search_enable = 1'b1;
  logic         state_busy;
  logic         state_search;
  logic         status_sent;
  logic [31:0]  status_word;

  channel_buffer u_channel_buffer (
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

  if (REAL_ENGINE) begin : real_engine
    layer_engine u_layer_engine (
      .scan_en             (1'b0),
      .clk                 (clk),
      .rst_n               (rst_n),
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
  end else begin : model_engine
    layer_engine_model u_layer_engine (
      .clk                 (clk),
      .rst_n               (rst_n),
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
  end

  frame_engine u_dut (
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
    .unsat_count         (unsat_count),
    .unsat_entries       (unsat_entries),
    .unsat_layer         (unsat_layer),
    .unsat_lane          (unsat_lane),
    .post_rd_en          (post_rd_en),
    .post_rd_addr        (post_rd_addr),
    .post_rd_data        (post_rd_data),
    .post_wr_en          (post_wr_en),
    .post_wr_addr        (post_wr_addr),
    .post_wr_data        (post_wr_data),
    .frame_ready         (frame_ready),
    .frame_malformed     (frame_malformed),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .active_en           (active_en),
    .active_we           (active_we),
    .active_addr         (active_addr),
    .active_wdata        (active_wdata),
    .active_rdata        (active_rdata),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (dec_ready),
    .ctrl_max_iterations (ctrl_max_iterations),
    .ctrl_early_stop     (ctrl_early_stop),
    .ctrl_search_enable  (ctrl_search_enable),
    .state_busy          (state_busy),
    .state_search        (state_search),
    .status_sent         (status_sent),
    .status_word         (status_word)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  string       cases_dir;
  string       frame_cases_dir;
  logic [48:0] in_file [0:8191];
  logic [32:0] out_file [0:2047];
  logic [31:0] ctl_file [0:1];
  int          errors = 0;

  // --------------------------------------------------------------------------
  // Input side: frames packed as llr_input would write them
  // --------------------------------------------------------------------------

  int in_count;
  int frames_filled;

  function automatic int variable_of_ident(int ident);
    int w;
    int lane;
    w = ident / 16;
    lane = ident % 16;
    return (w / 32) * 512 + ((w % 32) / 8) * 128 + lane * 8 + (w % 8);
  endfunction

  task automatic fill_frames();
    logic [5:0] symbol [0:2047];
    int beats;
    int first;
    logic [31:0] word;
    logic [5:0] value;
    first = 1;
    frames_filled = 0;
    beats = 0;
    for (int entry = 1; entry <= in_count; entry++) begin
      if (beats < 256) begin
        for (int i = 0; i < 8; i++) begin
          symbol[8 * beats + i] = in_file[entry][6 * i +: 6];
        end
      end
      beats++;
      if (in_file[entry][48]) begin
        @(negedge clk);
        while (!fill_ready) begin
          @(negedge clk);
        end
        if (beats == 256) begin
          for (int n = 0; n < 410; n++) begin
            word = '0;
            for (int s = 0; s < 5; s++) begin
              if (5 * n + s < 2048) begin
                value = symbol[variable_of_ident(5 * n + s)];
                word[6 * s +: 6] = (value == 6'h20) ? 6'h21 : value;
              end
            end
            fill_wr_en = 1'b1;
            fill_wr_addr = 9'(n);
            fill_wr_data = word;
            @(negedge clk);
          end
          fill_wr_en = 1'b0;
        end
        fill_done = 1'b1;
        fill_malformed = (beats != 256);
        @(negedge clk);
        fill_done = 1'b0;
        fill_malformed = 1'b0;
        frames_filled++;
        beats = 0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------

  int   ready_percent = 100;
  int   out_count;
  int   out_index;
  int   status_count;
  int   last_status_cycle;
  int   worst_interval;
  int   cycle = 0;
  int   sent_count;
  int   case_start_cycle;
  logic hold_valid = 1'b0;
  logic [31:0] hold_data;
  logic hold_last;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (hold_valid && (!dec_valid || dec_data !== hold_data || dec_last !== hold_last)) begin
        $display("FAIL: output changed while not ready");
        errors++;
      end
      if (dec_valid && dec_ready) begin
        if (out_index >= out_count) begin
          $display("FAIL: extra beat %08h", dec_data);
          errors++;
        end else if ({dec_last, dec_data} !== out_file[out_index + 1]) begin
          if (errors < 20) begin
            $display("FAIL: beat %0d is %0d/%08h, expected %0d/%08h", out_index, dec_last, dec_data,
                     out_file[out_index + 1][32], out_file[out_index + 1][31:0]);
          end
          errors++;
        end
        out_index++;
        if (dec_last) begin
          $display("status %08h at cycle %0d of the case", dec_data, cycle - case_start_cycle);
          if (status_count > 0 && cycle - last_status_cycle > worst_interval) begin
            worst_interval = cycle - last_status_cycle;
          end
          last_status_cycle = cycle;
          status_count++;
        end
      end
      hold_valid = dec_valid && !dec_ready;
      hold_data = dec_data;
      hold_last = dec_last;
      if (status_sent) begin
        sent_count++;
      end
    end
  end

  always @(negedge clk) begin
    dec_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic run_case(string directory, string name, int percent);
    int budget;
    int start_cycle;
    in_file[0] = '0;
    out_file[0] = '0;
    $readmemh({directory, "/", name, ".in.hex"}, in_file);
    $readmemh({directory, "/", name, ".out.hex"}, out_file);
    $readmemh({directory, "/", name, ".ctl.hex"}, ctl_file);
    in_count = int'(in_file[0]);
    out_count = int'(out_file[0]);
    if (in_count == 0 || out_count == 0) begin
      $fatal(1, "FAIL tb_frame_engine: case %s not found under %s", name, directory);
    end
    ctrl_max_iterations = ctl_file[1][5:0];
    ctrl_early_stop = ctl_file[1][8];
    ctrl_search_enable = ctl_file[1][9];
    ready_percent = percent;

    // every case starts from a core reset
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    out_index = 0;
    status_count = 0;
    sent_count = 0;
    worst_interval = 0;
    start_cycle = cycle;
    case_start_cycle = cycle;

    fork
      fill_frames();
    join_none
    budget = 0;
    while (out_index < out_count && budget < 2000000) begin
      @(negedge clk);
      budget++;
    end
    repeat (50) @(negedge clk);
    disable fork;
    if (out_index != out_count) begin
      $display("FAIL %s: %0d of %0d beats", name, out_index, out_count);
      errors++;
    end
    if (sent_count != status_count) begin
      $display("FAIL %s: status_sent %0d times for %0d status beats", name, sent_count, status_count);
      errors++;
    end
    if (state_busy || state_search) begin
      $display("FAIL %s: still busy at the end", name);
      errors++;
    end
    $display("CYCLES case %-12s ready %3d%%  frames %0d  cycles %0d  worst status interval %0d",
             name, percent, status_count, cycle - start_cycle, worst_interval);
  endtask

  initial begin
    #400000000;
    $fatal(1, "FAIL tb_frame_engine: watchdog");
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("frame_cases=%s", frame_cases_dir)) begin
      frame_cases_dir = "build/frame/cases";
    end
    run_case(cases_dir, "workload", 100);
    run_case(cases_dir, "convergence", 100);
    run_case(cases_dir, "case1_root", 100);
    run_case(cases_dir, "search1", 100);
    run_case(cases_dir, "search2", 100);
    run_case(cases_dir, "search3", 100);
    run_case(cases_dir, "exhausted", 100);
    run_case(cases_dir, "malformed", 100);
    run_case(frame_cases_dir, "crc_prune", 100);
    run_case(frame_cases_dir, "list_end", 100);
    run_case(cases_dir, "workload", 40);
    run_case(cases_dir, "search3", 30);
    run_case(cases_dir, "exhausted", 50);
    run_case(cases_dir, "malformed", 20);
    run_case(frame_cases_dir, "crc_prune", 60);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_frame_engine: %0d errors", errors);
    end
    $display("PASS tb_frame_engine (%0s engine): 15 case runs against the model's expected output", REAL_ENGINE ? "RTL" : "behavioural");
    $finish;
  end

endmodule
