// ============================================================================
// tb_register_port.sv  Register port crossing, traffic and reset testbench
// ============================================================================

`timescale 1ns/1fs

module tb_register_port;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real CFG_PERIOD  = 80.0;
  localparam real CORE_PERIOD = 13.333;

  int  seed;
  real reset_length;
  int  traffic_count;
  int  offset_count;
  real offset_step;
  int  kinds;
  int  errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_ns=%f", reset_length)) reset_length = 320.0;
    if (!$value$plusargs("traffic=%d", traffic_count)) traffic_count = 3000;
    if (!$value$plusargs("offsets=%d", offset_count)) offset_count = 80;
    if (!$value$plusargs("offset_step=%f", offset_step)) offset_step = 11.7;
    if (!$value$plusargs("kinds=%d", kinds)) kinds = 7;
    errors = 0;
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // The core clock starts at an irrational offset, and the period ratio of
  // 6.00015 sweeps the phase slowly through the run.
  logic cfg_clk;
  logic core_clk;
  logic cfg_rst_n;
  logic core_rst_n;

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    core_clk = 1'b0;
    #(3.14159265 + 0.1 * (seed % 97));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (cfg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        cfg_req;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request;
  logic        held_we;
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  logic        status_sent;
  logic [31:0] status_word;
  logic [9:0]  iteration_cycles;
  logic        frame_received;
  logic        state_busy;
  logic        state_search;
  logic        input_held;
  logic [5:0]  ctrl_max_iterations;
  logic        ctrl_early_stop;
  logic        ctrl_search_enable;

  cfg_port u_port (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_sync_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (request),
    .held_we     (held_we),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  register_bank u_bank (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .request             (request),
    .held_we             (held_we),
    .held_addr           (held_addr),
    .held_wdata          (held_wdata),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .status_sent         (status_sent),
    .status_word         (status_word),
    .iteration_cycles    (iteration_cycles),
    .frame_received      (frame_received),
    .state_busy          (state_busy),
    .state_search        (state_search),
    .input_held          (input_held),
    .ctrl_max_iterations (ctrl_max_iterations),
    .ctrl_early_stop     (ctrl_early_stop),
    .ctrl_search_enable  (ctrl_search_enable)
  );

  // --------------------------------------------------------------------------
  // Event source
  // --------------------------------------------------------------------------

  bit events_on;

  initial begin
    events_on = 1'b1;
    status_sent = 1'b0;
    status_word = 32'd0;
    iteration_cycles = 10'd0;
    frame_received = 1'b0;
    state_busy = 1'b0;
    state_search = 1'b0;
    input_held = 1'b0;
  end

  always @(posedge core_clk) begin
    #(1.0);
    frame_received <= events_on && ($urandom % 16 == 0);
    status_sent <= events_on && ($urandom % 16 == 0);
    status_word <= $urandom;
    if ($urandom % 64 == 0) iteration_cycles <= 10'($urandom);
    if ($urandom % 32 == 0) state_busy <= 1'($urandom);
    if ($urandom % 32 == 0) state_search <= 1'($urandom);
    if ($urandom % 32 == 0) input_held <= 1'($urandom);
  end

  // --------------------------------------------------------------------------
  // Reference registers
  // --------------------------------------------------------------------------

  logic [31:0] ref_regs [0:10];
  logic [31:0] last_read_value;
  bit          cur_we;
  logic [5:0]  cur_addr;
  logic [31:0] cur_wdata;
  int          accesses_in_request;
  int          core_resets_in_request;
  int          access_total;

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return 32'h4C445043;
      1: return 32'h00000314;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] ref_read(input logic [5:0] addr);
    case (addr)
      6'h02: return {29'd0, input_held, state_search, state_busy};
      6'h09: return {22'd0, iteration_cycles};
      6'h0B: return 32'h0000_0200;
      default: return (addr <= 6'h0A) ? ref_regs[addr[3:0]] : 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] dut_reg(input int index);
    case (index)
      0: return 32'h4C445043;
      1: return {22'd0, ctrl_search_enable, ctrl_early_stop, 2'd0, ctrl_max_iterations};
      3: return {u_bank.counter_high[0] + 16'(u_bank.counter_carry[0]), u_bank.counter_low[0]};
      4: return {u_bank.counter_high[1] + 16'(u_bank.counter_carry[1]), u_bank.counter_low[1]};
      5: return {u_bank.counter_high[2] + 16'(u_bank.counter_carry[2]), u_bank.counter_low[2]};
      6: return {u_bank.counter_high[3] + 16'(u_bank.counter_carry[3]), u_bank.counter_low[3]};
      7: return {u_bank.counter_high[4] + 16'(u_bank.counter_carry[4]), u_bank.counter_low[4]};
      8: return u_bank.last_status;
      10: return u_bank.scratch;
      default: return 32'd0;
    endcase
  endfunction

  initial begin
    for (int i = 0; i <= 10; i++) ref_regs[i] = reset_value(i);
  end

  always @(negedge core_rst_sync_n) begin
    for (int i = 0; i <= 10; i++) ref_regs[i] = reset_value(i);
  end

  // Values before the edge are what the design acts on at the edge.
  always @(posedge core_clk) begin
    logic        write;
    logic        read;
    logic [31:0] event_bits;
    write = u_bank.write;
    read = u_bank.read;
    if (!core_rst_sync_n) begin
      for (int i = 0; i <= 10; i++) ref_regs[i] = reset_value(i);
    end else begin
      if (u_bank.access) begin
        access_total++;
        if (accesses_in_request > 0 && ack_may_be_seen && !held_we
            && $realtime - 2.0 * CORE_PERIOD < possible_catch + 2.0 * CFG_PERIOD + 1.0) begin
          $display("ERROR %0t: read repeated %0.1f ns after a possible acknowledge catch (core reset %0.1f ns ago)",
                   $realtime, $realtime - possible_catch, $realtime - core_reset_start);
          errors++;
        end
        accesses_in_request++;
        if (accesses_in_request > 1 + core_resets_in_request) begin
          $display("ERROR %0t: access %0d for one request level", $realtime, accesses_in_request);
          errors++;
        end
        if (held_we !== cur_we || held_addr !== cur_addr || (cur_we && held_wdata !== cur_wdata)) begin
          $display("ERROR %0t: access we=%0b addr=%0h data=%08h, transfer we=%0b addr=%0h data=%08h",
                   $realtime, held_we, held_addr, held_wdata, cur_we, cur_addr, cur_wdata);
          errors++;
        end
      end
      if (read) last_read_value = ref_read(held_addr);
      event_bits = 32'd0;
      event_bits[3] = frame_received;
      event_bits[4] = status_sent & status_word[0];
      event_bits[5] = status_sent & ~status_word[0] & ~status_word[1];
      event_bits[6] = status_sent & status_word[1];
      event_bits[7] = status_sent & status_word[0] & (status_word[10:9] != 2'd0);
      if (write && held_addr == 6'h01) ref_regs[1] = held_wdata & 32'h0000033F;
      for (int i = 3; i <= 7; i++) begin
        ref_regs[i] = ((write && held_addr == 6'(i)) ? held_wdata : ref_regs[i]) + 32'(event_bits[i]);
      end
      if (status_sent) ref_regs[8] = status_word;
      if (write && held_addr == 6'h0A) ref_regs[10] = held_wdata;
    end
  end

  // off while a reset order case holds registers at their reset values
  bit compare_on;

  initial compare_on = 1'b1;

  always @(negedge core_clk) begin
    if (compare_on) for (int i = 0; i <= 10; i++) begin
      if (i == 2 || i == 9) continue;
      if (dut_reg(i) !== ref_regs[i]) begin
        $display("ERROR %0t: register %0h is %08h, expected %08h", $realtime, i, dut_reg(i), ref_regs[i]);
        errors++;
      end
    end
  end

  realtime request_rose;

  always @(posedge request) begin
    request_rose = $realtime;
    accesses_in_request = 0;
    core_resets_in_request = 0;
    ack_may_be_seen = 0;
    ack_caught = 0;
  end

  always @(negedge core_rst_n) begin
    core_resets_in_request++;
  end

  // --------------------------------------------------------------------------
  // Crossing monitors
  // --------------------------------------------------------------------------

  // The held request must be settled at every core access, and the core read
  // data at every cfg capture. A change close to the sampling edge is exactly
  // the corruption a too-short reset would cause.
  realtime held_changed;
  realtime read_changed;
  realtime last_access;
  realtime last_capture;
  int      capture_total;

  initial begin
    held_changed = 0;
    read_changed = 0;
    last_access = -1000;
    last_capture = -1000;
  end

  always @(held_we or held_addr or held_wdata) begin
    held_changed = $realtime;
    if ($realtime - last_access < 1.0) begin
      $display("ERROR %0t: held request changed %0.3f ns after a core access", $realtime, $realtime - last_access);
      errors++;
    end
  end

  always @(read_data) begin
    read_changed = $realtime;
    if ($realtime - last_capture < 1.0) begin
      $display("ERROR %0t: read data changed %0.3f ns after a cfg capture", $realtime, $realtime - last_capture);
      errors++;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && u_bank.access) begin
      last_access = $realtime;
      if ($realtime - held_changed < CORE_PERIOD) begin
        $display("ERROR %0t: core access %0.3f ns after the held request changed", $realtime, $realtime - held_changed);
        errors++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_sync_n && u_port.finish && !held_we) begin
      last_capture = $realtime;
      capture_total++;
      if ($realtime - read_changed < CFG_PERIOD / 2.0) begin
        $display("ERROR %0t: cfg capture %0.3f ns after the read data changed", $realtime, $realtime - read_changed);
        errors++;
      end
    end
  end

  // Any acknowledge level at or within 1 ns of a cfg_clk edge may have been
  // caught by the synchronizer, metastable or not. The latest such edge up to
  // the first certain catch bounds when the cfg side lowers its request (two
  // periods later), and a repeated read must not sample the request before.
  bit      ack_may_be_seen;
  bit      ack_caught;
  realtime ack_changed;
  realtime cfg_edge_time;
  realtime possible_catch;

  initial begin
    ack_may_be_seen = 0;
    ack_caught = 0;
    ack_changed = -1000;
    cfg_edge_time = -1000;
    possible_catch = -1000;
  end

  always @(acknowledge) begin
    ack_changed = $realtime;
    if ($realtime - cfg_edge_time < 1.0 && !ack_caught) begin
      ack_may_be_seen = 1;
      possible_catch = cfg_edge_time;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    if (!ack_caught && (acknowledge === 1'b1 || $realtime - ack_changed < 1.0)) begin
      ack_may_be_seen = 1;
      possible_catch = $realtime;
      if ($realtime - ack_changed >= 1.0) ack_caught = 1;
    end
  end

  // cfg side idle while its reset is applied
  always @(negedge cfg_clk) begin
    if (!cfg_rst_sync_n && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0 || request !== 1'b0)) begin
      $display("ERROR %0t: cfg side not idle in reset", $realtime);
      errors++;
    end
  end

  // An acknowledge may rise during a core reset only for an access made just
  // before that reset, so within three cfg_clk periods of its start.
  realtime core_reset_start;
  int      late_acks;

  initial core_reset_start = -1.0e9;

  always @(negedge core_rst_n) core_reset_start = $realtime;

  always @(posedge cfg_ack) begin
    if (!core_rst_sync_n && $realtime - core_reset_start > 3.0 * CFG_PERIOD + 1.0) begin
      $display("ERROR %0t: cfg_ack rose %0.3f ns into a core reset", $realtime, $realtime - core_reset_start);
      errors++;
    end
    if (!core_rst_sync_n) late_acks++;
  end

  // cfg_ack rises at the fourth cfg_clk edge after the edge that first
  // samples cfg_req high, or at the fifth when that edge is the first after
  // the port's reset ends, since the port then waits for its acknowledge
  // synchronizer. Transfers that a reset of either side meets are not timed.
  int port_edges;
  int sample_edge;
  bit sampled;
  bit reset_met;
  int timed_transfers;
  int timed_after_reset;

  initial begin
    port_edges = 0;
    sampled = 0;
    reset_met = 0;
    timed_transfers = 0;
    timed_after_reset = 0;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      port_edges = 0;
      sampled = 0;
    end else begin
      port_edges++;
      if (!sampled && cfg_req && !cfg_ack) begin
        sampled = 1;
        sample_edge = port_edges;
        reset_met = !core_rst_sync_n;
      end
    end
  end

  always @(posedge core_clk) begin
    if (sampled && !core_rst_sync_n) reset_met = 1;
  end

  always @(negedge core_rst_n) begin
    if (sampled) reset_met = 1;
  end

  always @(posedge cfg_ack) begin
    if (sampled && !reset_met) begin
      if (port_edges - sample_edge != ((sample_edge == 1) ? 5 : 4)) begin
        $display("ERROR %0t: cfg_ack at edge %0d after the edge that sampled cfg_req (edge %0d after the cfg reset)",
                 $realtime, port_edges - sample_edge, sample_edge);
        errors++;
      end
      timed_transfers++;
      if (sample_edge == 1) timed_after_reset++;
    end
    sampled = 0;
  end

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  int      latency_min;
  int      latency_max;
  int      retries;
  realtime transfer_start;

  initial begin
    latency_min = 1000;
    latency_max = 0;
    retries = 0;
  end

  task automatic drive_delay();
    #(1.0 + real'($urandom % 2900) / 100.0);
  endtask

  task automatic wait_cfg_edges(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // One transfer from the controller's side, repeated after a cfg reset until
  // it is acknowledged.
  task automatic transfer(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit immediate);
    bit done;
    int cycles;
    int waited;
    done = 0;
    cur_we = we;
    cur_addr = addr;
    cur_wdata = wdata;
    while (!done) begin
      // wait for a live, idle port
      waited = 0;
      while (!cfg_rst_n || cfg_ack) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > 20000) begin
          $fatal(1, "FAIL %0t: port never idle", $realtime);
        end
      end
      if (waited > 0) begin
        // the synchronizer releases at the second edge after cfg_rst_n rises
        wait_cfg_edges(1);
        if (!immediate) wait_cfg_edges($urandom % 3);
      end
      if (!immediate) wait_cfg_edges($urandom % 3);
      drive_delay();
      cfg_we = we;
      cfg_addr = addr;
      cfg_wdata = we ? wdata : 32'($urandom);
      cfg_req = 1'b1;
      transfer_start = $realtime;
      cycles = 0;
      forever begin
        @(posedge cfg_clk);
        cycles++;
        if (!cfg_rst_n) break;
        if (cfg_ack) begin
          rdata = cfg_rdata;
          done = 1;
          break;
        end
        if (cycles > 400) begin
          $fatal(1, "FAIL %0t: transfer to %0h not acknowledged", $realtime, addr);
        end
      end
      if (done) begin
        if (cycles < latency_min) latency_min = cycles;
        if (cycles > latency_max && cfg_rst_n && core_rst_n && cycles < 40) latency_max = cycles;
        wait_cfg_edges($urandom % 3);
      end else begin
        retries++;
      end
      drive_delay();
      cfg_req = 1'b0;
      if ($urandom % 2 == 0) begin
        cfg_we = 1'($urandom);
        cfg_addr = 6'($urandom);
        cfg_wdata = $urandom;
      end
    end
    // acknowledge falls before the next request
    cycles = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 400) begin
        $fatal(1, "FAIL %0t: cfg_ack stuck high", $realtime);
      end
    end
  endtask

  task automatic checked_read(input logic [5:0] addr);
    logic [31:0] value;
    transfer(1'b0, addr, 32'd0, value, 1'b0);
    if (value !== last_read_value) begin
      $display("ERROR %0t: read of %0h returned %08h, core read %08h", $realtime, addr, value, last_read_value);
      errors++;
    end
  endtask

  // values next to the carry out of each counter half
  function automatic logic [31:0] random_data();
    case ($urandom % 8)
      0: return 32'hFFFFFFFF;
      1: return 32'h0000FFFF;
      2: return 32'hFFFFFFFE;
      3: return 32'h0001FFFF;
      default: return $urandom;
    endcase
  endfunction

  task automatic random_transfer(input bit immediate);
    logic [5:0]  addr;
    logic [31:0] value;
    bit          we;
    addr = ($urandom % 8 == 0) ? 6'($urandom) : 6'($urandom % 11);
    we = 1'($urandom);
    if (we) begin
      transfer(1'b1, addr, random_data(), value, immediate);
    end else begin
      transfer(1'b0, addr, 32'd0, value, immediate);
      if (value !== last_read_value) begin
        $display("ERROR %0t: read of %0h returned %08h, core read %08h", $realtime, addr, value, last_read_value);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset cases
  // --------------------------------------------------------------------------

  // kind 0: core reset alone, 1: cfg reset alone, 2: both together
  task automatic pulse_reset(input int kind, input real delay);
    #(delay);
    if (kind != 1) core_rst_n = 1'b0;
    if (kind != 0) cfg_rst_n = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_case(input int kind, input int offset_index, input bit we);
    logic [5:0]  addr;
    logic [31:0] value;
    real         delay;

    // random start state
    for (int i = 0; i < 3; i++) begin
      transfer(1'b1, 6'(1 + $urandom % 10), random_data(), value, 1'b0);
    end

    addr = 6'($urandom % 11);
    delay = offset_index * offset_step + real'($urandom % 1000) / 1000.0;
    fork
      begin
        @(posedge cfg_req);
        pulse_reset(kind, delay);
      end
      begin
        transfer(we, addr, random_data(), value, 1'b0);
        if (!we && value !== last_read_value) begin
          $display("ERROR %0t: read of %0h returned %08h, core read %08h", $realtime, addr, value, last_read_value);
          errors++;
        end
      end
    join

    // first access after the reset ends
    wait (core_rst_n && cfg_rst_n);
    if (kind == 0) begin
      wait_cfg_edges(1);
      random_transfer(1'b0);
    end else begin
      random_transfer(1'b1);
    end
    for (int i = 0; i <= 10; i++) checked_read(6'(i));
  endtask

  // --------------------------------------------------------------------------
  // Reset order cases
  // --------------------------------------------------------------------------

  // In simulation a reset clears every flop at one instant, while in the
  // layout it reaches them through a tree with skew. Here a group of flops
  // is forced to its reset value one clock edge before the reset reaches the
  // rest, and the flops without reset that the other clock captures must not
  // load in between.
  int order_cases;

  initial order_cases = 0;

  // Core reset during a read of FRAMES_ACCEPTED, after the cfg side has
  // caught the acknowledge. early_group 0 clears the acknowledge and the
  // counters first, 1 the request synchronizer first.
  task automatic core_order_case(input int early_group, input int edge_delay);
    logic [31:0] value;
    logic [31:0] expected;
    int          cycles;

    expected = 32'h5A00_0000 | 32'($urandom % 32'h00FF_FFFF) | 32'h1;
    events_on = 1'b0;
    transfer(1'b1, 6'h04, expected, value, 1'b0);
    wait_cfg_edges(2);

    drive_delay();
    cur_we = 1'b0;
    cur_addr = 6'h04;
    cfg_we = 1'b0;
    cfg_addr = 6'h04;
    cfg_req = 1'b1;
    @(posedge acknowledge);
    @(posedge cfg_clk);
    repeat (edge_delay) @(posedge core_clk);
    @(negedge core_clk);
    if (read_data !== expected) begin
      $display("ERROR %0t: read_data %08h before the reset, expected %08h", $realtime, read_data, expected);
      errors++;
    end

    compare_on = 1'b0;
    if (early_group == 0) begin
      force u_bank.acknowledge = 1'b0;
      force u_bank.counter_low = '0;
      force u_bank.counter_high = '0;
      force u_bank.counter_carry = '0;
    end else begin
      force u_bank.request_seen = 1'b0;
    end
    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    #(1.0);
    release u_bank.acknowledge;
    release u_bank.counter_low;
    release u_bank.counter_high;
    release u_bank.counter_carry;
    release u_bank.request_seen;
    @(negedge core_clk);
    compare_on = 1'b1;

    cycles = 0;
    while (!cfg_ack) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 20) begin
        $fatal(1, "FAIL %0t: read across the core reset not acknowledged", $realtime);
      end
    end
    value = cfg_rdata;
    if (read_data !== expected || value !== expected) begin
      $display("ERROR %0t: read across a core reset (group %0d first): read_data %08h, cfg_rdata %08h, expected %08h",
               $realtime, early_group, read_data, value, expected);
      errors++;
    end

    drive_delay();
    cfg_req = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    while (cfg_ack) @(posedge cfg_clk);
    wait_cfg_edges(2);
    events_on = 1'b1;
    order_cases++;
  endtask

  // cfg reset while the core side holds the request, with the controller
  // changing its address and data as its own reset begins. The reset reaches
  // the request and acknowledge levels one cfg_clk edge before the rest, and
  // the held request must not load until the reset ends.
  task automatic cfg_order_case(input bit we);
    logic [5:0]  held_addr_before;
    logic [31:0] held_wdata_before;
    bit          held_we_before;
    realtime     reset_end;
    logic [31:0] value;

    drive_delay();
    cur_we = we;
    cur_addr = 6'h0A;
    cur_wdata = 32'hC0DE_0000 | 32'($urandom % 16'hFFFF);
    cfg_we = we;
    cfg_addr = 6'h0A;
    cfg_wdata = cur_wdata;
    cfg_req = 1'b1;
    @(posedge request);
    #(5.0);
    cfg_we = ~we;
    cfg_addr = 6'h01;
    cfg_wdata = ~cur_wdata;
    @(posedge cfg_clk);
    #(5.0);
    held_we_before = held_we;
    held_addr_before = held_addr;
    held_wdata_before = held_wdata;

    force u_port.request = 1'b0;
    force u_port.cfg_ack = 1'b0;
    @(posedge cfg_clk);
    #(5.0);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    #(1.0);
    release u_port.request;
    release u_port.cfg_ack;
    reset_end = $realtime + reset_length;
    while ($realtime < reset_end) begin
      if (held_we !== held_we_before || held_addr !== held_addr_before || held_wdata !== held_wdata_before) begin
        $display("ERROR %0t: held request loaded in a cfg reset: we=%0b addr=%0h data=%08h, was we=%0b addr=%0h data=%08h",
                 $realtime, held_we, held_addr, held_wdata, held_we_before, held_addr_before, held_wdata_before);
        errors++;
        break;
      end
      #(1.0);
    end
    #(reset_end - $realtime);
    cfg_rst_n = 1'b1;
    wait_cfg_edges(3);

    // the controller repeats the write it saw no acknowledge for
    if (we) begin
      transfer(1'b1, 6'h0A, cur_wdata, value, 1'b0);
    end
    checked_read(6'h0A);
    order_cases++;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 6'd0;
    cfg_wdata = 32'd0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    accesses_in_request = 0;
    core_resets_in_request = 0;
    access_total = 0;
    capture_total = 0;
    late_acks = 0;
    #(reset_length);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cfg_edges(1);

    // access in the first cycle after both resets
    random_transfer(1'b1);

    // whole map, unused addresses included
    for (int i = 0; i < 64; i++) begin
      checked_read(6'(i));
    end

    // random traffic with events
    for (int i = 0; i < traffic_count; i++) begin
      random_transfer(1'b0);
    end
    $display("traffic: %0d transfers, latency %0d to %0d cfg_clk cycles from cfg_req to cfg_ack seen",
             traffic_count, latency_min, latency_max);

    // each reset in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      if (!kinds[kind]) continue;
      for (int k = 0; k < offset_count; k++) begin
        reset_case(kind, k, 1'b0);
        reset_case(kind, k, 1'b1);
      end
    end
    $display("reset cases: %0d at %0.1f ns, %0d retries, %0d acknowledges during a core reset",
             3 * offset_count * 2, reset_length, retries, late_acks);
    $display("core accesses %0d, cfg read captures %0d", access_total, capture_total);

    // reset reaching one group of flops an edge before the rest
    for (int edge_delay = 0; edge_delay < 4; edge_delay++) begin
      core_order_case(0, edge_delay);
      core_order_case(1, edge_delay);
    end
    cfg_order_case(1'b0);
    cfg_order_case(1'b1);
    $display("reset order cases: %0d", order_cases);
    $display("timed transfers: %0d, %0d of them sampled at the first edge after a cfg reset",
             timed_transfers, timed_after_reset);
    if (timed_transfers < traffic_count || timed_after_reset == 0) begin
      $display("ERROR: too few timed transfers");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_register_port seed %0d", seed);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_register_port seed %0d: %0d errors", seed, errors);
    end
  end

  // watchdog
  initial begin
    #(50_000_000.0);
    $fatal(1, "FAIL tb_register_port: watchdog");
  end

endmodule
