// ============================================================================
// search_control.sv  Depth-first flip search with pruning
// ============================================================================

module search_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [10:0]  root_count,
  output logic         active,
  output logic         done,
  output logic         accepted,
  output logic [1:0]   depth,
  output logic [4:0]   hypotheses,

  output logic         run_start,
  output logic         run_syndrome,
  input  logic         run_done,
  input  logic         run_proven,
  input  logic [10:0]  unsat_count,

  output logic         restore_start,
  output logic         restore_snapshot,
  output logic         restore_select,
  output logic [11:0]  flip_variable,
  output logic         flip_positive,
  input  logic         restore_done,

  output logic         save_start,
  output logic         save_select,
  input  logic         save_done,

  output logic         select_start,
  input  logic         select_done,
  input  logic [3:0]   candidate_count,
  input  logic [103:0] candidate_list,

  output logic         pass_start,
  output logic         pass_to_chbuf,
  input  logic         pass_done,
  input  logic         crc_match
);

  localparam logic [4:0] BUDGET = 5'd16;

  typedef enum logic [3:0] {
    IDLE,
    SAVE_ROOT,
    SELECT,
    NEXT,
    RESTORE,
    DECODE,
    SYNDROME,
    CHECK,
    SAVE,
    FINISH
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Candidate lists
  // --------------------------------------------------------------------------

  // Lists of depth 1 and 2 are copied here; the depth-3 list stays in
  // candidate_select, since no selection runs while it is in use.
  logic [7:0][12:0] list1;
  logic [7:0][12:0] list2;
  logic [3:0]       count1;
  logic [3:0]       count2;
  logic [3:0]       count3;
  logic [3:0]       index1;
  logic [3:0]       index2;
  logic [3:0]       index3;
  logic [10:0]      parent1;
  logic [10:0]      parent2;
  logic [10:0]      parent3;
  logic [10:0]      hypothesis_count;

  logic [3:0]       index_now;
  logic [3:0]       count_now;
  logic [10:0]      parent_now;
  logic [12:0]      candidate_now;
  logic [7:0][12:0] list3;

  assign list3 = candidate_list;

  always_comb begin
    case (depth)
      2'd1: begin
        index_now = index1;
        count_now = count1;
        parent_now = parent1;
        candidate_now = list1[index1[2:0]];
      end
      2'd2: begin
        index_now = index2;
        count_now = count2;
        parent_now = parent2;
        candidate_now = list2[index2[2:0]];
      end
      default: begin
        index_now = index3;
        count_now = count3;
        parent_now = parent3;
        candidate_now = list3[index3[2:0]];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      active <= 1'b0;
      done <= 1'b0;
      accepted <= 1'b0;
      depth <= 2'd0;
      hypotheses <= 5'd0;
      run_start <= 1'b0;
      run_syndrome <= 1'b0;
      restore_start <= 1'b0;
      restore_snapshot <= 1'b0;
      restore_select <= 1'b0;
      flip_variable <= 12'd0;
      flip_positive <= 1'b0;
      save_start <= 1'b0;
      save_select <= 1'b0;
      select_start <= 1'b0;
      pass_start <= 1'b0;
      pass_to_chbuf <= 1'b0;
      count1 <= 4'd0;
      count2 <= 4'd0;
      count3 <= 4'd0;
      index1 <= 4'd0;
      index2 <= 4'd0;
      index3 <= 4'd0;
      parent1 <= 11'd0;
      parent2 <= 11'd0;
      parent3 <= 11'd0;
      hypothesis_count <= 11'd0;
    end else begin
      done <= 1'b0;
      run_start <= 1'b0;
      restore_start <= 1'b0;
      save_start <= 1'b0;
      select_start <= 1'b0;
      pass_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SAVE_ROOT;
            active <= 1'b1;
            accepted <= 1'b0;
            depth <= 2'd1;
            hypotheses <= 5'd0;
            parent1 <= root_count;
            pass_start <= 1'b1;
            pass_to_chbuf <= 1'b1;
          end
        end

        // root decisions to channel-buffer words 410..441
        SAVE_ROOT: begin
          if (pass_done) begin
            state <= SELECT;
            select_start <= 1'b1;
          end
        end

        SELECT: begin
          if (select_done) begin
            state <= NEXT;
            case (depth)
              2'd1: begin
                count1 <= candidate_count;
                index1 <= 4'd0;
              end
              2'd2: begin
                count2 <= candidate_count;
                index2 <= 4'd0;
              end
              default: begin
                count3 <= candidate_count;
                index3 <= 4'd0;
              end
            endcase
          end
        end

        // next hypothesis, or back up one level
        NEXT: begin
          if (index_now == count_now) begin
            if (depth == 2'd1) begin
              state <= FINISH;
            end else begin
              depth <= depth - 2'd1;
            end
          end else if (hypotheses == BUDGET) begin
            state <= FINISH;
          end else begin
            state <= RESTORE;
            hypotheses <= hypotheses + 5'd1;
            flip_variable <= candidate_now[11:0];
            flip_positive <= candidate_now[12];
            restore_start <= 1'b1;
            restore_snapshot <= (depth != 2'd1);
            restore_select <= (depth == 2'd3);
            case (depth)
              2'd1: index1 <= index1 + 4'd1;
              2'd2: index2 <= index2 + 4'd1;
              default: index3 <= index3 + 4'd1;
            endcase
          end
        end

        RESTORE: begin
          if (restore_done) begin
            state <= DECODE;
            run_start <= 1'b1;
            run_syndrome <= 1'b0;
          end
        end

        DECODE: begin
          if (run_done) begin
            if (run_proven) begin
              state <= CHECK;
              pass_start <= 1'b1;
              pass_to_chbuf <= 1'b0;
            end else begin
              state <= SYNDROME;
              run_start <= 1'b1;
              run_syndrome <= 1'b1;
            end
          end
        end

        // zero count goes to the CRC before any pruning
        SYNDROME: begin
          if (run_done) begin
            hypothesis_count <= unsat_count;
            if (unsat_count == 11'd0) begin
              state <= CHECK;
              pass_start <= 1'b1;
              pass_to_chbuf <= 1'b0;
            end else if (unsat_count >= parent_now || depth == 2'd3) begin
              state <= NEXT;
            end else begin
              state <= SAVE;
              save_start <= 1'b1;
              save_select <= (depth == 2'd2);
            end
          end
        end

        CHECK: begin
          if (pass_done) begin
            if (crc_match) begin
              state <= FINISH;
              accepted <= 1'b1;
            end else begin
              state <= NEXT;
            end
          end
        end

        // kept: its posteriors become the restore point of the next level
        SAVE: begin
          if (save_done) begin
            state <= SELECT;
            select_start <= 1'b1;
            depth <= depth + 2'd1;
            if (depth == 2'd1) begin
              parent2 <= hypothesis_count;
            end else begin
              parent3 <= hypothesis_count;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          active <= 1'b0;
          done <= 1'b1;
          if (!accepted) begin
            depth <= 2'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // List copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == SELECT && select_done && depth == 2'd1) begin
      list1 <= candidate_list;
    end
    if (state == SELECT && select_done && depth == 2'd2) begin
      list2 <= candidate_list;
    end
  end

endmodule
