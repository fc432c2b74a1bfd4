diff --git a/rtl/addax_ldpc.sv b/rtl/addax_ldpc.sv
index d23e719..948c55d 100644
--- a/rtl/addax_ldpc.sv
+++ b/rtl/addax_ldpc.sv
@@ -269,6 +269,8 @@ module addax_ldpc (
     .state_busy          (state_busy),
     .state_search        (state_search),
     .input_held          (input_held),
+    .dec_valid           (dec_valid),
+    .dec_ready           (dec_ready),
     .ctrl_max_iterations (ctrl_max_iterations),
     .ctrl_early_stop     (ctrl_early_stop),
     .ctrl_search_enable  (ctrl_search_enable)
diff --git a/rtl/register_bank.sv b/rtl/register_bank.sv
index 224aeae..f05a6cb 100644
--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -18,6 +18,8 @@ module register_bank (
   input  logic        state_busy,
   input  logic        state_search,
   input  logic        input_held,
+  input  logic        dec_valid,
+  input  logic        dec_ready,
   output logic [5:0]  ctrl_max_iterations,
   output logic        ctrl_early_stop,
   output logic        ctrl_search_enable
@@ -41,7 +43,7 @@ module register_bank (
   localparam logic [5:0]  ADDR_REVISION         = 6'h0B;
   localparam logic [31:0] ID_VALUE              = 32'h4C445043;
   localparam logic [7:0]  BASE_REVISION         = 8'h02;
-  localparam logic [7:0]  LAYER_REVISION        = 8'h00;
+  localparam logic [7:0]  LAYER_REVISION        = 8'h01;
 
   // --------------------------------------------------------------------------
   // Request
@@ -169,6 +171,20 @@ module register_bank (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Output stall
+  // --------------------------------------------------------------------------
+
+  logic output_stalled;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_stalled <= 1'b0;
+    end else begin
+      output_stalled <= dec_valid & ~dec_ready;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Layer revision
   // --------------------------------------------------------------------------
@@ -201,7 +217,7 @@ module register_bank (
     case (held_addr)
       ADDR_ID:               read_value = ID_VALUE;
       ADDR_CONTROL:          read_value = {22'd0, ctrl_search_enable, ctrl_early_stop, 2'd0, ctrl_max_iterations};
-      ADDR_STATE:            read_value = {29'd0, input_held, state_search, state_busy};
+      ADDR_STATE:            read_value = {28'd0, output_stalled, input_held, state_search, state_busy};
       ADDR_FRAMES_RECEIVED,
       ADDR_FRAMES_ACCEPTED,
       ADDR_FRAMES_FAILED,
