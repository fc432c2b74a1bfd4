// ============================================================================
// tb_candidate_select.sv  Unit bench of candidate_select
// ============================================================================

`timescale 1ns/1ps

module tb_candidate_select;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic [4:0]   unsat_entries = '0;
  logic [111:0] unsat_layer = '0;
  logic [63:0]  unsat_lane = '0;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [127:0] post_rd_data;
  logic [3:0]   candidate_count;
  logic [103:0] candidate_list;
  int           errors = 0;

  always #5 clk = ~clk;

  candidate_select u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .unsat_entries   (unsat_entries),
    .unsat_layer     (unsat_layer),
    .unsat_lane      (unsat_lane),
    .post_rd_en      (post_rd_en),
    .post_rd_addr    (post_rd_addr),
    .post_rd_data    (post_rd_data),
    .candidate_count (candidate_count),
    .candidate_list  (candidate_list)
  );

  posterior_model u_post (
    .clk     (clk),
    .rd_en   (post_rd_en),
    .rd_addr (post_rd_addr),
    .rd_data (post_rd_data),
    .wr_en   (1'b0),
    .wr_addr (8'd0),
    .wr_data (128'd0)
  );

  // --------------------------------------------------------------------------
  // Edge table read from the schedule ROM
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

  task automatic read_table();
    for (int layer = 0; layer < 96; layer++) begin
      for (int e = 0; e < 6; e++) begin
        rom_layer = 7'(layer);
        rom_edge = 3'(e);
        #1;
        edge_word[layer][e] = rom_word;
        edge_rotation[layer][e] = rom_rotation;
        if (e == 0) begin
          degree[layer] = rom_degree6 ? 6 : 3;
        end
      end
    end
  endtask

  function automatic int variable_of(int layer, int lane, int e);
    return edge_word[layer][e] * 16 + ((edge_rotation[layer][e] + lane) % 16);
  endfunction

  // --------------------------------------------------------------------------
  // Lists and reference
  // --------------------------------------------------------------------------

  int list_layer [0:15];
  int list_lane [0:15];
  int entries;

  // Checks of a few variables, so that the list shares variables, plus some
  // random checks, sorted in pass order and cut to sixteen
  task automatic make_list(int seeds, int extra);
    logic picked [0:1535];
    int target;
    for (int c = 0; c < 1536; c++) begin
      picked[c] = 1'b0;
    end
    for (int k = 0; k < seeds; k++) begin
      target = $urandom_range(0, 2559);
      for (int layer = 0; layer < 96; layer++) begin
        for (int lane = 0; lane < 16; lane++) begin
          for (int e = 0; e < degree[layer]; e++) begin
            if (variable_of(layer, lane, e) == target) begin
              picked[16 * layer + lane] = 1'b1;
            end
          end
        end
      end
    end
    for (int k = 0; k < extra; k++) begin
      picked[$urandom_range(0, 1535)] = 1'b1;
    end
    entries = 0;
    for (int c = 0; c < 1536 && entries < 16; c++) begin
      if (picked[c]) begin
        list_layer[entries] = c / 16;
        list_lane[entries] = c % 16;
        entries++;
      end
    end
  endtask

  // Sixteen checks drawn from the neighbourhoods of a few checks, so that
  // many variables are shared
  task automatic make_cluster(int centres);
    logic near [0:1535];
    int pool [0:1535];
    int pool_size;
    int pick;
    int centre;
    int v;
    logic picked [0:1535];
    for (int c = 0; c < 1536; c++) begin
      near[c] = 1'b0;
      picked[c] = 1'b0;
    end
    for (int k = 0; k < centres; k++) begin
      centre = $urandom_range(0, 1535);
      for (int e = 0; e < degree[centre / 16]; e++) begin
        v = variable_of(centre / 16, centre % 16, e);
        for (int layer = 0; layer < 96; layer++) begin
          for (int lane = 0; lane < 16; lane++) begin
            for (int f = 0; f < degree[layer]; f++) begin
              if (variable_of(layer, lane, f) == v) begin
                near[16 * layer + lane] = 1'b1;
              end
            end
          end
        end
      end
    end
    pool_size = 0;
    for (int c = 0; c < 1536; c++) begin
      if (near[c]) begin
        pool[pool_size] = c;
        pool_size++;
      end
    end
    for (int k = 0; k < 16 && pool_size > 0; k++) begin
      pick = $urandom_range(0, pool_size - 1);
      picked[pool[pick]] = 1'b1;
      pool[pick] = pool[pool_size - 1];
      pool_size--;
    end
    entries = 0;
    for (int c = 0; c < 1536; c++) begin
      if (picked[c]) begin
        list_layer[entries] = c / 16;
        list_lane[entries] = c % 16;
        entries++;
      end
    end
  endtask

  int expected_count;
  int truncated = 0;
  int full_lists = 0;
  int expected_entry [0:7];

  task automatic reference();
    int seen [0:95];
    int times [0:95];
    int distinct;
    int shared [0:95];
    int magnitude [0:95];
    int shared_count;
    int v;
    int found;
    int order [0:95];
    int key;
    int position;
    logic signed [7:0] p;

    distinct = 0;
    for (int k = 0; k < entries; k++) begin
      for (int e = 0; e < degree[list_layer[k]]; e++) begin
        v = variable_of(list_layer[k], list_lane[k], e);
        found = -1;
        for (int i = 0; i < distinct; i++) begin
          if (seen[i] == v) begin
            found = i;
          end
        end
        if (found < 0) begin
          seen[distinct] = v;
          times[distinct] = 1;
          distinct++;
        end else begin
          times[found]++;
        end
      end
    end
    shared_count = 0;
    for (int i = 0; i < distinct; i++) begin
      if (times[i] >= 2) begin
        p = u_post.get(seen[i]);
        shared[shared_count] = seen[i] | ((p < 0) ? 4096 : 0);
        magnitude[shared_count] = (p < 0) ? -p : p;
        shared_count++;
      end
    end

    // stable insertion sort by magnitude
    for (int i = 0; i < shared_count; i++) begin
      order[i] = i;
    end
    for (int i = 1; i < shared_count; i++) begin
      key = order[i];
      position = i - 1;
      while (position >= 0 && magnitude[order[position]] > magnitude[key]) begin
        order[position + 1] = order[position];
        position--;
      end
      order[position + 1] = key;
    end
    expected_count = (shared_count > 8) ? 8 : shared_count;
    if (shared_count > 8) begin
      truncated++;
    end
    if (entries == 16) begin
      full_lists++;
    end
    for (int i = 0; i < expected_count; i++) begin
      expected_entry[i] = shared[order[i]];
    end
  endtask

  // --------------------------------------------------------------------------
  // One selection
  // --------------------------------------------------------------------------

  int worst_cycles = 0;

  task automatic select(int spread, string name);
    int cycles;
    for (int t = 0; t < 2560; t++) begin
      u_post.set(t, 8'($urandom_range(0, 2 * spread) - spread));
    end
    reference();

    @(negedge clk);
    unsat_entries = 5'(entries);
    for (int k = 0; k < 16; k++) begin
      unsat_layer[7 * k +: 7] = (k < entries) ? 7'(list_layer[k]) : 7'($urandom);
      unsat_lane[4 * k +: 4] = (k < entries) ? 4'(list_lane[k]) : 4'($urandom);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        $fatal(1, "FAIL tb_candidate_select %s: no done", name);
      end
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end

    if (candidate_count != 4'(expected_count)) begin
      $display("FAIL %s (%0d entries): count %0d, expected %0d", name, entries, candidate_count, expected_count);
      errors++;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (candidate_list[13 * i +: 13] !== 13'(expected_entry[i])) begin
        $display("FAIL %s: entry %0d is %04h, expected %04h", name, i, candidate_list[13 * i +: 13], expected_entry[i]);
        errors++;
      end
    end
  endtask

  initial begin
    #50000000;
    $fatal(1, "FAIL tb_candidate_select: watchdog");
  end

  initial begin
    int trials;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    read_table();

    entries = 0;
    select(6, "empty list");
    make_list(0, 1);
    select(6, "one check");

    trials = 0;
    for (int seeds = 1; seeds <= 6; seeds++) begin
      for (int extra = 0; extra <= 8; extra += 4) begin
        for (int spread = 2; spread <= 127; spread *= 5) begin
          repeat (4) begin
            make_list(seeds, extra);
            select(spread, $sformatf("seeds %0d extra %0d spread %0d", seeds, extra, spread));
            trials++;
          end
        end
      end
    end
    for (int k = 0; k < 300; k++) begin
      make_cluster($urandom_range(1, 2));
      select($urandom_range(1, 40), "cluster");
      trials++;
    end
    for (int k = 0; k < 100; k++) begin
      make_list($urandom_range(0, 8), $urandom_range(0, 20));
      select($urandom_range(1, 127), "random");
      trials++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_candidate_select: %0d errors", errors);
    end
    $display("CYCLES candidate selection, worst of %0d     start to done %0d", trials + 2, worst_cycles);
    $display("PASS tb_candidate_select: %0d lists, %0d of 16 entries, %0d with more than 8 candidates", trials + 2, full_lists, truncated);
    $finish;
  end

endmodule
