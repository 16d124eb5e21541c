--- a/rtl/top/ptu_regs.v
+++ b/rtl/top/ptu_regs.v
@@ -13,7 +13,7 @@
 
   output            commit_req,
   input             commit_ack,
-  input      [4:0]  core_status,
+  input      [5:0]  core_status,
 
   output reg [31:0] in_scale,
   output reg [31:0] out_scale,
@@ -32,7 +32,7 @@
 
   // crossings from the core
   wire       ack_seen;
-  wire [4:0] status;
+  wire [5:0] status;
 
   ptu_sync2 u_ack_sync (
     .clk (cfg_clk),
@@ -40,7 +40,7 @@
     .q   (ack_seen)
   );
 
-  ptu_sync2 #(.WIDTH(5)) u_status_sync (
+  ptu_sync2 #(.WIDTH(6)) u_status_sync (
     .clk (cfg_clk),
     .d   (core_status),
     .q   (status)
@@ -113,7 +113,7 @@
   always @(*) begin
     case (index)
       CTRL:      read_value = {31'd0, in_flight};
-      STATUS:    read_value = {27'd0, status};
+      STATUS:    read_value = {26'd0, status};
       IN_SCALE:  read_value = in_scale;
       OUT_SCALE: read_value = out_scale;
       EPSILON:   read_value = epsilon;
--- a/rtl/top/ptu_top.v
+++ b/rtl/top/ptu_top.v
@@ -55,7 +55,8 @@
   // register block
   wire        commit_req;
   wire        commit_ack;
-  wire [4:0]  core_status;
+  wire [5:0]  core_status;
+  reg         saturated;
   wire [31:0] staged_in_scale;
   wire [31:0] staged_out_scale;
   wire [31:0] staged_epsilon;
@@ -120,7 +121,7 @@
     .tiles            (tiles)
   );
 
-  assign core_status = {wt_err, order_err, pending, loaded, active};
+  assign core_status = {saturated, wt_err, order_err, pending, loaded, active};
 
   // weight distribution
   wire         slot_idle;
@@ -607,15 +608,27 @@
     out_scale_copy <= out_scale;
   end
 
+  wire [3:0] out_sat;
+
   ptu_out_arith u_out_arith (
     .core_clk  (core_clk),
     .out_scale (out_scale_copy),
     .in_sum    (tree_sum),
     .in_res    (residual),
     .out_data  (result_data),
-    .out_sat   ()
+    .out_sat   (out_sat)
   );
 
+  // sticky saturation flag, set by a result beat written with a saturated channel and cleared as a layer starts
+  always @(posedge core_clk) begin
+    if (!core_rst)
+      saturated <= 1'b0;
+    else if (layer_start)
+      saturated <= 1'b0;
+    else if (result_valid && out_sat != 4'd0)
+      saturated <= 1'b1;
+  end
+
   // residual and output store
   ptu_res_store u_res_store (
     .core_clk       (core_clk),
