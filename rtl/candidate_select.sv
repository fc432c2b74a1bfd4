// ============================================================================
// candidate_select.sv  Variables shared by unsatisfied checks, by magnitude
// ============================================================================

module candidate_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         busy,
  output logic         done,

  input  logic [4:0]   unsat_entries,
  input  logic [111:0] unsat_layer,
  input  logic [63:0]  unsat_lane,

  output logic         post_rd_en,
  output logic [7:0]   post_rd_addr,
  input  logic [127:0] post_rd_data,

  output logic [3:0]   candidate_count,
  output logic [103:0] candidate_list
);

  // Checks held in the compare window per pass
  localparam int WINDOW = 4;
  localparam int SLOTS  = WINDOW * 6;
  localparam int KEEP   = 8;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    SCAN,
    DRAIN
  } state_t;

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------

  // Each pass loads up to four checks into the window and streams every
  // check of the list past it, starting at the window, so an element is
  // later than the window until the stream wraps to the first entry.
  state_t     state;
  logic [4:0] entries;
  logic [4:0] window_base;
  logic [4:0] offset;
  logic [2:0] edge_count;
  logic       generate_valid;
  logic [5:0] stream_position;
  logic       stream_wrapped;
  logic [3:0] stream_check;
  logic       stream_end;
  logic [4:0] scan_slot;
  logic [4:0] scan_last;
  logic       scan_candidate;
  logic       pipeline_busy;

  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       read_valid1;
  logic       read_valid2;
  logic       insert_valid;

  logic [4:0] window_size;
  logic [4:0] entries_left;

  assign stream_position = {1'b0, window_base} + {1'b0, offset};
  assign stream_wrapped = (stream_position >= {1'b0, entries});
  assign stream_check = stream_wrapped ? 4'(stream_position - {1'b0, entries}) : stream_position[3:0];
  assign stream_end = (offset == entries - 5'd1) & (edge_count == 3'd5);
  assign entries_left = entries - window_base;
  assign window_size = (entries_left > 5'(WINDOW)) ? 5'(WINDOW) : entries_left;
  assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      entries <= 5'd0;
      window_base <= 5'd0;
      offset <= 5'd0;
      edge_count <= 3'd0;
      generate_valid <= 1'b0;
      scan_slot <= 5'd0;
      scan_last <= 5'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            entries <= unsat_entries;
            window_base <= 5'd0;
            offset <= 5'd0;
            edge_count <= 3'd0;
            if (unsat_entries > 5'd1) begin
              state <= STREAM;
              generate_valid <= 1'b1;
            end else begin
              state <= DRAIN;
            end
          end
        end

        STREAM: begin
          if (generate_valid) begin
            edge_count <= edge_count + 3'd1;
            if (edge_count == 3'd5) begin
              edge_count <= 3'd0;
              offset <= offset + 5'd1;
            end
            if (stream_end) begin
              generate_valid <= 1'b0;
            end
          end else if (!pipeline_busy) begin
            state <= SCAN;
            scan_slot <= 5'd0;
            scan_last <= 5'(6 * window_size - 1);
          end
        end

        SCAN: begin
          scan_slot <= scan_slot + 5'd1;
          if (scan_slot == scan_last) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!post_rd_en && !read_valid1 && !read_valid2 && !insert_valid) begin
            if (window_base + 5'(WINDOW) < entries) begin
              state <= STREAM;
              window_base <= window_base + 5'(WINDOW);
              offset <= 5'd0;
              edge_count <= 3'd0;
              generate_valid <= 1'b1;
            end else begin
              state <= IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = busy | start;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Stream pipeline
  // --------------------------------------------------------------------------

  logic [3:0]  stage1_check;
  logic [2:0]  stage1_edge;
  logic        stage1_load;
  logic [1:0]  stage1_group;
  logic        stage1_wrapped;
  logic [6:0]  stage2_layer;
  logic [3:0]  stage2_lane;
  logic [2:0]  stage2_edge;
  logic        stage2_load;
  logic [1:0]  stage2_group;
  logic        stage2_wrapped;
  logic [11:0] stage3_variable;
  logic [2:0]  stage3_edge;
  logic        stage3_load;
  logic [1:0]  stage3_group;
  logic        stage3_wrapped;

  logic [7:0]  rom_word;
  logic [3:0]  rom_rotation;
  logic        rom_degree6;

  schedule_rom u_schedule (
    .layer       (stage2_layer),
    .edge_index  (stage2_edge),
    .word        (rom_word),
    .rotation    (rom_rotation),
    .degree6     (rom_degree6),
    .gap         (),
    .cstate_base ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= generate_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid & ((stage2_edge < 3'd3) | rom_degree6);
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage1_check <= stream_check;
    stage1_edge <= edge_count;
    stage1_load <= (offset < 5'(WINDOW));
    stage1_group <= offset[1:0];
    stage1_wrapped <= stream_wrapped;

    stage2_layer <= unsat_layer[7 * stage1_check +: 7];
    stage2_lane <= unsat_lane[4 * stage1_check +: 4];
    stage2_edge <= stage1_edge;
    stage2_load <= stage1_load;
    stage2_group <= stage1_group;
    stage2_wrapped <= stage1_wrapped;

    stage3_variable <= {rom_word, rom_rotation + stage2_lane};
    stage3_edge <= stage2_edge;
    stage3_load <= stage2_load;
    stage3_group <= stage2_group;
    stage3_wrapped <= stage2_wrapped;
  end

  // --------------------------------------------------------------------------
  // Compare window
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_earlier;
  logic [SLOTS-1:0]       slot_later;
  logic [SLOTS-1:0][11:0] slot_variable;
  logic [SLOTS-1:0]       match;
  logic [4:0]             load_slot;

  logic                   pass_first;

  assign load_slot = 5'(6 * stage3_group) + 5'(stage3_edge);
  assign pass_first = (state == STREAM) & generate_valid & (offset == 5'd0) & (edge_count == 3'd0);

  always_comb begin
    for (int z = 0; z < SLOTS; z++) begin
      match[z] = slot_valid[z] & (slot_variable[z] == stage3_variable);
    end
  end

  // A stream element matching a loaded slot is earlier than the slot's check
  // only after the wrap; inside the window the slot was loaded first.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_earlier <= '0;
      slot_later <= '0;
    end else if (pass_first) begin
      slot_valid <= '0;
      slot_earlier <= '0;
      slot_later <= '0;
    end else if (stage3_valid) begin
      for (int z = 0; z < SLOTS; z++) begin
        if (match[z] && stage3_wrapped) begin
          slot_earlier[z] <= 1'b1;
        end
        if (match[z] && !stage3_wrapped) begin
          slot_later[z] <= 1'b1;
        end
      end
      if (stage3_load) begin
        slot_valid[load_slot] <= 1'b1;
        slot_earlier[load_slot] <= |match;
        slot_later[load_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage3_valid && stage3_load) begin
      slot_variable[load_slot] <= stage3_variable;
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude reads
  // --------------------------------------------------------------------------

  logic [11:0] read_variable0;
  logic [11:0] read_variable1;
  logic [11:0] read_variable2;
  logic [7:0]  posterior;
  logic [6:0]  insert_magnitude;
  logic        insert_decision;
  logic [11:0] insert_variable;

  logic [11:0] scan_variable;

  assign scan_variable = slot_variable[scan_slot];
  assign scan_candidate = (state == SCAN) & slot_valid[scan_slot] & ~slot_earlier[scan_slot] & slot_later[scan_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_rd_en <= 1'b0;
      post_rd_addr <= 8'd0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      post_rd_en <= scan_candidate;
      if (scan_candidate) begin
        post_rd_addr <= scan_variable[11:4];
      end
      read_valid1 <= post_rd_en;
      read_valid2 <= read_valid1;
      insert_valid <= read_valid2;
    end
  end

  assign posterior = post_rd_data[8 * read_variable2[3:0] +: 8];

  always_ff @(posedge datapath_clk) begin
    if (scan_candidate) begin
      read_variable0 <= scan_variable;
    end
    read_variable1 <= read_variable0;
    read_variable2 <= read_variable1;
    if (read_valid2) begin
      insert_magnitude <= posterior[7] ? 7'(-posterior) : posterior[6:0];
      insert_decision <= posterior[7];
      insert_variable <= read_variable2;
    end
  end

  // --------------------------------------------------------------------------
  // Sorted list
  // --------------------------------------------------------------------------

  // Ascending magnitude; a new entry goes after every entry of equal
  // magnitude, which keeps first-appearance order among ties.
  logic [KEEP-1:0]       list_valid;
  logic [KEEP-1:0][6:0]  list_magnitude;
  logic [KEEP-1:0][12:0] list_entry;
  logic [KEEP-1:0]       not_above;
  logic [KEEP-1:0]       insert_here;

  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      not_above[i] = list_valid[i] & (list_magnitude[i] <= insert_magnitude);
    end
    insert_here[0] = ~not_above[0];
    for (int i = 1; i < KEEP; i++) begin
      insert_here[i] = ~not_above[i] & not_above[i - 1];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      candidate_count <= 4'd0;
    end else if (start) begin
      list_valid <= '0;
      candidate_count <= 4'd0;
    end else if (insert_valid) begin
      list_valid[0] <= 1'b1;
      for (int i = 1; i < KEEP; i++) begin
        if (insert_here[i]) begin
          list_valid[i] <= 1'b1;
        end else if (!not_above[i]) begin
          list_valid[i] <= list_valid[i - 1];
        end
      end
      if (candidate_count != 4'(KEEP)) begin
        candidate_count <= candidate_count + 4'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (insert_valid) begin
      for (int i = 0; i < KEEP; i++) begin
        if (insert_here[i]) begin
          list_magnitude[i] <= insert_magnitude;
          list_entry[i] <= {insert_decision, insert_variable};
        end
      end
      for (int i = 1; i < KEEP; i++) begin
        if (!not_above[i] && !insert_here[i]) begin
          list_magnitude[i] <= list_magnitude[i - 1];
          list_entry[i] <= list_entry[i - 1];
        end
      end
    end
  end

  assign candidate_list = list_entry;

endmodule
