// ============================================================================
// layer_engine_model.sv  Behavioural layer engine for frame engine benches
// ============================================================================

`timescale 1ns/1ps

// Each run is computed at its start and run_done follows after the cycle
// count of the pipelined engine, so the frame side sees realistic spacing.
module layer_engine_model #(
  parameter int ITERATION_CYCLES = 516,
  parameter int RUN_OVERHEAD     = 24,
  parameter int SYNDROME_CYCLES  = 500
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_start,
  input  logic         run_syndrome,
  input  logic [5:0]   run_iterations,
  input  logic         run_fresh,
  input  logic         run_early_stop,
  output logic         run_busy,
  output logic         run_done,
  output logic         run_proven,
  output logic [5:0]   run_iterations_done,
  output logic [9:0]   iteration_cycles,
  output logic [10:0]  unsat_count,
  output logic [4:0]   unsat_entries,
  output logic [111:0] unsat_layer,
  output logic [63:0]  unsat_lane,
  input  logic         post_rd_en,
  input  logic [7:0]   post_rd_addr,
  output logic [127:0] post_rd_data,
  input  logic         post_wr_en,
  input  logic [7:0]   post_wr_addr,
  input  logic [127:0] post_wr_data
);

  // --------------------------------------------------------------------------
  // Schedule table
  // --------------------------------------------------------------------------

  logic [6:0] rom_layer = '0;
  logic [2:0] rom_edge = '0;
  logic [7:0] rom_word;
  logic [3:0] rom_rotation;
  logic       rom_degree6;

  schedule_rom u_table (
    .layer       (rom_layer),
    .edge_index  (rom_edge),
    .word        (rom_word),
    .rotation    (rom_rotation),
    .degree6     (rom_degree6),
    .gap         (),
    .cstate_base ()
  );

  int degree [0:95];
  int edge_word [0:95][0:5];
  int edge_rotation [0:95][0:5];

  initial begin
    for (int layer = 0; layer < 96; layer++) begin
      for (int e = 0; e < 6; e++) begin
        rom_layer = 7'(layer);
        rom_edge = 3'(e);
        #0.001;
        edge_word[layer][e] = rom_word;
        edge_rotation[layer][e] = rom_rotation;
        if (e == 0) begin
          degree[layer] = rom_degree6 ? 6 : 3;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Posterior memory and check state
  // --------------------------------------------------------------------------

  logic [127:0] mem [0:255];
  logic [127:0] stage;
  int           min1 [0:95][0:15];
  int           min2 [0:95][0:15];
  int           index [0:95][0:15];
  logic         sign [0:95][0:15][0:5];

  always @(posedge clk) begin
    if (post_rd_en) begin
      stage <= mem[post_rd_addr];
    end
    post_rd_data <= stage;
    if (post_wr_en) begin
      mem[post_wr_addr] <= post_wr_data;
    end
  end

  function automatic int get(int word, int lane);
    return int'($signed(mem[word][8 * lane +: 8]));
  endfunction

  function automatic void put(int word, int lane, int value);
    mem[word][8 * lane +: 8] = 8'(value);
  endfunction

  function automatic int sat8(int value);
    return (value > 127) ? 127 : ((value < -127) ? -127 : value);
  endfunction

  // --------------------------------------------------------------------------
  // Decoding and syndrome pass
  // --------------------------------------------------------------------------

  int iterations_run;
  bit proven_last;

  task automatic decode(int iterations, bit fresh, bit early_stop);
    int p [0:5];
    int q [0:5];
    int m [0:5];
    int word [0:5];
    int lane_of [0:5];
    int r_old;
    int r_new;
    int low1;
    int low2;
    int low_index;
    bit product;
    bit old_product;
    bit parity;
    bit change;
    bit clean;
    int d;
    iterations_run = 0;
    proven_last = 0;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      clean = 1;
      for (int layer = 0; layer < 96; layer++) begin
        d = degree[layer];
        for (int lane = 0; lane < 16; lane++) begin
          old_product = 0;
          for (int e = 0; e < d; e++) begin
            old_product ^= sign[layer][lane][e];
          end
          for (int e = 0; e < d; e++) begin
            word[e] = edge_word[layer][e];
            lane_of[e] = (edge_rotation[layer][e] + lane) % 16;
            p[e] = get(word[e], lane_of[e]);
            if (fresh && iteration == 0) begin
              r_old = 0;
            end else begin
              r_old = (e == index[layer][lane]) ? min2[layer][lane] : min1[layer][lane];
              if (old_product ^ sign[layer][lane][e]) begin
                r_old = -r_old;
              end
            end
            q[e] = sat8(p[e] - r_old);
            m[e] = (q[e] < 0) ? -q[e] : q[e];
            if (m[e] > 31) begin
              m[e] = 31;
            end
          end
          low1 = 32;
          low_index = 0;
          for (int e = 0; e < d; e++) begin
            if (m[e] < low1) begin
              low1 = m[e];
              low_index = e;
            end
          end
          low2 = 32;
          product = 0;
          for (int e = 0; e < d; e++) begin
            if (e != low_index && m[e] < low2) begin
              low2 = m[e];
            end
            product ^= (q[e] < 0);
          end
          parity = 0;
          change = 0;
          for (int e = 0; e < d; e++) begin
            r_new = (e == low_index) ? low2 : low1;
            if (product ^ (q[e] < 0)) begin
              r_new = -r_new;
            end
            sign[layer][lane][e] = (q[e] < 0);
            put(word[e], lane_of[e], sat8(q[e] + r_new));
            parity ^= (sat8(q[e] + r_new) < 0);
            change |= ((sat8(q[e] + r_new) < 0) != (p[e] < 0));
          end
          min1[layer][lane] = low1;
          min2[layer][lane] = low2;
          index[layer][lane] = low_index;
          if (parity || change) begin
            clean = 0;
          end
        end
      end
      iterations_run = iteration + 1;
      proven_last = clean;
      if (early_stop && clean) begin
        break;
      end
    end
  endtask

  task automatic syndrome();
    bit parity;
    int count;
    int listed;
    count = 0;
    listed = 0;
    unsat_layer = '0;
    unsat_lane = '0;
    for (int layer = 0; layer < 96; layer++) begin
      for (int lane = 0; lane < 16; lane++) begin
        parity = 0;
        for (int e = 0; e < degree[layer]; e++) begin
          parity ^= (get(edge_word[layer][e], (edge_rotation[layer][e] + lane) % 16) < 0);
        end
        if (parity) begin
          if (listed < 16) begin
            unsat_layer[7 * listed +: 7] = 7'(layer);
            unsat_lane[4 * listed +: 4] = 4'(lane);
            listed++;
          end
          count++;
        end
      end
    end
    unsat_count = 11'(count);
    unsat_entries = 5'(listed);
  endtask

  // --------------------------------------------------------------------------
  // Run handshake
  // --------------------------------------------------------------------------

  int remaining;
  int runs = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_busy <= 1'b0;
      run_done <= 1'b0;
      run_proven <= 1'b0;
      run_iterations_done <= 6'd0;
      iteration_cycles <= 10'd0;
      remaining = 0;
    end else begin
      run_done <= 1'b0;
      if (run_start) begin
        if (run_busy) begin
          $display("FAIL layer_engine_model: run_start while busy");
        end
        runs++;
        run_busy <= 1'b1;
        if (run_syndrome) begin
          syndrome();
          remaining = SYNDROME_CYCLES;
        end else begin
          if (!run_fresh || run_iterations == 6'd0) begin
            $display("FAIL layer_engine_model: run not fresh or without iterations");
          end
          decode(int'(run_iterations), run_fresh, run_early_stop);
          remaining = RUN_OVERHEAD + iterations_run * ITERATION_CYCLES;
          iteration_cycles <= 10'(ITERATION_CYCLES);
        end
      end else if (run_busy) begin
        remaining--;
        if (remaining == 0) begin
          run_busy <= 1'b0;
          run_done <= 1'b1;
          run_proven <= proven_last;
          run_iterations_done <= 6'(iterations_run);
        end
      end
    end
  end

endmodule
