// ============================================================================
// decoder_control.sv  Frame sequence from take to release
// ============================================================================

module decoder_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_ready,
  input  logic        frame_malformed,
  output logic        frame_take,
  output logic        frame_release,

  input  logic [5:0]  ctrl_max_iterations,
  input  logic        ctrl_early_stop,
  input  logic        ctrl_search_enable,

  output logic        run_start,
  output logic        run_syndrome,
  output logic [5:0]  run_iterations,
  output logic        run_early_stop,
  input  logic        run_done,
  input  logic        run_proven,
  input  logic [5:0]  run_iterations_done,
  input  logic [10:0] unsat_count,

  output logic        load_start,
  input  logic        load_done,

  output logic        pass_start,
  output logic        pass_from_chbuf,
  output logic        pass_crc,
  input  logic        pass_done,
  input  logic        crc_match,

  output logic        status_start,
  output logic [31:0] status_value,
  input  logic        status_done,

  output logic        search_start,
  output logic [10:0] root_count,
  input  logic        search_done,
  input  logic        search_accepted,
  input  logic [1:0]  search_depth,
  input  logic [4:0]  search_hypotheses,

  output logic        state_busy
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DECODE,
    SYNDROME,
    SEARCH,
    OUTPUT,
    STATUS,
    RELEASE
  } state_t;

  state_t     state;
  logic [3:0] sequence_next;
  logic [3:0] frame_sequence;
  logic       search_enable;
  logic       verify;
  logic       searched;
  logic [5:0] root_iterations;

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  logic        accepted;
  logic        crc_error;
  logic [4:0]  hypotheses;
  logic [1:0]  depth;
  logic [31:0] frame_status;

  assign accepted = verify ? crc_match : (searched & search_accepted);
  assign crc_error = verify & ~crc_match;
  assign hypotheses = searched ? search_hypotheses : 5'd0;
  assign depth = (searched & search_accepted) ? search_depth : 2'd0;

  assign frame_status = {frame_sequence, root_count, root_iterations, depth, hypotheses, searched, crc_error, 1'b0, accepted};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      state_busy <= 1'b0;
      frame_take <= 1'b0;
      frame_release <= 1'b0;
      sequence_next <= 4'd0;
      frame_sequence <= 4'd0;
      run_start <= 1'b0;
      run_syndrome <= 1'b0;
      run_iterations <= 6'd1;
      run_early_stop <= 1'b0;
      search_enable <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      pass_from_chbuf <= 1'b0;
      pass_crc <= 1'b0;
      status_start <= 1'b0;
      status_value <= 32'd0;
      search_start <= 1'b0;
      root_count <= 11'd0;
      root_iterations <= 6'd0;
      verify <= 1'b0;
      searched <= 1'b0;
    end else begin
      frame_take <= 1'b0;
      frame_release <= 1'b0;
      run_start <= 1'b0;
      load_start <= 1'b0;
      pass_start <= 1'b0;
      status_start <= 1'b0;
      search_start <= 1'b0;

      case (state)
        // take the oldest full buffer and sample CONTROL
        IDLE: begin
          if (frame_ready) begin
            frame_take <= 1'b1;
            state_busy <= 1'b1;
            frame_sequence <= sequence_next;
            sequence_next <= sequence_next + 4'd1;
            run_iterations <= (ctrl_max_iterations == 6'd0) ? 6'd1 : ctrl_max_iterations;
            run_early_stop <= ctrl_early_stop;
            search_enable <= ctrl_search_enable;
            root_count <= 11'd0;
            root_iterations <= 6'd0;
            verify <= 1'b0;
            searched <= 1'b0;
            if (frame_malformed) begin
              state <= STATUS;
              status_start <= 1'b1;
              status_value <= {sequence_next, 26'd0, 1'b1, 1'b0};
            end else begin
              state <= LOAD;
              load_start <= 1'b1;
            end
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= DECODE;
            run_start <= 1'b1;
            run_syndrome <= 1'b0;
          end
        end

        DECODE: begin
          if (run_done) begin
            root_iterations <= run_iterations_done;
            if (run_proven) begin
              state <= OUTPUT;
              verify <= 1'b1;
              pass_start <= 1'b1;
              pass_from_chbuf <= 1'b0;
              pass_crc <= 1'b1;
            end else begin
              state <= SYNDROME;
              run_start <= 1'b1;
              run_syndrome <= 1'b1;
            end
          end
        end

        SYNDROME: begin
          if (run_done) begin
            root_count <= unsat_count;
            if (unsat_count == 11'd0) begin
              state <= OUTPUT;
              verify <= 1'b1;
              pass_start <= 1'b1;
              pass_from_chbuf <= 1'b0;
              pass_crc <= 1'b1;
            end else if (!search_enable) begin
              state <= OUTPUT;
              pass_start <= 1'b1;
              pass_from_chbuf <= 1'b0;
              pass_crc <= 1'b0;
            end else begin
              state <= SEARCH;
              searched <= 1'b1;
              search_start <= 1'b1;
            end
          end
        end

        // an exhausted search unloads the saved root decisions
        SEARCH: begin
          if (search_done) begin
            state <= OUTPUT;
            pass_start <= 1'b1;
            pass_from_chbuf <= ~search_accepted;
            pass_crc <= 1'b0;
          end
        end

        OUTPUT: begin
          if (pass_done) begin
            state <= STATUS;
            status_start <= 1'b1;
            status_value <= frame_status;
          end
        end

        STATUS: begin
          if (status_done) begin
            state <= RELEASE;
            frame_release <= 1'b1;
          end
        end

        RELEASE: begin
          state <= IDLE;
          state_busy <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
