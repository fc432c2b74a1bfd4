// ============================================================================
// addax_ldpc.sv  AR4JA rate-1/2 LDPC decoder with backtracking search
// ============================================================================

module addax_ldpc (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [47:0] llr_data,
  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  input  logic        dec_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // --------------------------------------------------------------------------
  // Resets and scan
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------

  logic        fill_ready;
  logic        fill_wr_en;
  logic [8:0]  fill_wr_addr;
  logic [31:0] fill_wr_data;
  logic        fill_done;
  logic        fill_malformed;
  logic        frame_received;

  llr_input u_llr_input (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .fill_ready     (fill_ready),
    .fill_wr_en     (fill_wr_en),
    .fill_wr_addr   (fill_wr_addr),
    .fill_wr_data   (fill_wr_data),
    .fill_done      (fill_done),
    .fill_malformed (fill_malformed),
    .frame_received (frame_received)
  );

  // --------------------------------------------------------------------------
  // Channel buffers
  // --------------------------------------------------------------------------

  logic        frame_ready;
  logic        frame_malformed;
  logic        frame_take;
  logic        frame_release;
  logic        active_en;
  logic        active_we;
  logic [8:0]  active_addr;
  logic [31:0] active_wdata;
  logic [31:0] active_rdata;
  logic        input_held;

  channel_buffer u_channel_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .fill_ready      (fill_ready),
    .fill_wr_en      (fill_wr_en),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_done       (fill_done),
    .fill_malformed  (fill_malformed),
    .frame_ready     (frame_ready),
    .frame_malformed (frame_malformed),
    .frame_take      (frame_take),
    .frame_release   (frame_release),
    .active_en       (active_en),
    .active_we       (active_we),
    .active_addr     (active_addr),
    .active_wdata    (active_wdata),
    .active_rdata    (active_rdata),
    .input_held      (input_held)
  );

  // --------------------------------------------------------------------------
  // Layer engine
  // --------------------------------------------------------------------------

  logic         run_start;
  logic         run_syndrome;
  logic [5:0]   run_iterations;
  logic         run_fresh;
  logic         run_early_stop;
  logic         run_busy;
  logic         run_done;
  logic         run_proven;
  logic [5:0]   run_iterations_done;
  logic [9:0]   iteration_cycles;
  logic [10:0]  unsat_count;
  logic [4:0]   unsat_entries;
  logic [111:0] unsat_layer;
  logic [63:0]  unsat_lane;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [127:0] post_rd_data;
  logic         post_wr_en;
  logic [7:0]   post_wr_addr;
  logic [127:0] post_wr_data;

  layer_engine u_layer_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .run_start           (run_start),
    .run_syndrome        (run_syndrome),
    .run_iterations      (run_iterations),
    .run_fresh           (run_fresh),
    .run_early_stop      (run_early_stop),
    .run_busy            (run_busy),
    .run_done            (run_done),
    .run_proven          (run_proven),
    .run_iterations_done (run_iterations_done),
    .iteration_cycles    (iteration_cycles),
    .unsat_count         (unsat_count),
    .unsat_entries       (unsat_entries),
    .unsat_layer         (unsat_layer),
    .unsat_lane          (unsat_lane),
    .post_rd_en          (post_rd_en),
    .post_rd_addr        (post_rd_addr),
    .post_rd_data        (post_rd_data),
    .post_wr_en          (post_wr_en),
    .post_wr_addr        (post_wr_addr),
    .post_wr_data        (post_wr_data)
  );

  // --------------------------------------------------------------------------
  // Frame engine
  // --------------------------------------------------------------------------

  logic [5:0]  ctrl_max_iterations;
  logic        ctrl_early_stop;
  logic        ctrl_search_enable;
  logic        state_busy;
  logic        state_search;
  logic        status_sent;
  logic [31:0] status_word;

  // dec_ready goes to the output register enables without a pin register
  frame_engine u_frame_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .run_start           (run_start),
    .run_syndrome        (run_syndrome),
    .run_iterations      (run_iterations),
    .run_fresh           (run_fresh),
    .run_early_stop      (run_early_stop),
    .run_busy            (run_busy),
    .run_done            (run_done),
    .run_proven          (run_proven),
    .run_iterations_done (run_iterations_done),
    .unsat_count         (unsat_count),
    .unsat_entries       (unsat_entries),
    .unsat_layer         (unsat_layer),
    .unsat_lane          (unsat_lane),
    .post_rd_en          (post_rd_en),
    .post_rd_addr        (post_rd_addr),
    .post_rd_data        (post_rd_data),
    .post_wr_en          (post_wr_en),
    .post_wr_addr        (post_wr_addr),
    .post_wr_data        (post_wr_data),
    .frame_ready         (frame_ready),
    .frame_malformed     (frame_malformed),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .active_en           (active_en),
    .active_we           (active_we),
    .active_addr         (active_addr),
    .active_wdata        (active_wdata),
    .active_rdata        (active_rdata),
    .dec_data            (dec_data),
    .dec_valid           (dec_valid),
    .dec_last            (dec_last),
    .dec_ready           (dec_ready),
    .ctrl_max_iterations (ctrl_max_iterations),
    .ctrl_early_stop     (ctrl_early_stop),
    .ctrl_search_enable  (ctrl_search_enable),
    .state_busy          (state_busy),
    .state_search        (state_search),
    .status_sent         (status_sent),
    .status_word         (status_word)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        request;
  logic        held_we;
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  cfg_port u_cfg_port (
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

  register_bank u_register_bank (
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

endmodule
