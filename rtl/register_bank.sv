// ============================================================================
// register_bank.sv  Registers and counters, core side of the port
// ============================================================================

module register_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        held_we,
  input  logic [5:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        status_sent,
  input  logic [31:0] status_word,
  input  logic [9:0]  iteration_cycles,
  input  logic        frame_received,
  input  logic        state_busy,
  input  logic        state_search,
  input  logic        input_held,
  output logic [5:0]  ctrl_max_iterations,
  output logic        ctrl_early_stop,
  output logic        ctrl_search_enable
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_ID               = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL          = 6'h01;
  localparam logic [5:0]  ADDR_STATE            = 6'h02;
  localparam logic [5:0]  ADDR_FRAMES_RECEIVED  = 6'h03;
  localparam logic [5:0]  ADDR_FRAMES_ACCEPTED  = 6'h04;
  localparam logic [5:0]  ADDR_FRAMES_FAILED    = 6'h05;
  localparam logic [5:0]  ADDR_FRAMES_MALFORMED = 6'h06;
  localparam logic [5:0]  ADDR_SEARCH_RESCUES   = 6'h07;
  localparam logic [5:0]  ADDR_LAST_STATUS      = 6'h08;
  localparam logic [5:0]  ADDR_ITERATION_CYCLES = 6'h09;
  localparam logic [5:0]  ADDR_SCRATCH          = 6'h0A;
  localparam logic [5:0]  ADDR_REVISION         = 6'h0B;
  localparam logic [31:0] ID_VALUE              = 32'h4C445043;
  localparam logic [7:0]  BASE_REVISION         = 8'h02;
  localparam logic [7:0]  LAYER_REVISION        = 8'h00;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  // held_* come from the cfg_clk side and are stable while request is high.
  logic request_seen;
  logic access_ready;
  logic access;
  logic write;
  logic read;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // access_ready is ~acknowledge held in a flop of its own that the reset
  // clears. Both terms of access then fall as the reset asserts, in whatever
  // order it reaches them, so read_data cannot load during the assertion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      access_ready <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      access_ready <= ~request_seen;
    end
  end

  assign access = request_seen & access_ready;
  assign write = access & held_we;
  assign read = access & ~held_we;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic status_accepted;
  logic status_malformed;
  logic event_accepted;
  logic event_failed;
  logic event_malformed;
  logic event_rescue;

  assign status_accepted = status_word[0];
  assign status_malformed = status_word[1];
  assign event_accepted = status_sent & status_accepted;
  assign event_failed = status_sent & ~status_accepted & ~status_malformed;
  assign event_malformed = status_sent & status_malformed;
  assign event_rescue = status_sent & status_accepted & (status_word[10:9] != 2'd0);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each counter is kept as two 16-bit halves and a carry out of the lower
  // half that the upper half takes one cycle later, so no 32-bit carry chain
  // lies in one cycle. The counter value is {high + carry, low}, formed once
  // after the read select.
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_write;
  logic [COUNTERS-1:0][15:0] counter_low;
  logic [COUNTERS-1:0][15:0] counter_high;
  logic [COUNTERS-1:0]       counter_carry;

  assign counter_event = {event_rescue, event_malformed, event_failed, event_accepted, frame_received};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_write[k] = write & (held_addr == ADDR_FRAMES_RECEIVED + 6'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_low <= '0;
      counter_high <= '0;
      counter_carry <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_write[k]) begin
          {counter_carry[k], counter_low[k]} <= {1'b0, held_wdata[15:0]} + {16'd0, counter_event[k]};
          counter_high[k] <= held_wdata[31:16];
        end else begin
          {counter_carry[k], counter_low[k]} <= {1'b0, counter_low[k]} + {16'd0, counter_event[k]};
          counter_high[k] <= counter_high[k] + {15'd0, counter_carry[k]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Other registers
  // --------------------------------------------------------------------------

  logic [31:0] last_status;
  logic [31:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_max_iterations <= 6'd20;
      ctrl_early_stop <= 1'b1;
      ctrl_search_enable <= 1'b1;
      last_status <= 32'd0;
      scratch <= 32'd0;
    end else begin
      if (write & (held_addr == ADDR_CONTROL)) begin
        ctrl_max_iterations <= held_wdata[5:0];
        ctrl_early_stop <= held_wdata[8];
        ctrl_search_enable <= held_wdata[9];
      end

      if (status_sent) begin
        last_status <= status_word;
      end

      if (write & (held_addr == ADDR_SCRATCH)) begin
        scratch <= held_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Layer revision
  // --------------------------------------------------------------------------

  // Each bit is a tie cell of its own, so a metal-only change can set it.
  logic [7:0] layer_revision;

  layer_revision_bit #(.LEVEL(LAYER_REVISION[0])) u_layer_revision_0 (.value(layer_revision[0]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[1])) u_layer_revision_1 (.value(layer_revision[1]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[2])) u_layer_revision_2 (.value(layer_revision[2]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[3])) u_layer_revision_3 (.value(layer_revision[3]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[4])) u_layer_revision_4 (.value(layer_revision[4]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[5])) u_layer_revision_5 (.value(layer_revision[5]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[6])) u_layer_revision_6 (.value(layer_revision[6]));
  layer_revision_bit #(.LEVEL(LAYER_REVISION[7])) u_layer_revision_7 (.value(layer_revision[7]));

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_carry;
  logic [31:0] read_sum;
  logic [2:0]  counter_index;

  assign counter_index = held_addr[2:0] - ADDR_FRAMES_RECEIVED[2:0];

  always_comb begin
    read_carry = 1'b0;
    case (held_addr)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_CONTROL:          read_value = {22'd0, ctrl_search_enable, ctrl_early_stop, 2'd0, ctrl_max_iterations};
      ADDR_STATE:            read_value = {29'd0, input_held, state_search, state_busy};
      ADDR_FRAMES_RECEIVED,
      ADDR_FRAMES_ACCEPTED,
      ADDR_FRAMES_FAILED,
      ADDR_FRAMES_MALFORMED,
      ADDR_SEARCH_RESCUES: begin
        read_value = {counter_high[counter_index], counter_low[counter_index]};
        read_carry = counter_carry[counter_index];
      end
      ADDR_LAST_STATUS:      read_value = last_status;
      ADDR_ITERATION_CYCLES: read_value = {22'd0, iteration_cycles};
      ADDR_SCRATCH:          read_value = scratch;
      ADDR_REVISION:         read_value = {16'd0, BASE_REVISION, layer_revision};
      default:               read_value = 32'd0;
    endcase
  end

  assign read_sum = {read_value[31:16] + {15'd0, read_carry}, read_value[15:0]};

  // no reset, so a reset of either side cannot disturb a capture in progress
  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= read_sum;
    end
  end

endmodule
