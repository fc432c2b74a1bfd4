diff --git a/tb/addax_ldpc_tb.sv b/tb/addax_ldpc_tb.sv
index 6683d1c..6a4e4b8 100644
--- a/tb/addax_ldpc_tb.sv
+++ b/tb/addax_ldpc_tb.sv
@@ -36,7 +36,7 @@ module addax_ldpc_tb;
 
   localparam logic [31:0] ID_VALUE              = 32'h4C445043;
   localparam logic [7:0]  BASE_REVISION         = 8'h02;
-  localparam logic [7:0]  LAYER_REVISION        = 8'h00;
+  localparam logic [7:0]  LAYER_REVISION        = 8'h01;
   localparam logic [31:0] REVISION_VALUE        = {16'd0, BASE_REVISION, LAYER_REVISION};
   localparam logic [31:0] CONTROL_RESET         = 32'h0000_0314;
   localparam logic [31:0] CONTROL_MASK          = 32'h0000_033F;
@@ -1184,7 +1184,7 @@ module addax_ldpc_tb;
       wait (state_poll);
       register_read(ADDR_STATE, value);
       state_seen = state_seen | value;
-      if (value[31:3] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
+      if (value[31:4] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
       if (value[1] && !value[0]) report_error($sformatf("STATE 0x%08h: search active while not busy", value));
       repeat (20) @(posedge cfg_clk);
     end
@@ -1460,17 +1460,32 @@ module addax_ldpc_tb;
     register_write(ADDR_FRAMES_FAILED, tally_failed);
     register_write(ADDR_SEARCH_RESCUES, tally_rescues);
     sink_ready_percent = 0;
+    register_read(ADDR_STATE, value);
+    if (value[3]) report_error($sformatf("STATE 0x%08h shows the output stalled with no beat waiting", value));
     for (int i = 0; i < 4; i++) play_frame(quick_frames[i % quick_frames.size()]);
     seen = 1'b0;
     for (int poll = 0; poll < 400 && !seen; poll++) begin
       register_read(ADDR_STATE, value);
       seen = value[2];
-      if (value[31:3] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
+      if (value[31:4] != 0) report_error($sformatf("STATE 0x%08h sets unused bits", value));
     end
     if (!seen) report_error("STATE never showed input held with both channel buffers full");
     if (llr_ready) report_error("llr_ready high while STATE shows input held");
+
+    // output stalled while a beat waits, cleared once the sink takes beats
+    for (int waited = 0; waited < 20_000 && !dec_valid; waited++) @(posedge core_clk);
+    wait_cycles(4);
+    if (!dec_valid || dec_ready) report_error("no output beat waiting with the sink stalled");
+    register_read(ADDR_STATE, value);
+    if (!value[3]) report_error($sformatf("STATE 0x%08h with a beat waiting, expected output stalled", value));
     sink_ready_percent = 100;
+    while (!source_idle() || expect_queue.size() != 0) begin
+      register_read(ADDR_STATE, value);
+      if (value[3]) report_error($sformatf("STATE 0x%08h with the sink taking every beat, expected no stall", value));
+    end
     wait_drained();
+    register_read(ADDR_STATE, value);
+    if (value[3]) report_error($sformatf("STATE 0x%08h shows the output stalled at idle", value));
     check_counters("registers");
   endtask
 
diff --git a/tb/unit/ports/tb_register_port.sv b/tb/unit/ports/tb_register_port.sv
index ecdf3d8..3a7e71f 100644
--- a/tb/unit/ports/tb_register_port.sv
+++ b/tb/unit/ports/tb_register_port.sv
@@ -132,6 +132,8 @@ module tb_register_port;
     .state_busy          (state_busy),
     .state_search        (state_search),
     .input_held          (input_held),
+    .dec_valid           (1'b0),
+    .dec_ready           (1'b1),
     .ctrl_max_iterations (ctrl_max_iterations),
     .ctrl_early_stop     (ctrl_early_stop),
     .ctrl_search_enable  (ctrl_search_enable)
@@ -190,7 +192,7 @@ module tb_register_port;
     case (addr)
       6'h02: return {29'd0, input_held, state_search, state_busy};
       6'h09: return {22'd0, iteration_cycles};
-      6'h0B: return 32'h0000_0200;
+      6'h0B: return 32'h0000_0201;
       default: return (addr <= 6'h0A) ? ref_regs[addr[3:0]] : 32'd0;
     endcase
   endfunction
