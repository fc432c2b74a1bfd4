// ============================================================================
// addax_ldpc_tb.sv  Self-checking top-level testbench of addax_ldpc
// ============================================================================

`timescale 1ns/1ps

module addax_ldpc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEAT_CAPACITY      = 32768;
  localparam int  RESULT_CAPACITY    = 8192;
  localparam int  FRAME_CAPACITY     = 512;
  localparam int  FRAME_BEATS        = 256;
  localparam int  RESULT_BEATS       = 33;

  localparam real CFG_PERIOD_NS      = 80.0;
  localparam real CFG_FIRST_RISE_NS  = 33.137;
  localparam real RESET_NS           = 320.0;
  localparam real DRIVE_NS           = 2.5;

  localparam logic [5:0] ADDR_ID                = 6'h00;
  localparam logic [5:0] ADDR_CONTROL           = 6'h01;
  localparam logic [5:0] ADDR_STATE             = 6'h02;
  localparam logic [5:0] ADDR_FRAMES_RECEIVED   = 6'h03;
  localparam logic [5:0] ADDR_FRAMES_ACCEPTED   = 6'h04;
  localparam logic [5:0] ADDR_FRAMES_FAILED     = 6'h05;
  localparam logic [5:0] ADDR_FRAMES_MALFORMED  = 6'h06;
  localparam logic [5:0] ADDR_SEARCH_RESCUES    = 6'h07;
  localparam logic [5:0] ADDR_LAST_STATUS       = 6'h08;
  localparam logic [5:0] ADDR_ITERATION_CYCLES  = 6'h09;
  localparam logic [5:0] ADDR_SCRATCH           = 6'h0A;
  localparam logic [5:0] ADDR_REVISION          = 6'h0B;

  localparam logic [31:0] ID_VALUE              = 32'h4C445043;
  localparam logic [7:0]  BASE_REVISION         = 8'h02;
  localparam logic [7:0]  LAYER_REVISION        = 8'h00;
  localparam logic [31:0] REVISION_VALUE        = {16'd0, BASE_REVISION, LAYER_REVISION};
  localparam logic [31:0] CONTROL_RESET         = 32'h0000_0314;
  localparam logic [31:0] CONTROL_MASK          = 32'h0000_033F;
  localparam logic [31:0] MISSING               = 32'hFFFF_FFFF;

  localparam int  FRAME_CYCLES_LIMIT     = 12000;
  localparam int  ITERATION_CYCLES_LIMIT = 560;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [47:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  wire         llr_ready;
  wire  [31:0] dec_data;
  wire         dec_valid;
  wire         dec_last;
  logic        dec_ready;
  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  addax_ldpc dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_last   (dec_last),
    .dec_ready  (dec_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns;
  real core_high_ns;
  real core_low_ns;

  // Split the period into whole picoseconds so that the mean period is exact.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 13.333;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_clk = 1'b0;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // cfg_clk starts at an irrational fraction of its period
  initial begin
    cfg_clk = 1'b0;
    #(CFG_FIRST_RISE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  function automatic real cfg_edge_distance(real at_ns);
    real phase;
    phase = at_ns - CFG_FIRST_RISE_NS;
    phase = phase - CFG_PERIOD_NS * $floor(phase / CFG_PERIOD_NS);
    return (phase < CFG_PERIOD_NS / 2.0) ? phase : CFG_PERIOD_NS - phase;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators keep the stimulus the same whatever seeds the simulator uses.
  logic [31:0] source_seed;
  logic [31:0] sink_seed;
  logic [31:0] cfg_seed;
  logic [31:0] test_seed;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] source_word();
    source_seed = xorshift(source_seed);
    return source_seed;
  endfunction

  function automatic logic [31:0] sink_word();
    sink_seed = xorshift(sink_seed);
    return sink_seed;
  endfunction

  function automatic logic [31:0] cfg_word();
    cfg_seed = xorshift(cfg_seed);
    return cfg_seed;
  endfunction

  function automatic logic [31:0] test_word();
    test_seed = xorshift(test_seed);
    return test_seed;
  endfunction

  function automatic int test_random(int limit);
    return int'(test_word() % limit);
  endfunction

  function automatic int cfg_random(int limit);
    return int'(cfg_word() % limit);
  endfunction

  // ==========================================================================
  // Errors and finish
  // ==========================================================================

  int    error_count;
  int    max_errors;
  string test_name;

  function automatic void report_error(string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("%s ran %0d core_clk cycles", test_name, cycle_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint cycle_count;
  longint watchdog_cycles;

  always @(posedge core_clk) begin
    cycle_count++;
    if (cycle_count > watchdog_cycles) begin
      $display("BENCH FAIL %s watchdog after %0d core_clk cycles", test_name, cycle_count);
      $finish;
    end
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [48:0] beat_table   [BEAT_CAPACITY];
  logic [32:0] result_table [RESULT_CAPACITY];
  logic [48:0] in_file      [BEAT_CAPACITY + 1];
  logic [32:0] out_file     [RESULT_CAPACITY + 1];
  logic [31:0] value_file   [2];

  int          beat_total;
  int          result_total;
  int          frame_total;
  int          frame_beat_first   [FRAME_CAPACITY];
  int          frame_beat_count   [FRAME_CAPACITY];
  int          frame_result_first [FRAME_CAPACITY];
  int          frame_result_count [FRAME_CAPACITY];
  logic [31:0] frame_control      [FRAME_CAPACITY];
  string       frame_label        [FRAME_CAPACITY];
  int          frame_case         [FRAME_CAPACITY];
  string       cases_dir;

  function automatic string case_path(string name, string suffix);
    return {cases_dir, "/", name, suffix};
  endfunction

  localparam int CASE_COUNT = 8;
  localparam string CASE_NAMES [CASE_COUNT] = '{"workload", "convergence", "case1_root", "search1",
                                                "search2", "search3", "exhausted", "malformed"};

  int          case_first   [CASE_COUNT];
  int          case_frames  [CASE_COUNT];
  string       case_problem [CASE_COUNT];
  logic [31:0] expected_iteration_cycles;
  string       iteration_cycles_problem;

  // one value behind a count line
  task automatic load_value(input string path, output logic [31:0] value, output string problem);
    value_file[0] = MISSING;
    value_file[1] = MISSING;
    $readmemh(path, value_file);
    value = MISSING;
    problem = "";
    if (value_file[0] == 32'd1 && value_file[1] != MISSING) value = value_file[1];
    else problem = $sformatf("%s is missing or not a count line and one value", path);
  endtask

  // A file that can't be read is noted here and fails the runs that use it.
  task automatic load_case(input int index);
    string       name;
    string       problem;
    int          entries;
    int          results;
    int          start;
    int          frame;
    int          first;
    int          count;
    logic [31:0] control;

    name = CASE_NAMES[index];
    first = frame_total;
    case_first[index] = first;
    case_frames[index] = 0;
    load_value(case_path(name, ".ctl.hex"), control, problem);
    case_problem[index] = problem;
    if (problem != "") return;

    // input beats, split into frames at llr_last
    for (int i = 0; i <= BEAT_CAPACITY; i++) in_file[i] = '1;
    $readmemh(case_path(name, ".in.hex"), in_file);
    entries = int'(in_file[0]);
    if (in_file[0] == '1) begin
      case_problem[index] = $sformatf("%s is missing", case_path(name, ".in.hex"));
      return;
    end
    if (entries > BEAT_CAPACITY - beat_total) begin
      case_problem[index] = $sformatf("%s holds more beats than the bench table", name);
      return;
    end
    start = beat_total;
    for (int i = 1; i <= entries; i++) begin
      beat_table[beat_total] = in_file[i];
      beat_total++;
      if (in_file[i][48]) begin
        frame_beat_first[frame_total] = start;
        frame_beat_count[frame_total] = beat_total - start;
        frame_control[frame_total] = control;
        frame_label[frame_total] = $sformatf("%s frame %0d", name, frame_total - first);
        frame_case[frame_total] = index;
        frame_result_count[frame_total] = 0;
        frame_total++;
        start = beat_total;
      end
    end
    count = frame_total - first;
    if (start != beat_total) begin
      case_problem[index] = $sformatf("%s ends without llr_last", name);
      return;
    end

    // expected beats, split into frames at dec_last
    for (int i = 0; i <= RESULT_CAPACITY; i++) out_file[i] = '1;
    $readmemh(case_path(name, ".out.hex"), out_file);
    entries = int'(out_file[0]);
    if (out_file[0] == '1) begin
      case_problem[index] = $sformatf("%s is missing", case_path(name, ".out.hex"));
      return;
    end
    if (entries > RESULT_CAPACITY - result_total) begin
      case_problem[index] = $sformatf("%s holds more beats than the bench table", name);
      return;
    end
    frame = first;
    start = result_total;
    results = 0;
    for (int i = 1; i <= entries; i++) begin
      result_table[result_total] = out_file[i];
      result_total++;
      if (out_file[i][32]) begin
        if (frame < frame_total) begin
          frame_result_first[frame] = start;
          frame_result_count[frame] = result_total - start;
        end
        frame++;
        results++;
        start = result_total;
      end
    end
    if (results != count || start != result_total) begin
      case_problem[index] = $sformatf("%s has %0d input frames and %0d output frames", name, count, results);
      return;
    end
    case_frames[index] = count;
  endtask

  task automatic load_cases();
    for (int index = 0; index < CASE_COUNT; index++) load_case(index);
    load_value(case_path("iteration_cycles", ".hex"), expected_iteration_cycles, iteration_cycles_problem);
  endtask

  function automatic void find_case(input string name, output int first, output int count);
    first = 0;
    count = 0;
    for (int index = 0; index < CASE_COUNT; index++) begin
      if (CASE_NAMES[index] == name) begin
        if (case_problem[index] != "") begin
          report_error(case_problem[index]);
        end else begin
          first = case_first[index];
          count = case_frames[index];
          $display("case %-12s %3d frames, CONTROL 0x%03h", name, count, frame_control[first]);
        end
        return;
      end
    end
    report_error($sformatf("no case named %s", name));
  endfunction

  function automatic logic [31:0] iteration_cycles_value();
    if (iteration_cycles_problem != "") report_error(iteration_cycles_problem);
    return expected_iteration_cycles;
  endfunction

  // Bench-made frames copy beats of a model frame and have no expected
  // output of their own, so a frame of any length but 256 is malformed.
  function automatic int make_frame(int model_frame, int length);
    int frame;
    logic [48:0] beat;
    frame = frame_total;
    frame_beat_first[frame] = beat_total;
    frame_beat_count[frame] = length;
    frame_result_first[frame] = 0;
    frame_result_count[frame] = 0;
    frame_control[frame] = frame_control[model_frame];
    frame_label[frame] = $sformatf("bench frame of %0d beats", length);
    frame_case[frame] = -1;
    for (int i = 0; i < length; i++) begin
      beat = beat_table[frame_beat_first[model_frame] + (i % FRAME_BEATS)];
      beat[48] = (i == length - 1);
      beat_table[beat_total] = beat;
      beat_total++;
    end
    frame_total++;
    return frame;
  endfunction

  function automatic logic [31:0] frame_status(int frame);
    if (frame_result_count[frame] == 0) return 32'h0000_0002;
    return result_table[frame_result_first[frame] + frame_result_count[frame] - 1][31:0];
  endfunction

  function automatic int status_iterations(logic [31:0] status);
    return int'(status[16:11]);
  endfunction

  // A frame proven at the root within a few iterations, with early stop on,
  // decodes the same under any CONTROL with early stop on and at least as
  // many iterations, the reset value included. Such frames feed the runs
  // that reset the core, since a reset returns CONTROL to its reset value.
  localparam int QUICK_ITERATIONS = 8;

  int quick_frames [$];

  function automatic void select_quick_frames(int first, int count);
    logic [31:0] status;
    logic [31:0] control;
    bit          proven;
    for (int frame = first; frame < first + count; frame++) begin
      status = frame_status(frame);
      control = frame_control[frame];
      proven = (status[0] && status[10:9] == 2'd0) || status[2];
      if (control[8] && proven && status_iterations(status) <= QUICK_ITERATIONS
          && status_iterations(status) <= 20 && frame_result_count[frame] == RESULT_BEATS) begin
        quick_frames.push_back(frame);
      end
    end
  endfunction

  function automatic void load_quick_frames();
    int first;
    int count;
    find_case("convergence", first, count);
    select_quick_frames(first, count);
    find_case("malformed", first, count);
    select_quick_frames(first, count);
    if (quick_frames.size() < 2) report_error("fewer than two frames decode the same under the reset CONTROL value");
  endfunction

  // ==========================================================================
  // Expected output and tallies
  // ==========================================================================

  logic [32:0] expect_queue       [$];
  int          expect_frame_queue [$];
  int          frames_since_reset;
  int          core_reset_count;
  int          tally_received;
  int          tally_accepted;
  int          tally_failed;
  int          tally_malformed;
  int          tally_rescues;
  logic [31:0] tally_last_status;
  int          status_total;
  int          search_frames;
  longint      last_status_cycle;
  longint      largest_status_interval;
  int          status_intervals;
  longint      malformed_deadline;
  int          malformed_bound_cycles;

  function automatic void push_expected(int frame, bit clean);
    logic [31:0] sequence_field;
    logic [32:0] beat;
    bit          was_idle;
    sequence_field = 32'(frames_since_reset % 16) << 28;
    was_idle = (expect_queue.size() == 0);
    if (clean && frame_result_count[frame] != 0) begin
      for (int i = 0; i < frame_result_count[frame]; i++) begin
        beat = result_table[frame_result_first[frame] + i];
        if (beat[32]) beat[31:28] = sequence_field[31:28];
        expect_queue.push_back(beat);
        expect_frame_queue.push_back(frame);
      end
    end else begin
      expect_queue.push_back({1'b1, sequence_field | 32'h2});
      expect_frame_queue.push_back(frame);
    end
    if (malformed_bound_cycles != 0 && was_idle && expect_queue.size() == 1) begin
      malformed_deadline = cycle_count + malformed_bound_cycles;
    end
    frames_since_reset++;
    tally_received++;
  endfunction

  function automatic void check_status_fields(logic [31:0] status);
    bit accepted;
    bit malformed;
    bit crc_error;
    bit search_run;
    int hypotheses;
    int depth;
    int iterations;
    int unsatisfied;
    accepted = status[0];
    malformed = status[1];
    crc_error = status[2];
    search_run = status[3];
    hypotheses = int'(status[8:4]);
    depth = int'(status[10:9]);
    iterations = int'(status[16:11]);
    unsatisfied = int'(status[27:17]);
    if (malformed) begin
      if (status[27:0] != 28'h2) report_error($sformatf("malformed status 0x%08h carries other fields", status));
      return;
    end
    if (hypotheses > 16) report_error($sformatf("status 0x%08h: %0d hypotheses", status, hypotheses));
    if (accepted && crc_error) report_error($sformatf("status 0x%08h: accepted with crc_error", status));
    if (depth != 0 && !(accepted && search_run && hypotheses >= depth)) begin
      report_error($sformatf("status 0x%08h: depth without an accepted search", status));
    end
    if (accepted && search_run && depth == 0) report_error($sformatf("status 0x%08h: search accepted at depth 0", status));
    if (hypotheses != 0 && !search_run) report_error($sformatf("status 0x%08h: hypotheses without search", status));
    if (search_run && unsatisfied == 0) report_error($sformatf("status 0x%08h: search with no unsatisfied check", status));
    if (crc_error && (search_run || unsatisfied != 0)) report_error($sformatf("status 0x%08h: crc_error off a zero syndrome", status));
    if (accepted && depth == 0 && unsatisfied != 0) report_error($sformatf("status 0x%08h: root accepted with unsatisfied checks", status));
    if (iterations == 0) report_error($sformatf("status 0x%08h: no root iteration", status));
    if (unsatisfied > 1536) report_error($sformatf("status 0x%08h: unsatisfied count above 1536", status));
  endfunction

  function automatic void count_status(logic [31:0] status);
    if (status[1]) tally_malformed++;
    else if (status[0]) tally_accepted++;
    else tally_failed++;
    if (status[0] && status[10:9] != 2'd0) tally_rescues++;
    if (status[3]) search_frames++;
    tally_last_status = status;
    status_total++;
    $display("status %3d 0x%08h at cycle %0d", status_total, status, cycle_count);
    if (last_status_cycle >= 0) begin
      status_intervals++;
      if (cycle_count - last_status_cycle > largest_status_interval) begin
        largest_status_interval = cycle_count - last_status_cycle;
      end
    end
    last_status_cycle = cycle_count;
  endfunction

  // ==========================================================================
  // Frame intervals
  // ==========================================================================

  // Frames of one case with the same status took the same path, so they take
  // the same time. The exception is a root that reached the iteration limit
  // unproven with a zero syndrome, which adds one syndrome pass (480 cycles of
  // reads and a few of handoff between the runs).
  localparam int SYNDROME_PASS_CYCLES = 480;
  localparam int RUN_HANDOFF_CYCLES   = 16;

  bit          interval_check;
  int          interval_last_frame;
  logic [27:0] interval_status [$];
  longint      interval_cycles [$];
  int          interval_case   [$];
  int          interval_pairs;
  int          syndrome_pairs;

  // Only a frame that follows the frame before it in its case is timed,
  // because it was then waiting in a channel buffer when the engine freed.
  function automatic void note_interval(int frame, logic [31:0] status);
    logic [31:0] previous;
    previous = (frame > 0) ? frame_status(frame - 1) : 32'd0;
    if (interval_check && frame > 0 && interval_last_frame == frame - 1 && frame_case[frame] >= 0
        && frame_case[frame] == frame_case[frame - 1] && !status[1] && !status[3] && !previous[1]) begin
      interval_status.push_back(status[27:0]);
      interval_cycles.push_back(cycle_count - last_status_cycle);
      interval_case.push_back(frame_case[frame]);
    end
    interval_last_frame = frame;
  endfunction

  task automatic check_intervals();
    longint difference;
    for (int i = 0; i < interval_status.size(); i++) begin
      for (int j = i + 1; j < interval_status.size(); j++) begin
        if (interval_case[i] != interval_case[j] || interval_status[i] != interval_status[j]) continue;
        interval_pairs++;
        difference = interval_cycles[j] - interval_cycles[i];
        if (difference < 0) difference = -difference;
        if (difference >= SYNDROME_PASS_CYCLES && difference <= SYNDROME_PASS_CYCLES + RUN_HANDOFF_CYCLES) begin
          syndrome_pairs++;
        end else if (difference != 0) begin
          report_error($sformatf("%s frames of status 0x%07h took %0d and %0d cycles, not equal or one syndrome pass apart",
                                 CASE_NAMES[interval_case[i]], interval_status[i], interval_cycles[i], interval_cycles[j]));
        end
      end
    end
    $display("frame intervals: %0d timed, %0d pairs of equal status, %0d one syndrome pass apart",
             interval_status.size(), interval_pairs, syndrome_pairs);
  endtask

  // ==========================================================================
  // Input stream source
  // ==========================================================================

  int   play_queue [$];
  int   source_frame;
  int   source_beat;
  int   segment_beats;
  bit   segment_clean;
  bit   llr_taken;
  bit   source_loop;
  int   loop_position;
  int   source_gap_percent;
  int   beats_accepted;
  bit   llr_hold_pending;
  logic [48:0] llr_hold_beat;

  // accept at the rising edge
  always @(posedge core_clk) begin
    if (llr_hold_pending && !(llr_valid && {llr_last, llr_data} == llr_hold_beat)) begin
      report_error("llr beat changed before it was accepted");
    end
    if (core_rst_n && llr_valid && llr_ready && source_frame >= 0) begin
      llr_taken = 1'b1;
      beats_accepted++;
      segment_beats++;
      source_beat++;
      if (llr_last) begin
        push_expected(source_frame, segment_clean);
        if (!segment_clean && segment_beats == FRAME_BEATS) begin
          report_error("a frame cut by a reset left exactly 256 beats, so its output is unknown");
        end
        segment_beats = 0;
        segment_clean = 1'b1;
        source_frame = -1;
      end
    end
    llr_hold_pending = llr_valid && !llr_taken;
    llr_hold_beat = {llr_last, llr_data};
  end

  // drive at the falling edge
  always @(negedge core_clk) begin
    logic [48:0] beat;
    if (source_loop && play_queue.size() < 2 && quick_frames.size() != 0) begin
      play_queue.push_back(quick_frames[loop_position % quick_frames.size()]);
      loop_position++;
    end
    if (!(llr_valid && !llr_taken)) begin
      if (source_frame < 0 && play_queue.size() != 0) begin
        source_frame = play_queue.pop_front();
        source_beat = 0;
      end
      if (source_frame >= 0 && int'(source_word() % 100) >= source_gap_percent) begin
        beat = beat_table[frame_beat_first[source_frame] + source_beat];
        llr_valid = 1'b1;
        llr_data = beat[47:0];
        llr_last = beat[48];
      end else begin
        llr_valid = 1'b0;
        llr_data = {source_word(), source_word()};
        llr_last = source_word() % 2 == 0;
      end
    end
    llr_taken = 1'b0;
  end

  task automatic play_frame(int frame);
    play_queue.push_back(frame);
  endtask

  function automatic bit source_idle();
    return play_queue.size() == 0 && source_frame < 0;
  endfunction

  // ==========================================================================
  // Output stream sink and checks
  // ==========================================================================

  int          sink_ready_percent;
  int          sink_stall_percent;
  int          sink_stall_longest;
  int          sink_stall_left;
  bit          dec_hold_pending;
  logic [32:0] dec_hold_beat;
  bit          core_reset_between;
  bit          core_reset_acted;
  logic        core_rst_sampled;
  int          output_beats_in_frame;

  always @(negedge core_clk) begin
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      dec_ready = 1'b0;
    end else if (sink_stall_percent != 0 && int'(sink_word() % 1000) < sink_stall_percent) begin
      sink_stall_left = 1 + int'(sink_word() % sink_stall_longest);
      dec_ready = 1'b0;
    end else begin
      dec_ready = int'(sink_word() % 100) < sink_ready_percent;
    end
  end

  function automatic void check_beat();
    logic [32:0] expected;
    int          frame;
    if (expect_queue.size() == 0) begin
      report_error($sformatf("unexpected output beat last=%0d data=0x%08h", dec_last, dec_data));
      return;
    end
    expected = expect_queue.pop_front();
    frame = expect_frame_queue.pop_front();
    if ({dec_last, dec_data} != expected) begin
      report_error($sformatf("%s beat %0d: got last=%0d 0x%08h, expected last=%0d 0x%08h",
                             frame_label[frame], output_beats_in_frame, dec_last, dec_data, expected[32], expected[31:0]));
    end
    output_beats_in_frame++;
    if (dec_last) begin
      check_status_fields(dec_data);
      note_interval(frame, dec_data);
      count_status(dec_data);
      output_beats_in_frame = 0;
      malformed_deadline = 0;
    end
  endfunction

  // longest runs of a held input and of a stalled output
  int input_held_run;
  int input_held_longest;
  int output_stall_run;
  int output_stall_longest;

  always @(posedge core_clk) begin
    input_held_run = (core_rst_n && llr_valid && !llr_ready) ? input_held_run + 1 : 0;
    if (input_held_run > input_held_longest) input_held_longest = input_held_run;
    output_stall_run = (core_rst_n && dec_valid && !dec_ready) ? output_stall_run + 1 : 0;
    if (output_stall_run > output_stall_longest) output_stall_longest = output_stall_run;
  end

  always @(posedge core_clk) begin
    if (core_reset_acted) begin
      if ($isunknown(dec_valid) || $isunknown(llr_ready)) report_error("dec_valid or llr_ready unknown after reset");
      if (!core_rst_n) begin
        if (dec_valid) report_error("dec_valid high while core_rst_n is low");
        if (llr_ready) report_error("llr_ready high while core_rst_n is low");
      end else begin
        if (!core_rst_sampled && llr_ready) report_error("llr_ready high at the first edge after core reset");
        if (dec_valid && $isunknown({dec_last, dec_data})) report_error("dec_data or dec_last unknown while dec_valid");
        if (dec_hold_pending && !core_reset_between && !(dec_valid && {dec_last, dec_data} == dec_hold_beat)) begin
          report_error("output beat changed or withdrawn before dec_ready");
        end
        if (dec_valid && dec_ready) check_beat();
        if (malformed_deadline != 0 && cycle_count > malformed_deadline) begin
          report_error($sformatf("malformed status later than %0d cycles after llr_last", malformed_bound_cycles));
          malformed_deadline = 0;
        end
      end
    end else if (!core_rst_n) begin
      core_reset_acted = 1'b1;
    end
    dec_hold_pending = core_rst_n && dec_valid && !dec_ready;
    dec_hold_beat = {dec_last, dec_data};
    core_reset_between = 1'b0;
    core_rst_sampled = core_rst_n;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  real core_reset_start_ns;
  real core_reset_end_ns;
  real cfg_reset_start_ns;
  real cfg_reset_end_ns;

  // bench state follows the core reset at once
  function automatic void bench_core_reset();
    expect_queue.delete();
    expect_frame_queue.delete();
    frames_since_reset = 0;
    tally_received = 0;
    tally_accepted = 0;
    tally_failed = 0;
    tally_malformed = 0;
    tally_rescues = 0;
    tally_last_status = 32'd0;
    segment_beats = 0;
    segment_clean = (source_frame < 0) || (source_beat == 0);
    core_reset_between = 1'b1;
    output_beats_in_frame = 0;
    malformed_deadline = 0;
    last_status_cycle = -1;
    interval_last_frame = -1;
    core_reset_count++;
  endfunction

  // Assertion and release stay clear of both clocks' rising edges, so the
  // outcome never hangs on the order of simultaneous events.
  task automatic step_off_edges();
    if (cfg_edge_distance($realtime) < 1.5) #3.0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    step_off_edges();
    core_rst_n = 1'b0;
    core_reset_start_ns = $realtime;
    bench_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
    core_reset_end_ns = $realtime;
  endtask

  task automatic cfg_reset_pulse(input real length_ns);
    step_off_edges();
    cfg_rst_n = 1'b0;
    cfg_reset_start_ns = $realtime;
    #(length_ns);
    cfg_rst_n = 1'b1;
    cfg_reset_end_ns = $realtime;
  endtask

  task automatic both_reset_pulse(input real length_ns);
    step_off_edges();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_start_ns = $realtime;
    cfg_reset_start_ns = $realtime;
    bench_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_reset_end_ns = $realtime;
    cfg_reset_end_ns = $realtime;
  endtask

  // ==========================================================================
  // Register port controller
  // ==========================================================================

  bit   cfg_lock = 1'b0;
  bit   cfg_reset_event;
  bit   cfg_transfer_read;
  int   cfg_delay_most;
  int   cfg_keep_percent;
  real  cfg_request_ns;
  real  cfg_ack_ns;
  real  cfg_release_ns;
  event cfg_request_raised;
  int   cfg_interrupted;

  always @(negedge cfg_rst_n) cfg_reset_event = 1'b1;

  function automatic real cfg_drive_offset();
    return 1.0 + real'(cfg_random(29));
  endfunction

  bit          job_pending = 1'b0;
  logic        job_write;
  logic [5:0]  job_address;
  logic [31:0] job_data;
  logic [31:0] job_result;

  // Clients post one access at a time and the controller below carries it
  // out, so the handshake code exists once.
  task automatic cfg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    wait (!cfg_lock);
    cfg_lock = 1'b1;
    job_write = write;
    job_address = address;
    job_data = data;
    job_pending = 1'b1;
    wait (!job_pending);
    read_data = job_result;
    cfg_lock = 1'b0;
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  // A cfg reset before the acknowledge makes the controller repeat the
  // access, either holding cfg_req through the reset or raising it again
  // at the first edge after the reset ends.
  initial begin
    bit done;
    bit keep;
    int waited;
    forever begin
      wait (job_pending);
      done = 1'b0;
      job_result = 32'd0;
      if (!job_write) job_data = cfg_word();
      repeat (cfg_random(cfg_delay_most + 1)) @(posedge cfg_clk);
      while (!done) begin
        waited = 0;
        do begin
          @(posedge cfg_clk);
          waited++;
          if (waited > 400) begin
            report_error("cfg_ack stayed high");
            waited = 0;
          end
        end while (!cfg_rst_n || cfg_ack);
        cfg_reset_event = 1'b0;
        #(cfg_drive_offset());
        cfg_we = job_write;
        cfg_addr = job_address;
        cfg_wdata = job_data;
        cfg_transfer_read = !job_write;
        cfg_req = 1'b1;
        cfg_request_ns = $realtime;
        -> cfg_request_raised;
        keep = 1'b1;
        waited = 0;
        while (keep && !done) begin
          @(posedge cfg_clk);
          if (cfg_reset_event) begin
            cfg_reset_event = 1'b0;
            cfg_interrupted++;
            keep = cfg_random(100) < cfg_keep_percent;
            waited = 0;
          end else if (cfg_ack && cfg_rst_n) begin
            job_result = cfg_rdata;
            cfg_ack_ns = $realtime;
            done = 1'b1;
          end else begin
            waited++;
            if (waited > 400) begin
              report_error($sformatf("no cfg_ack for %s of 0x%02h", job_write ? "write" : "read", job_address));
              done = 1'b1;
            end
          end
        end
        if (!keep) begin
          #(cfg_drive_offset());
          cfg_req = 1'b0;
        end
      end
      repeat (cfg_random(cfg_delay_most + 1)) @(posedge cfg_clk);
      #(cfg_drive_offset());
      cfg_req = 1'b0;
      cfg_release_ns = $realtime;
      cfg_we = cfg_word() % 2 == 0;
      cfg_addr = 6'(cfg_word());
      cfg_wdata = cfg_word();
      job_pending = 1'b0;
    end
  end

  task automatic register_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value != expected) begin
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic cfg_wait_idle();
    int waited;
    waited = 0;
    wait (!cfg_lock);
    while (cfg_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400) begin
        report_error("cfg_ack stayed high");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Register port checks
  // ==========================================================================

  bit          cfg_reset_acted;
  logic        cfg_rst_sampled;
  logic        cfg_ack_sampled;
  logic        cfg_req_sampled;
  logic [31:0] cfg_rdata_sampled;
  int          core_low_cfg_edges;

  always @(posedge cfg_clk) begin
    bit rise;
    bit fall;
    core_low_cfg_edges = core_rst_n ? 0 : core_low_cfg_edges + 1;
    if (cfg_reset_acted) begin
      if (!cfg_rst_n) begin
        if (cfg_ack !== 1'b0) report_error("cfg_ack not low while cfg_rst_n is low");
        if (cfg_rdata !== 32'd0) report_error("cfg_rdata not 0 while cfg_rst_n is low");
      end else if (!cfg_rst_sampled) begin
        if (cfg_ack !== 1'b0) report_error("cfg_ack high at the first edge after cfg reset");
      end else begin
        if ($isunknown(cfg_ack)) report_error("cfg_ack unknown after reset");
        rise = cfg_ack && !cfg_ack_sampled;
        fall = !cfg_ack && cfg_ack_sampled;
        if (rise && !(cfg_req && cfg_req_sampled)) report_error("cfg_ack rose without a request");
        if (fall && cfg_req_sampled) report_error("cfg_ack fell while cfg_req was high");
        if (cfg_ack && $isunknown(cfg_rdata)) report_error("cfg_rdata unknown while cfg_ack is high");
        if (cfg_rdata != cfg_rdata_sampled && !(rise && cfg_transfer_read)) begin
          report_error($sformatf("cfg_rdata changed from 0x%08h to 0x%08h outside a read acknowledge",
                                 cfg_rdata_sampled, cfg_rdata));
        end
        if (rise && core_low_cfg_edges >= 4) report_error("register access acknowledged while the core is in reset");
      end
    end else if (!cfg_rst_n) begin
      cfg_reset_acted = 1'b1;
    end
    cfg_rst_sampled = cfg_rst_n;
    cfg_ack_sampled = cfg_ack;
    cfg_req_sampled = cfg_req;
    cfg_rdata_sampled = cfg_rdata;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic bench_init();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    llr_valid = 1'b0;
    llr_data = 48'd0;
    llr_last = 1'b0;
    dec_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'd0;
    cfg_wdata = 32'd0;

    error_count = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 32'h2545_F491;
    if (test_seed == 0) test_seed = 1;
    source_seed = test_seed ^ 32'h9E37_79B9;
    sink_seed = test_seed ^ 32'h7F4A_7C15;
    cfg_seed = test_seed ^ 32'h85EB_CA6B;
    cycle_count = 0;
    watchdog_cycles = 1_000_000;

    beat_total = 0;
    result_total = 0;
    frame_total = 0;
    source_frame = -1;
    source_beat = 0;
    llr_taken = 1'b0;
    source_loop = 1'b0;
    loop_position = 0;
    source_gap_percent = 0;
    beats_accepted = 0;
    llr_hold_pending = 1'b0;
    llr_hold_beat = '0;
    sink_ready_percent = 100;
    sink_stall_percent = 0;
    sink_stall_longest = 1;
    sink_stall_left = 0;
    input_held_run = 0;
    input_held_longest = 0;
    output_stall_run = 0;
    output_stall_longest = 0;
    dec_hold_pending = 1'b0;
    dec_hold_beat = '0;
    core_reset_acted = 1'b0;
    core_rst_sampled = 1'b0;
    status_total = 0;
    search_frames = 0;
    largest_status_interval = 0;
    status_intervals = 0;
    malformed_bound_cycles = 0;
    core_reset_count = 0;
    interval_check = 1'b0;
    interval_pairs = 0;
    syndrome_pairs = 0;
    bench_core_reset();
    core_reset_count = 0;

    cfg_lock = 1'b0;
    cfg_reset_event = 1'b0;
    cfg_interrupted = 0;
    cut_before_release = 0;
    cut_after_release = 0;
    cfg_transfer_read = 1'b0;
    cfg_delay_most = 2;
    cfg_keep_percent = 50;
    cfg_request_ns = 0.0;
    cfg_ack_ns = 0.0;
    cfg_release_ns = 0.0;
    cfg_reset_acted = 1'b0;
    cfg_rst_sampled = 1'b0;
    cfg_ack_sampled = 1'b0;
    cfg_req_sampled = 1'b0;
    cfg_rdata_sampled = 32'd0;
    core_low_cfg_edges = 0;
    core_reset_start_ns = 0.0;
    core_reset_end_ns = 0.0;
    cfg_reset_start_ns = 0.0;
    cfg_reset_end_ns = 0.0;
  endtask

  // both resets from time zero, released apart and off the clock edges
  task automatic power_on_reset();
    #(401.3);
    cfg_rst_n = 1'b1;
    cfg_reset_end_ns = $realtime;
    #(17.9);
    core_rst_n = 1'b1;
    core_reset_end_ns = $realtime;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic set_control(input logic [31:0] control);
    register_write(ADDR_CONTROL, control);
    register_expect(ADDR_CONTROL, control & CONTROL_MASK, "CONTROL read-back");
  endtask

  task automatic wait_drained();
    while (!source_idle() || expect_queue.size() != 0) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic run_frames(int first, int count);
    set_control(frame_control[first]);
    for (int frame = first; frame < first + count; frame++) play_frame(frame);
    wait_drained();
  endtask

  task automatic run_case(input string name);
    int first;
    int count;
    find_case(name, first, count);
    if (count != 0) run_frames(first, count);
  endtask

  task automatic check_counters(input string what);
    cfg_wait_idle();
    register_expect(ADDR_FRAMES_RECEIVED, tally_received, {what, " FRAMES_RECEIVED"});
    register_expect(ADDR_FRAMES_ACCEPTED, tally_accepted, {what, " FRAMES_ACCEPTED"});
    register_expect(ADDR_FRAMES_FAILED, tally_failed, {what, " FRAMES_FAILED"});
    register_expect(ADDR_FRAMES_MALFORMED, tally_malformed, {what, " FRAMES_MALFORMED"});
    register_expect(ADDR_SEARCH_RESCUES, tally_rescues, {what, " SEARCH_RESCUES"});
    register_expect(ADDR_LAST_STATUS, tally_last_status, {what, " LAST_STATUS"});
    register_expect(ADDR_STATE, 32'd0, {what, " STATE at idle"});
  endtask

  task automatic expect_status_count(int at_least, input string what);
    if (status_total < at_least) begin
      report_error($sformatf("%s: %0d status words, expected at least %0d", what, status_total, at_least));
    end
  endtask

  // ==========================================================================
  // STATE polling during long frames
  // ==========================================================================

  bit          state_poll = 1'b0;
  logic [31:0] state_seen;

  initial begin
    logic [31:0] value;
    state_seen = 32'd0;
    forever begin
      wait (state_poll);
      register_read(ADDR_STATE, value);
      state_seen = state_seen | value;
      if (value[31:3] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
      if (value[1] && !value[0]) report_error($sformatf("STATE 0x%08h: search active while not busy", value));
      repeat (20) @(posedge cfg_clk);
    end
  end

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int          first;
    int          count;
    logic [31:0] expected_cycles;
    logic [31:0] iteration_cycles;

    find_case("workload", first, count);
    expected_cycles = iteration_cycles_value();
    watchdog_cycles = 2000 + 14000 * count;
    power_on_reset();
    interval_check = 1'b1;
    run_frames(first, count);
    expect_status_count(count, "workload");
    check_intervals();

    if (status_intervals == 0) report_error("workload gave no interval between status words");
    $display("FIGURE frame_cycles %0d", largest_status_interval);
    if (largest_status_interval > FRAME_CYCLES_LIMIT) begin
      report_error($sformatf("frame interval %0d cycles, limit %0d", largest_status_interval, FRAME_CYCLES_LIMIT));
    end

    register_read(ADDR_ITERATION_CYCLES, iteration_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    if (iteration_cycles > ITERATION_CYCLES_LIMIT) begin
      report_error($sformatf("ITERATION_CYCLES %0d, limit %0d", iteration_cycles, ITERATION_CYCLES_LIMIT));
    end
    if (iteration_cycles != expected_cycles) begin
      report_error($sformatf("ITERATION_CYCLES %0d, schedule gives %0d", iteration_cycles, expected_cycles));
    end
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: convergence, search, exhausted
  // ==========================================================================

  task automatic test_cases(input string first_name, input string second_name, input longint cycles);
    watchdog_cycles = cycles;
    power_on_reset();
    interval_check = 1'b1;
    run_case(first_name);
    if (second_name != "") run_case(second_name);
    check_intervals();
    if (syndrome_pairs == 0) report_error("no two frames of equal status were one syndrome pass apart");
    check_counters(test_name);
  endtask

  task automatic test_search(input string first_name, input string second_name, input string third_name,
                             input longint cycles);
    watchdog_cycles = cycles;
    power_on_reset();
    state_poll = 1'b1;
    run_case(first_name);
    if (second_name != "") run_case(second_name);
    if (third_name != "") run_case(third_name);
    state_poll = 1'b0;
    if (search_frames != 0 && !state_seen[1]) report_error("STATE never showed search active during a search");
    if (!state_seen[0]) report_error("STATE never showed busy during decoding");
    check_counters(test_name);
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    watchdog_cycles = 150_000;
    load_quick_frames();
    power_on_reset();
    set_control(frame_control[quick_frames[0]]);

    // light gaps, half-rate sink
    source_gap_percent = 30;
    sink_ready_percent = 50;
    for (int i = 0; i < 4; i++) play_frame(quick_frames[i % quick_frames.size()]);
    wait_drained();

    // sparse source, sink that mostly accepts
    source_gap_percent = 80;
    sink_ready_percent = 90;
    for (int i = 0; i < 2; i++) play_frame(quick_frames[(i + 4) % quick_frames.size()]);
    wait_drained();

    // Long sink stalls fill both channel buffers and hold the input off.
    source_gap_percent = 5;
    sink_ready_percent = 70;
    sink_stall_percent = 4;
    sink_stall_longest = 6000;
    for (int i = 0; i < 6; i++) play_frame(quick_frames[(i + 6) % quick_frames.size()]);
    wait_drained();

    sink_stall_percent = 0;
    sink_ready_percent = 100;
    source_gap_percent = 0;
    expect_status_count(12, "backpressure");
    $display("longest input hold %0d cycles, longest output stall %0d cycles", input_held_longest, output_stall_longest);
    if (input_held_longest < 1000) report_error("the sink stalls never held the input off for 1000 cycles");
    if (output_stall_longest < 1000) report_error("no output stall of 1000 cycles");
    check_counters("backpressure");
  endtask

  // ==========================================================================
  // Test: malformed frames
  // ==========================================================================

  task automatic test_malformed();
    int first;
    int count;
    int model;
    int lengths [$];
    watchdog_cycles = 100_000;
    load_quick_frames();
    find_case("malformed", first, count);
    power_on_reset();
    malformed_bound_cycles = 200;
    if (count != 0) run_frames(first, count);

    // Own frames of other lengths, each followed by a good frame. A frame
    // of 512 beats is a frame whose llr_last never came.
    set_control(frame_control[quick_frames[0]]);
    model = quick_frames[0];
    lengths = '{1, 2, 255, 257, 300, 512};
    foreach (lengths[i]) begin
      play_frame(make_frame(model, lengths[i]));
      play_frame(quick_frames[i % quick_frames.size()]);
      wait_drained();
    end
    malformed_bound_cycles = 0;
    check_counters("malformed");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  function automatic logic [31:0] register_reset_value(logic [5:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_CONTROL) return CONTROL_RESET;
    if (address == ADDR_REVISION) return REVISION_VALUE;
    return 32'd0;
  endfunction

  function automatic logic [31:0] register_write_mask(logic [5:0] address);
    case (address)
      ADDR_CONTROL:         return CONTROL_MASK;
      ADDR_FRAMES_RECEIVED: return 32'hFFFF_FFFF;
      ADDR_FRAMES_ACCEPTED: return 32'hFFFF_FFFF;
      ADDR_FRAMES_FAILED:   return 32'hFFFF_FFFF;
      ADDR_FRAMES_MALFORMED:return 32'hFFFF_FFFF;
      ADDR_SEARCH_RESCUES:  return 32'hFFFF_FFFF;
      ADDR_SCRATCH:         return 32'hFFFF_FFFF;
      default:              return 32'd0;
    endcase
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] held [64];
    logic [31:0] expected_cycles;
    int          frame;
    int          malformed_frame;
    bit          seen;

    watchdog_cycles = 160_000;
    load_quick_frames();
    expected_cycles = iteration_cycles_value();
    power_on_reset();

    // reset values of the whole map
    for (int address = 0; address < 64; address++) begin
      register_expect(6'(address), register_reset_value(6'(address)), "reset value");
      held[address] = register_reset_value(6'(address));
    end

    // access types with two patterns; reads of SCRATCH and CONTROL after
    // every write show that no other register moved
    cfg_delay_most = 3;
    for (int round = 0; round < 2; round++) begin
      for (int address = 0; address < 64; address++) begin
        pattern = (round == 0) ? 32'hFFFF_FFFF : (32'h5A3C_96E1 ^ (32'(address) * 32'h0101_0101));
        register_write(6'(address), pattern);
        held[address] = (held[address] & ~register_write_mask(6'(address)))
                        | (pattern & register_write_mask(6'(address)));
        register_expect(6'(address), held[address], "access type");
        if (address != ADDR_SCRATCH) register_expect(ADDR_SCRATCH, held[ADDR_SCRATCH], "SCRATCH untouched");
        if (address != ADDR_CONTROL) register_expect(ADDR_CONTROL, held[ADDR_CONTROL], "CONTROL untouched");
      end
    end
    for (int address = 0; address < 64; address++) begin
      register_expect(6'(address), held[address], "after the access sweep");
    end

    // REVISION fields, unchanged by writes
    for (int i = 0; i < 3; i++) begin
      if (i != 0) register_write(ADDR_REVISION, (i == 1) ? 32'd0 : ~REVISION_VALUE);
      register_read(ADDR_REVISION, value);
      if (value[15:8] != BASE_REVISION) begin
        report_error($sformatf("REVISION 0x%08h: base revision 0x%02h, expected 0x%02h", value, value[15:8], BASE_REVISION));
      end
      if (value[7:0] != LAYER_REVISION) begin
        report_error($sformatf("REVISION 0x%08h: layer revision 0x%02h, expected 0x%02h", value, value[7:0], LAYER_REVISION));
      end
      if (value[31:16] != 16'd0) report_error($sformatf("REVISION 0x%08h sets unused bits", value));
    end

    // SCRATCH and CONTROL read-back
    cfg_delay_most = 1;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      register_write(ADDR_SCRATCH, 32'd1 << bit_index);
      register_expect(ADDR_SCRATCH, 32'd1 << bit_index, "SCRATCH walking one");
    end
    for (int i = 0; i < 8; i++) begin
      pattern = test_word();
      register_write(ADDR_SCRATCH, pattern);
      register_expect(ADDR_SCRATCH, pattern, "SCRATCH random");
      pattern = test_word();
      register_write(ADDR_CONTROL, pattern);
      register_expect(ADDR_CONTROL, pattern & CONTROL_MASK, "CONTROL random");
    end

    // counters restart from written values
    for (int address = ADDR_FRAMES_RECEIVED; address <= ADDR_SEARCH_RESCUES; address++) begin
      register_write(6'(address), 32'd0);
    end
    set_control(CONTROL_RESET);
    register_expect(ADDR_STATE, 32'd0, "STATE at idle");

    // busy while a frame decodes
    frame = quick_frames[0];
    play_frame(frame);
    while (tally_received == 0) @(posedge core_clk);
    wait_cycles(100);
    register_read(ADDR_STATE, value);
    if (!value[0]) report_error($sformatf("STATE 0x%08h 100 cycles after llr_last, expected busy", value));
    wait_drained();
    if (status_iterations(frame_status(frame)) >= 2) begin
      register_expect(ADDR_ITERATION_CYCLES, expected_cycles, "ITERATION_CYCLES after a frame");
    end
    check_counters("one frame");

    // counter write then event: wrap and offset
    register_write(ADDR_FRAMES_RECEIVED, 32'hFFFF_FFFF);
    register_write(ADDR_FRAMES_ACCEPTED, 32'h1234_5678);
    register_write(ADDR_FRAMES_MALFORMED, 32'h8000_0000);
    register_write(ADDR_FRAMES_FAILED, 32'h0000_00A5);
    register_write(ADDR_SEARCH_RESCUES, 32'h0000_005A);
    malformed_frame = make_frame(quick_frames[0], 100);
    play_frame(quick_frames[1 % quick_frames.size()]);
    play_frame(malformed_frame);
    wait_drained();
    register_expect(ADDR_FRAMES_RECEIVED, 32'h0000_0001, "FRAMES_RECEIVED wrap");
    register_expect(ADDR_FRAMES_ACCEPTED, 32'h1234_5679, "FRAMES_ACCEPTED from a written value");
    register_expect(ADDR_FRAMES_MALFORMED, 32'h8000_0001, "FRAMES_MALFORMED from a written value");
    register_expect(ADDR_FRAMES_FAILED, 32'h0000_00A5, "FRAMES_FAILED held");
    register_expect(ADDR_SEARCH_RESCUES, 32'h0000_005A, "SEARCH_RESCUES held");
    register_expect(ADDR_LAST_STATUS, tally_last_status, "LAST_STATUS");
    register_expect(ADDR_ID, ID_VALUE, "ID after frames");

    // input held while the sink stalls
    register_write(ADDR_FRAMES_RECEIVED, tally_received);
    register_write(ADDR_FRAMES_ACCEPTED, tally_accepted);
    register_write(ADDR_FRAMES_MALFORMED, tally_malformed);
    register_write(ADDR_FRAMES_FAILED, tally_failed);
    register_write(ADDR_SEARCH_RESCUES, tally_rescues);
    sink_ready_percent = 0;
    for (int i = 0; i < 4; i++) play_frame(quick_frames[i % quick_frames.size()]);
    seen = 1'b0;
    for (int poll = 0; poll < 400 && !seen; poll++) begin
      register_read(ADDR_STATE, value);
      seen = value[2];
      if (value[31:3] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
    end
    if (!seen) report_error("STATE never showed input held with both channel buffers full");
    if (llr_ready) report_error("llr_ready high while STATE shows input held");
    sink_ready_percent = 100;
    wait_drained();
    check_counters("registers");
  endtask

  // ==========================================================================
  // Register transfers cut by a reset
  // ==========================================================================

  // CONTROL values that decode the quick frames as the reset value does
  localparam logic [31:0] CONTROL_EQUIVALENT [4] = '{32'h314, 32'h33F, 32'h134, 32'h315};

  int transfer_span_cycles;
  int cut_before_release;
  int cut_after_release;

  // longest transfer, request to acknowledge low, in core cycles
  task automatic measure_transfer_span();
    logic [31:0] value;
    real         span;
    real         longest;
    longest = 0.0;
    for (int i = 0; i < 6; i++) begin
      register_read(ADDR_ID, value);
      cfg_wait_idle();
      span = $realtime - cfg_request_ns;
      if (span > longest) longest = span;
    end
    transfer_span_cycles = int'(longest / core_period_ns) + 4;
    $display("register transfer spans %0d core_clk cycles", transfer_span_cycles);
  endtask

  // One access with a reset asserted a given number of core cycles after
  // cfg_req rises. kind: 0 write SCRATCH, 1 read SCRATCH, 2 write CONTROL, 3 read CONTROL.
  task automatic transfer_under_reset(input int kind, input int offset_cycles, input bit core, input bit cfg,
                                      input real length_ns);
    logic [5:0]  address;
    logic [5:0]  other;
    logic [31:0] scratch_before;
    logic [31:0] control_before;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] address_before;
    logic [31:0] other_before;
    logic [31:0] expected_data;
    logic [31:0] expected_value;
    logic [31:0] expected_other;
    bit          write;
    bit          acked_before_release;
    real         drive;

    address = (kind < 2) ? ADDR_SCRATCH : ADDR_CONTROL;
    other = (kind < 2) ? ADDR_CONTROL : ADDR_SCRATCH;
    write = (kind % 2) == 0;
    scratch_before = test_word();
    control_before = CONTROL_EQUIVALENT[test_random(4)];
    register_write(ADDR_SCRATCH, scratch_before);
    register_write(ADDR_CONTROL, control_before);
    address_before = (kind < 2) ? scratch_before : control_before;
    other_before = (kind < 2) ? control_before : scratch_before;
    value = (kind < 2) ? test_word() : CONTROL_EQUIVALENT[test_random(4)];
    drive = DRIVE_NS + real'(test_random(7));

    fork
      begin
        if (write) register_write(address, value);
        else register_read(address, read_data);
      end
      begin
        @(cfg_request_raised);
        repeat (offset_cycles) @(posedge core_clk);
        #(drive);
        if (core && cfg) both_reset_pulse(length_ns);
        else if (core) core_reset_pulse(length_ns);
        else cfg_reset_pulse(length_ns);
      end
    join

    // what the access left behind
    acked_before_release = cfg_ack_ns < core_reset_end_ns;
    if (acked_before_release) cut_before_release++;
    else cut_after_release++;
    if (core) begin
      expected_other = register_reset_value(other);
      if (write) begin
        expected_value = acked_before_release ? register_reset_value(address) : (value & register_write_mask(address));
      end else begin
        expected_value = register_reset_value(address);
        expected_data = acked_before_release ? address_before : register_reset_value(address);
      end
    end else begin
      expected_other = other_before;
      expected_value = write ? (value & register_write_mask(address)) : address_before;
      expected_data = address_before;
    end

    if (!write && read_data != expected_data) begin
      report_error($sformatf("read of 0x%02h cut by a reset %0d cycles in returned 0x%08h, expected 0x%08h",
                             address, offset_cycles, read_data, expected_data));
    end

    // the first access after the reset goes out at once
    cfg_delay_most = 0;
    register_expect(address, expected_value, $sformatf("addressed register after a reset %0d cycles in", offset_cycles));
    cfg_delay_most = 2;
    register_expect(other, expected_other, $sformatf("other register after a reset %0d cycles in", offset_cycles));
    register_expect(ADDR_ID, ID_VALUE, "ID after a reset");
    register_expect(ADDR_REVISION, REVISION_VALUE, "REVISION after a reset");
    register_expect(6'h0C + 6'(test_random(52)), 32'd0, "unused address after a reset");
  endtask

  // ==========================================================================
  // Test: reset_core
  // ==========================================================================

  task automatic wait_status(int more, longint timeout, input string what);
    int target;
    longint started;
    target = status_total + more;
    started = cycle_count;
    while (status_total < target) begin
      @(posedge core_clk);
      if (cycle_count - started > timeout) begin
        report_error($sformatf("%s: no status word within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic test_reset_core();
    int beat_target;
    int step;
    watchdog_cycles = 400_000;
    load_quick_frames();
    if (!$value$plusargs("sweep_step=%d", step)) step = 1;

    // llr beats are offered all through the first reset
    source_loop = 1'b1;
    sink_ready_percent = 85;
    source_gap_percent = 10;
    power_on_reset();
    measure_transfer_span();
    wait_status(2, 40_000, "first frames");

    // in the middle of an input frame
    for (int i = 0; i < 3; i++) begin
      beat_target = 1 + test_random(254);
      while (segment_beats < beat_target) @(posedge core_clk);
      #(DRIVE_NS);
      core_reset_pulse(RESET_NS);
      wait_status(3, 40_000, "frames after a reset in mid-input");
    end

    // at a frame boundary, the next frame whole
    while (!(llr_valid && llr_last && llr_ready)) @(posedge core_clk);
    #(DRIVE_NS);
    core_reset_pulse(RESET_NS);
    wait_status(2, 40_000, "frames after a reset at a frame boundary");

    // while a frame decodes
    for (int i = 0; i < 3; i++) begin
      beat_target = tally_received + 1;
      while (tally_received < beat_target) @(posedge core_clk);
      wait_cycles(20 + test_random(800));
      #(DRIVE_NS);
      core_reset_pulse(RESET_NS);
      wait_status(2, 40_000, "frames after a reset in decoding");
    end

    // while a frame goes out
    for (int i = 0; i < 3; i++) begin
      beat_target = 1 + test_random(31);
      while (output_beats_in_frame < beat_target) @(posedge core_clk);
      #(DRIVE_NS);
      core_reset_pulse(RESET_NS);
      wait_status(2, 40_000, "frames after a reset in output");
    end

    // with both channel buffers full
    sink_ready_percent = 0;
    wait_cycles(6000);
    if (llr_ready) report_error("llr_ready high with the sink stalled for 6000 cycles");
    #(DRIVE_NS);
    core_reset_pulse(RESET_NS);
    sink_ready_percent = 85;
    wait_status(2, 40_000, "frames after a reset with the input held");

    // register transfers, reset in each cycle
    for (int offset = 0; offset <= transfer_span_cycles; offset += step) begin
      transfer_under_reset(0, offset, 1'b1, 1'b0, RESET_NS);
      transfer_under_reset(1, offset, 1'b1, 1'b0, RESET_NS);
      if (offset % 4 == 0) transfer_under_reset(2 + (offset / 4) % 2, offset, 1'b1, 1'b0, RESET_NS);
    end

    // a long reset must hold a transfer that starts inside it
    transfer_under_reset(0, 0, 1'b1, 1'b0, 2000.0);
    transfer_under_reset(1, 0, 1'b1, 1'b0, 2000.0);

    $display("core reset sweep: %0d transfers done before the release, %0d after", cut_before_release,
             cut_after_release);
    if (cut_before_release == 0 || cut_after_release == 0) report_error("the sweep missed one side of the transfer");

    source_loop = 1'b0;
    sink_ready_percent = 100;
    wait_drained();
    check_counters("reset_core");
  endtask

  // ==========================================================================
  // Test: reset_cfg
  // ==========================================================================

  task automatic test_reset_cfg();
    int step;
    watchdog_cycles = 200_000;
    load_quick_frames();
    if (!$value$plusargs("sweep_step=%d", step)) step = 1;

    source_loop = 1'b1;
    sink_ready_percent = 85;
    source_gap_percent = 10;
    power_on_reset();
    measure_transfer_span();

    // Frames run on through every cfg reset, so none is lost.
    for (int offset = 0; offset <= transfer_span_cycles; offset += step) begin
      transfer_under_reset(0, offset, 1'b0, 1'b1, RESET_NS);
      transfer_under_reset(1, offset, 1'b0, 1'b1, RESET_NS);
      if (offset % 3 == 0) transfer_under_reset(2 + (offset / 3) % 2, offset, 1'b0, 1'b1, RESET_NS);
    end
    wait_status(2, 40_000, "frames after the cfg resets");
    $display("cfg reset sweep: %0d transfers repeated after a reset", cfg_interrupted);
    if (cfg_interrupted == 0) report_error("no cfg reset fell inside a transfer");

    source_loop = 1'b0;
    sink_ready_percent = 100;
    wait_drained();
    if (core_reset_count != 0) report_error("a core reset was counted in the cfg reset run");
    check_counters("reset_cfg");
  endtask

  // ==========================================================================
  // Test: reset_both
  // ==========================================================================

  bit register_traffic = 1'b0;
  bit register_traffic_busy = 1'b0;

  // back-to-back register traffic; SCRATCH holds the last write unless a
  // core reset came since that write began
  initial begin
    logic [31:0] written;
    logic [31:0] value;
    int          resets_before;
    forever begin
      wait (register_traffic);
      register_traffic_busy = 1'b1;
      written = cfg_word();
      resets_before = core_reset_count;
      register_write(ADDR_SCRATCH, written);
      register_read(ADDR_ID, value);
      if (value != ID_VALUE) report_error($sformatf("ID read 0x%08h in traffic", value));
      register_read(ADDR_CONTROL, value);
      if (value != CONTROL_RESET) report_error($sformatf("CONTROL read 0x%08h in traffic", value));
      register_read(ADDR_SCRATCH, value);
      if (core_reset_count == resets_before && value != written) begin
        report_error($sformatf("SCRATCH read 0x%08h in traffic, written 0x%08h", value, written));
      end
      if (core_reset_count != resets_before && value != written && value != 32'd0) begin
        report_error($sformatf("SCRATCH read 0x%08h across a reset, written 0x%08h", value, written));
      end
      register_traffic_busy = 1'b0;
    end
  end

  task automatic test_reset_both();
    watchdog_cycles = 120_000;
    load_quick_frames();
    source_loop = 1'b1;
    sink_ready_percent = 85;
    source_gap_percent = 10;
    power_on_reset();
    wait_status(1, 40_000, "first frame");

    // Accesses follow each other with no gap, so one goes out in the
    // first cfg cycle after the reset, as llr beats do on the core side.
    cfg_delay_most = 0;
    register_traffic = 1'b1;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(100 + test_random(2500));
      #(DRIVE_NS + real'(test_random(9)));
      both_reset_pulse(RESET_NS);
      wait_status(1, 40_000, "frames after both resets");
    end
    register_traffic = 1'b0;
    wait (!register_traffic_busy);
    cfg_wait_idle();
    cfg_delay_most = 2;

    // one transfer sweep with both resets
    for (int offset = 0; offset <= 60; offset += 6) begin
      transfer_under_reset(offset % 2, offset, 1'b1, 1'b1, RESET_NS);
    end

    source_loop = 1'b0;
    sink_ready_percent = 100;
    wait_drained();
    check_counters("reset_both");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each test runs in a process of its own, so no test is expanded twice.
  // Flags that start processes are set at their declaration, because gate
  // simulation fills every other bench variable at random.
  bit bench_ready = 1'b0;
  bit test_known;

  initial begin
    bench_init();
    load_cases();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 13.333;
    $display("test %s, core_clk %0.3f ns, cfg_clk %0.1f ns", test_name, core_period_ns, CFG_PERIOD_NS);
    test_known = test_name inside {"workload", "convergence", "search", "search1", "search2", "search3",
                                   "exhausted", "backpressure", "registers", "reset_core", "reset_cfg",
                                   "reset_both", "malformed"};
    bench_ready = 1'b1;
    if (!test_known) begin
      report_error($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "convergence") begin
      test_cases("convergence", "case1_root", 150_000);
      finish_run();
    end
  end

  initial begin
    string  names [3];
    longint cycles;
    wait (bench_ready);
    names = '{"", "", ""};
    cycles = 0;
    case (test_name)
      "search":    begin names = '{"search1", "search2", "search3"}; cycles = 300_000; end
      "search1":   begin names[0] = "search1"; cycles = 40_000; end
      "search2":   begin names[0] = "search2"; cycles = 140_000; end
      "search3":   begin names[0] = "search3"; cycles = 70_000; end
      "exhausted": begin names[0] = "exhausted"; cycles = 160_000; end
      default:     ;
    endcase
    if (names[0] != "") begin
      test_search(names[0], names[1], names[2], cycles);
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

endmodule
