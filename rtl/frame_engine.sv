// ============================================================================
// frame_engine.sv  Frame sequence, search, load, verify and output
// ============================================================================

module frame_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         run_start,
  output logic         run_syndrome,
  output logic [5:0]   run_iterations,
  output logic         run_fresh,
  output logic         run_early_stop,
  input  logic         run_busy,
  input  logic         run_done,
  input  logic         run_proven,
  input  logic [5:0]   run_iterations_done,
  input  logic [10:0]  unsat_count,
  input  logic [4:0]   unsat_entries,
  input  logic [111:0] unsat_layer,
  input  logic [63:0]  unsat_lane,
  output logic         post_rd_en,
  output logic [7:0]   post_rd_addr,
  input  logic [127:0] post_rd_data,
  output logic         post_wr_en,
  output logic [7:0]   post_wr_addr,
  output logic [127:0] post_wr_data,

  input  logic         frame_ready,
  input  logic         frame_malformed,
  output logic         frame_take,
  output logic         frame_release,
  output logic         active_en,
  output logic         active_we,
  output logic [8:0]   active_addr,
  output logic [31:0]  active_wdata,
  input  logic [31:0]  active_rdata,

  output logic [31:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  input  logic         dec_ready,

  input  logic [5:0]   ctrl_max_iterations,
  input  logic         ctrl_early_stop,
  input  logic         ctrl_search_enable,

  output logic         state_busy,
  output logic         state_search,
  output logic         status_sent,
  output logic [31:0]  status_word
);

  localparam logic [5:0] HYPOTHESIS_ITERATIONS = 6'd5;

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------

  logic        control_run_start;
  logic        control_run_syndrome;
  logic [5:0]  control_run_iterations;
  logic        control_run_early_stop;
  logic        control_load_start;
  logic        control_pass_start;
  logic        control_pass_from_chbuf;
  logic        control_pass_crc;
  logic        status_start;
  logic [31:0] status_value;
  logic        status_done;
  logic        search_start;
  logic [10:0] root_count;

  logic        search_done;
  logic        search_accepted;
  logic [1:0]  search_depth;
  logic [4:0]  search_hypotheses;
  logic        search_run_start;
  logic        search_run_syndrome;
  logic        restore_start;
  logic        restore_snapshot;
  logic        restore_select;
  logic [11:0] flip_variable;
  logic        flip_positive;
  logic        save_start;
  logic        save_select;
  logic        select_start;
  logic        search_pass_start;
  logic        search_pass_to_chbuf;

  logic        load_start;
  logic        load_done;
  logic        pass_start;
  logic        pass_done;
  logic        crc_match;
  logic        save_done;
  logic        select_done;
  logic [3:0]  candidate_count;
  logic [103:0] candidate_list;

  decoder_control u_decoder_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_ready         (frame_ready),
    .frame_malformed     (frame_malformed),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .ctrl_max_iterations (ctrl_max_iterations),
    .ctrl_early_stop     (ctrl_early_stop),
    .ctrl_search_enable  (ctrl_search_enable),
    .run_start           (control_run_start),
    .run_syndrome        (control_run_syndrome),
    .run_iterations      (control_run_iterations),
    .run_early_stop      (control_run_early_stop),
    .run_done            (run_done),
    .run_proven          (run_proven),
    .run_iterations_done (run_iterations_done),
    .unsat_count         (unsat_count),
    .load_start          (control_load_start),
    .load_done           (load_done),
    .pass_start          (control_pass_start),
    .pass_from_chbuf     (control_pass_from_chbuf),
    .pass_crc            (control_pass_crc),
    .pass_done           (pass_done),
    .crc_match           (crc_match),
    .status_start        (status_start),
    .status_value        (status_value),
    .status_done         (status_done),
    .search_start        (search_start),
    .root_count          (root_count),
    .search_done         (search_done),
    .search_accepted     (search_accepted),
    .search_depth        (search_depth),
    .search_hypotheses   (search_hypotheses),
    .state_busy          (state_busy)
  );

  search_control u_search_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (search_start),
    .root_count       (root_count),
    .active           (state_search),
    .done             (search_done),
    .accepted         (search_accepted),
    .depth            (search_depth),
    .hypotheses       (search_hypotheses),
    .run_start        (search_run_start),
    .run_syndrome     (search_run_syndrome),
    .run_done         (run_done),
    .run_proven       (run_proven),
    .unsat_count      (unsat_count),
    .restore_start    (restore_start),
    .restore_snapshot (restore_snapshot),
    .restore_select   (restore_select),
    .flip_variable    (flip_variable),
    .flip_positive    (flip_positive),
    .restore_done     (load_done),
    .save_start       (save_start),
    .save_select      (save_select),
    .save_done        (save_done),
    .select_start     (select_start),
    .select_done      (select_done),
    .candidate_count  (candidate_count),
    .candidate_list   (candidate_list),
    .pass_start       (search_pass_start),
    .pass_to_chbuf    (search_pass_to_chbuf),
    .pass_done        (pass_done),
    .crc_match        (crc_match)
  );

  // --------------------------------------------------------------------------
  // Layer engine runs
  // --------------------------------------------------------------------------

  // Every run starts from zero check messages: the root after its load and
  // each hypothesis after its restore.
  assign run_start = control_run_start | search_run_start;
  assign run_syndrome = state_search ? search_run_syndrome : control_run_syndrome;
  assign run_iterations = state_search ? HYPOTHESIS_ITERATIONS : control_run_iterations;
  assign run_fresh = 1'b1;
  assign run_early_stop = state_search | control_run_early_stop;

  // --------------------------------------------------------------------------
  // Posterior load and restore
  // --------------------------------------------------------------------------

  logic        loader_busy;
  logic        loader_chbuf_en;
  logic        loader_snap_en;
  logic [8:0]  loader_addr;
  logic [31:0] snap_rd_data;

  assign load_start = control_load_start | restore_start;

  posterior_loader u_posterior_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (load_start),
    .source_snapshot (state_search & restore_snapshot),
    .flip_enable     (state_search),
    .flip_variable   (flip_variable),
    .flip_positive   (flip_positive),
    .busy            (loader_busy),
    .done            (load_done),
    .chbuf_rd_en     (loader_chbuf_en),
    .snap_rd_en      (loader_snap_en),
    .rd_addr         (loader_addr),
    .chbuf_rd_data   (active_rdata),
    .snap_rd_data    (snap_rd_data),
    .post_wr_en      (post_wr_en),
    .post_wr_addr    (post_wr_addr),
    .post_wr_data    (post_wr_data)
  );

  // --------------------------------------------------------------------------
  // Snapshots
  // --------------------------------------------------------------------------

  logic        save_busy;
  logic        snapshot_rd_en;
  logic [7:0]  snapshot_rd_addr;

  snapshot_memory u_snapshot_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .save_start   (save_start),
    .save_select  (save_select),
    .save_busy    (save_busy),
    .save_done    (save_done),
    .post_rd_en   (snapshot_rd_en),
    .post_rd_addr (snapshot_rd_addr),
    .post_rd_data (post_rd_data),
    .read_en      (loader_snap_en),
    .read_select  (restore_select),
    .read_addr    (loader_addr),
    .read_data    (snap_rd_data)
  );

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic        select_busy;
  logic        candidate_rd_en;
  logic [7:0]  candidate_rd_addr;

  candidate_select u_candidate_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (select_start),
    .busy            (select_busy),
    .done            (select_done),
    .unsat_entries   (unsat_entries),
    .unsat_layer     (unsat_layer),
    .unsat_lane      (unsat_lane),
    .post_rd_en      (candidate_rd_en),
    .post_rd_addr    (candidate_rd_addr),
    .post_rd_data    (post_rd_data),
    .candidate_count (candidate_count),
    .candidate_list  (candidate_list)
  );

  // --------------------------------------------------------------------------
  // Output stream and CRC
  // --------------------------------------------------------------------------

  logic        crc_clear;
  logic        crc_enable;
  logic [15:0] crc_data;
  logic [15:0] crc_value;
  logic        output_rd_en;
  logic [7:0]  output_rd_addr;
  logic        output_chbuf_en;
  logic        output_chbuf_we;
  logic [8:0]  output_chbuf_addr;

  assign pass_start = control_pass_start | search_pass_start;

  output_stream u_output_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_from_chbuf (~state_search & control_pass_from_chbuf),
    .pass_to_dec     (~state_search),
    .pass_to_chbuf   (state_search & search_pass_to_chbuf),
    .pass_crc        (state_search ? ~search_pass_to_chbuf : control_pass_crc),
    .pass_done       (pass_done),
    .crc_match       (crc_match),
    .status_start    (status_start),
    .status_value    (status_value),
    .status_done     (status_done),
    .crc_clear       (crc_clear),
    .crc_enable      (crc_enable),
    .crc_data        (crc_data),
    .crc_value       (crc_value),
    .post_rd_en      (output_rd_en),
    .post_rd_addr    (output_rd_addr),
    .post_rd_data    (post_rd_data),
    .chbuf_en        (output_chbuf_en),
    .chbuf_we        (output_chbuf_we),
    .chbuf_addr      (output_chbuf_addr),
    .chbuf_wdata     (active_wdata),
    .chbuf_rdata     (active_rdata),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_ready       (dec_ready),
    .status_sent     (status_sent),
    .status_word     (status_word)
  );

  crc16 u_crc16 (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (crc_data),
    .crc    (crc_value)
  );

  // --------------------------------------------------------------------------
  // Shared ports
  // --------------------------------------------------------------------------

  // Posterior reads come from one unit at a time, so each address is gated
  // by its own enable.
  assign post_rd_en = candidate_rd_en | snapshot_rd_en | output_rd_en;
  assign post_rd_addr = ({8{candidate_rd_en}} & candidate_rd_addr) | ({8{snapshot_rd_en}} & snapshot_rd_addr) | ({8{output_rd_en}} & output_rd_addr);

  assign active_en = loader_chbuf_en | output_chbuf_en;
  assign active_we = output_chbuf_we;
  assign active_addr = loader_chbuf_en ? loader_addr : output_chbuf_addr;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(run_busy && (post_rd_en || post_wr_en)))
        else $error("frame_engine: posterior port used during a run");
      assert (!(loader_chbuf_en && output_chbuf_en))
        else $error("frame_engine: two channel-buffer requests in one cycle");
      assert (!((candidate_rd_en && snapshot_rd_en) || (candidate_rd_en && output_rd_en) || (snapshot_rd_en && output_rd_en)))
        else $error("frame_engine: two posterior reads in one cycle");
      assert (!(loader_busy && (save_busy || select_busy)))
        else $error("frame_engine: load during a save or a selection");
    end
  end

endmodule
