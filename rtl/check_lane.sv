// ============================================================================
// check_lane.sv  Min-sum update of one check per layer
// ============================================================================

module check_lane (
  input  logic       clk,

  // R2: rotated posterior and old message
  input  logic [7:0] posterior,
  input  logic [5:0] message_old,

  // R3: accumulation
  input  logic       accumulate,
  input  logic       accumulate_first,
  input  logic [2:0] accumulate_edge,
  input  logic       accumulate_last,

  // W0: new message and posterior, operand taken a cycle ahead
  input  logic       operand_degree6,
  input  logic [2:0] update_edge,

  // W1: parity and sign change
  input  logic       result_valid,
  input  logic       result_first,

  // Check state of the last accumulated layer
  output logic [4:0] state_min1,
  output logic [4:0] state_min2,
  output logic [2:0] state_index,
  output logic [5:0] state_signs,
  output logic       state_parity,

  output logic [7:0] posterior_new,
  output logic       check_parity,
  output logic       sign_change
);

  localparam int         BUFFER_STAGES   = 6;
  localparam logic [4:0] MAGNITUDE_LIMIT = 5'd31;

  function automatic logic [7:0] saturate(input logic [8:0] value);
    if (!value[8] && value[7]) begin
      saturate = 8'h7F;
    end else if (value[8] && (!value[7] || value[6:0] == 7'd0)) begin
      saturate = 8'h81;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // Carry-select 9-bit adder, to keep the R2 and W0 carry chains short
  function automatic logic [8:0] add9(input logic [8:0] a, input logic [8:0] b, input logic carry_in);
    logic [4:0] low;
    logic [4:0] high_carry0;
    logic [4:0] high_carry1;
    low = {1'b0, a[3:0]} + {1'b0, b[3:0]} + {4'd0, carry_in};
    high_carry0 = a[8:4] + b[8:4];
    high_carry1 = a[8:4] + b[8:4] + 5'd1;
    add9 = {low[4] ? high_carry1 : high_carry0, low[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // R2 and message buffer
  // --------------------------------------------------------------------------

  // Stage n holds q of the edge accumulated n cycles ago; the W0 operand
  // register takes stage d - 1.
  logic [7:0] buffer_value [BUFFER_STAGES];
  logic       buffer_sign  [BUFFER_STAGES];
  logic [8:0] difference;

  assign difference = add9({posterior[7], posterior}, ~{{3{message_old[5]}}, message_old}, 1'b1);

  always_ff @(posedge clk) begin
    buffer_value[0] <= saturate(difference);
    buffer_sign[0] <= posterior[7];
    for (int n = 1; n < BUFFER_STAGES; n++) begin
      buffer_value[n] <= buffer_value[n-1];
      buffer_sign[n] <= buffer_sign[n-1];
    end
  end

  // --------------------------------------------------------------------------
  // R3 min, index and sign accumulation
  // --------------------------------------------------------------------------

  logic [7:0] q;
  logic [7:0] absolute;
  logic [4:0] magnitude;
  logic       negative;
  logic       first;

  assign q = buffer_value[0];
  assign absolute = q[7] ? 8'd0 - q : q;
  assign magnitude = (absolute[7:5] != 3'd0) ? MAGNITUDE_LIMIT : absolute[4:0];
  assign negative = q[7];
  assign first = accumulate_first;

  logic [4:0] sum_min1;
  logic [4:0] sum_min2;
  logic [2:0] sum_index;
  logic [5:0] sum_signs;
  logic       sum_parity;

  logic [4:0] next_min1;
  logic [4:0] next_min2;
  logic [2:0] next_index;
  logic [5:0] next_signs;
  logic       next_parity;

  // ties keep the lower edge as the index
  always_comb begin
    if (first) begin
      next_min1 = magnitude;
      next_min2 = MAGNITUDE_LIMIT;
      next_index = 3'd0;
      next_signs = 6'd0;
      next_parity = negative;
    end else begin
      next_min1 = sum_min1;
      next_min2 = sum_min2;
      next_index = sum_index;
      next_signs = sum_signs;
      next_parity = sum_parity ^ negative;
      if (magnitude < sum_min1) begin
        next_min1 = magnitude;
        next_min2 = sum_min1;
        next_index = accumulate_edge;
      end else if (magnitude < sum_min2) begin
        next_min2 = magnitude;
      end
    end
    next_signs[accumulate_edge] = negative;
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_min1 <= next_min1;
      sum_min2 <= next_min2;
      sum_index <= next_index;
      sum_signs <= next_signs;
      sum_parity <= next_parity;
    end
  end

  // result of the layer, held through its W0 and check-state writes
  always_ff @(posedge clk) begin
    if (accumulate && accumulate_last) begin
      state_min1 <= next_min1;
      state_min2 <= next_min2;
      state_index <= next_index;
      state_signs <= next_signs;
      state_parity <= next_parity;
    end
  end

  // --------------------------------------------------------------------------
  // W0 new message and posterior
  // --------------------------------------------------------------------------

  logic [7:0] operand_value;
  logic       operand_sign;
  logic [4:0] new_magnitude;
  logic       new_negative;
  logic [8:0] new_sum;
  logic       old_sign;

  always_ff @(posedge clk) begin
    operand_value <= operand_degree6 ? buffer_value[5] : buffer_value[2];
    operand_sign <= operand_degree6 ? buffer_sign[5] : buffer_sign[2];
  end

  assign new_magnitude = (update_edge == state_index) ? state_min2 : state_min1;
  assign new_negative = state_parity ^ operand_value[7];
  assign new_sum = add9({operand_value[7], operand_value}, {4'd0, new_magnitude} ^ {9{new_negative}}, new_negative);

  always_ff @(posedge clk) begin
    posterior_new <= saturate(new_sum);
    old_sign <= operand_sign;
  end

  // --------------------------------------------------------------------------
  // W1 parity and sign change
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (result_valid) begin
      check_parity <= (check_parity & ~result_first) ^ posterior_new[7];
      sign_change <= (sign_change & ~result_first) | (posterior_new[7] ^ old_sign);
    end
  end

endmodule
