// ============================================================================
// tb_check_lane.sv  Unit bench of one check lane against the min-sum rule
// ============================================================================

`timescale 1ns/1ps

module tb_check_lane;

  localparam int LAYERS = 400;
  localparam int CYCLES = LAYERS * 12 + 64;

  logic       clk = 1'b0;
  logic [7:0] posterior = '0;
  logic [5:0] message_old = '0;
  logic       accumulate = 1'b0;
  logic       accumulate_first = 1'b0;
  logic [2:0] accumulate_edge = '0;
  logic       accumulate_last = 1'b0;
  logic       operand_degree6 = 1'b0;
  logic [2:0] update_edge = '0;
  logic       result_valid = 1'b0;
  logic       result_first = 1'b0;
  logic [4:0] state_min1;
  logic [4:0] state_min2;
  logic [2:0] state_index;
  logic [5:0] state_signs;
  logic       state_parity;
  logic [7:0] posterior_new;
  logic       check_parity;
  logic       sign_change;

  always #5 clk = ~clk;

  check_lane u_dut (
    .clk             (clk),
    .posterior       (posterior),
    .message_old     (message_old),
    .accumulate       (accumulate),
    .accumulate_first (accumulate_first),
    .accumulate_edge (accumulate_edge),
    .accumulate_last (accumulate_last),
    .operand_degree6  (operand_degree6),
    .update_edge     (update_edge),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .state_min1      (state_min1),
    .state_min2      (state_min2),
    .state_index     (state_index),
    .state_signs     (state_signs),
    .state_parity    (state_parity),
    .posterior_new   (posterior_new),
    .check_parity    (check_parity),
    .sign_change     (sign_change)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  function automatic int sat8(int value);
    return value > 127 ? 127 : (value < -127 ? -127 : value);
  endfunction

  int degree      [LAYERS];
  int start       [LAYERS];
  int p_old       [LAYERS][6];
  int r_old       [LAYERS][6];
  int p_new       [LAYERS][6];
  int min1        [LAYERS];
  int min2        [LAYERS];
  int index       [LAYERS];
  int signs       [LAYERS];
  int parity      [LAYERS];
  int layer_check [LAYERS];
  int layer_flip  [LAYERS];

  function automatic int random_posterior();
    int pick;
    pick = $urandom_range(9);
    if (pick == 0) return 127;
    if (pick == 1) return -127;
    if (pick == 2) return $urandom_range(6) - 3;
    return $urandom_range(254) - 127;
  endfunction

  task automatic make_layer(int l);
    int q [6];
    int m [6];
    int magnitude;
    degree[l] = ($urandom_range(2) == 0) ? 3 : 6;
    for (int e = 0; e < degree[l]; e++) begin
      p_old[l][e] = random_posterior();
      r_old[l][e] = ($urandom_range(3) == 0) ? 0 : $urandom_range(62) - 31;
      q[e] = sat8(p_old[l][e] - r_old[l][e]);
      m[e] = (q[e] < 0 ? -q[e] : q[e]);
      if (m[e] > 31) m[e] = 31;
    end
    min1[l] = 32;
    index[l] = 0;
    for (int e = 0; e < degree[l]; e++) begin
      if (m[e] < min1[l]) begin
        min1[l] = m[e];
        index[l] = e;
      end
    end
    min2[l] = 32;
    for (int e = 0; e < degree[l]; e++) begin
      if (e != index[l] && m[e] < min2[l]) min2[l] = m[e];
    end
    signs[l] = 0;
    parity[l] = 0;
    for (int e = 0; e < degree[l]; e++) begin
      if (q[e] < 0) begin
        signs[l] |= (1 << e);
        parity[l] ^= 1;
      end
    end
    layer_check[l] = 0;
    layer_flip[l] = 0;
    for (int e = 0; e < degree[l]; e++) begin
      magnitude = (e == index[l]) ? min2[l] : min1[l];
      p_new[l][e] = sat8(q[e] + ((parity[l] ^ (q[e] < 0)) ? -magnitude : magnitude));
      layer_check[l] ^= (p_new[l][e] < 0);
      if ((p_new[l][e] < 0) != (p_old[l][e] < 0)) layer_flip[l] = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Schedule, at the engine's stage offsets from the layer start s
  // --------------------------------------------------------------------------

  function automatic int words(int d);
    return d == 6 ? 5 : 4;
  endfunction

  function automatic int max4(int a, int b, int c, int d);
    int value;
    value = a > b ? a : b;
    value = value > c ? value : c;
    return value > d ? value : d;
  endfunction

  int errors = 0;

  initial begin
    for (int l = 0; l < LAYERS; l++) begin
      make_layer(l);
    end
    start[0] = 4;
    for (int l = 1; l < LAYERS; l++) begin
      start[l] = start[l-1] + $urandom_range(2) + max4(degree[l-1], words(degree[l]), 2 * degree[l-1] - degree[l],
                                                       degree[l-1] + words(degree[l-1]) - degree[l]);
    end

    for (int t = 0; t < start[LAYERS-1] + 20; t++) begin
      @(posedge clk);
      #1;
      accumulate = 1'b0;
      result_valid = 1'b0;
      operand_degree6 = 1'b0;
      for (int l = 0; l < LAYERS; l++) begin
        int s;
        int d;
        s = start[l];
        d = degree[l];
        if (t < s || t > s + 2 * d + 3) continue;
        for (int e = 0; e < d; e++) begin
          if (t == s + e + 1) begin
            posterior = 8'(p_old[l][e]);
            message_old = 6'(r_old[l][e]);
          end
          if (t == s + e + 2) begin
            accumulate = 1'b1;
            accumulate_edge = 3'(e);
            accumulate_first = (e == 0);
            accumulate_last = (e == d - 1);
          end
          if (t == s + d + 1 + e) begin
            operand_degree6 = (d == 6);
          end
          if (t == s + d + 2 + e) begin
            update_edge = 3'(e);
          end
          if (t == s + d + 3 + e) begin
            result_valid = 1'b1;
            result_first = (e == 0);
            if ($signed(posterior_new) != p_new[l][e]) begin
              if (errors < 10) $display("FAIL layer %0d edge %0d: P_new %0d, expected %0d", l, e, $signed(posterior_new), p_new[l][e]);
              errors++;
            end
          end
        end
        if (t == s + d + 2) begin
          if (int'(state_min1) != min1[l] || int'(state_min2) != min2[l] || int'(state_index) != index[l]
              || int'(state_signs) != signs[l] || int'(state_parity) != parity[l]) begin
            if (errors < 10) $display("FAIL layer %0d state: %0d %0d %0d %b %0d, expected %0d %0d %0d %b %0d", l,
                                      state_min1, state_min2, state_index, state_signs, state_parity,
                                      min1[l], min2[l], index[l], 6'(signs[l]), parity[l]);
            errors++;
          end
        end
        if (t == s + 2 * d + 3) begin
          if (int'(check_parity) != layer_check[l] || int'(sign_change) != layer_flip[l]) begin
            if (errors < 10) $display("FAIL layer %0d parity %0d change %0d, expected %0d %0d", l, check_parity,
                                      sign_change, layer_check[l], layer_flip[l]);
            errors++;
          end
        end
      end
    end

    if (errors == 0) $display("PASS tb_check_lane (%0d layers)", LAYERS);
    else $display("FAIL tb_check_lane: %0d errors", errors);
    $finish;
  end

endmodule
