--- a/tb/ptu_tb.sv
+++ b/tb/ptu_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [31:0] PENDING = 32'h04;
   localparam logic [31:0] ORDER_ERR = 32'h08;
   localparam logic [31:0] WT_ERR = 32'h10;
+  localparam logic [31:0] SATURATED = 32'h20;
   localparam logic [31:0] REUSE = 32'h100;
 
   // clocks
@@ -136,6 +137,9 @@
   logic [259:0] expect_file [MAX_OUT];
   logic [35:0] config_file [5];
   logic [35:0] count_file [3];
+  logic [131:0] saturation_file [MAX_OUT / 8];
+  logic [59:0] tie_file [64];
+  logic [59:0] clamp_file [1024];
 
   logic [127:0] weight_mem [2][WEIGHT_BEATS];
   logic [259:0] input_mem [2][MAX_IN];
@@ -145,6 +149,8 @@
   int case_inputs [2];
   int case_outputs [2];
   string case_name [2];
+  int first_saturated [2];
+  logic [55:0] case_tie [2][2];
 
   function automatic bit file_ok(string path);
     int fd;
@@ -154,10 +160,14 @@
     return 1'b1;
   endfunction
 
-  task automatic load_case(int which, string name);
+  task automatic load_case(int which, string name, string source = "", bit own_weights = 1'b0);
     string dir;
+    string results;
+    string weights;
     bit ok;
-    dir = {"tests/cases/", name, "/"};
+    dir = {"tests/cases/", source == "" ? name : source, "/"};
+    results = {"tests/cases_b/", name, "/"};
+    weights = own_weights ? results : dir;
     case_name[which] = name;
     ok = 1'b1;
     foreach (weight_file[i]) weight_file[i] = {4'hF, 128'd0};
@@ -165,16 +175,21 @@
     foreach (expect_file[i]) expect_file[i] = {1'b1, 259'd0};
     foreach (config_file[i]) config_file[i] = {4'hF, 32'd0};
     foreach (count_file[i]) count_file[i] = {4'hF, 32'd0};
-    if (!file_ok({dir, "config.hex"}) || !file_ok({dir, "counts.hex"}) || !file_ok({dir, "weights.hex"})
-        || !file_ok({dir, "input.hex"}) || !file_ok({dir, "expected.hex"})) begin
-      fail($sformatf("case %s: a case file is missing in %s", name, dir));
+    foreach (saturation_file[i]) saturation_file[i] = {4'hF, 128'd0};
+    foreach (tie_file[i]) tie_file[i] = {4'hF, 56'd0};
+    if (!file_ok({results, "config.hex"}) || !file_ok({dir, "counts.hex"}) || !file_ok({weights, "weights.hex"})
+        || !file_ok({dir, "input.hex"}) || !file_ok({results, "expected.hex"})
+        || !file_ok({results, "saturation.hex"}) || !file_ok({results, "ties.hex"})) begin
+      fail($sformatf("case %s: a case file is missing in %s or %s", name, dir, results));
       finish_bench();
     end
-    $readmemh({dir, "config.hex"}, config_file);
+    $readmemh({results, "config.hex"}, config_file);
     $readmemh({dir, "counts.hex"}, count_file);
-    $readmemh({dir, "weights.hex"}, weight_file);
+    $readmemh({weights, "weights.hex"}, weight_file);
     $readmemh({dir, "input.hex"}, input_file);
-    $readmemh({dir, "expected.hex"}, expect_file);
+    $readmemh({results, "expected.hex"}, expect_file);
+    $readmemh({results, "saturation.hex"}, saturation_file);
+    $readmemh({results, "ties.hex"}, tie_file);
 
     foreach (config_file[i]) if (config_file[i][35:32] != 0) ok = 1'b0;
     foreach (count_file[i]) if (count_file[i][35:32] != 0) ok = 1'b0;
@@ -204,6 +219,22 @@
       fail($sformatf("case %s: weights.hex, input.hex or expected.hex does not match counts.hex", name));
       finish_bench();
     end
+    for (int i = 0; i < MAX_OUT / 8; i++)
+      if ((i < case_outputs[which] / 8) == saturation_file[i][131]) ok = 1'b0;
+    if (!ok) begin
+      fail($sformatf("case %s: saturation.hex does not match counts.hex", name));
+      finish_bench();
+    end
+
+    // the first output beat with a saturated channel, and the first tie of each sign that alone changes a token
+    first_saturated[which] = -1;
+    for (int t = case_outputs[which] / 8 - 1; t >= 0; t--)
+      for (int c = 127; c >= 0; c--)
+        if (saturation_file[t][c]) first_saturated[which] = 8 * t + c / 16;
+    case_tie[which][0] = '1;
+    case_tie[which][1] = '1;
+    for (int i = 63; i >= 0; i--)
+      if (tie_file[i][59:56] == 0) case_tie[which][tie_file[i][52]] = tie_file[i][55:0];
     foreach (weight_file[i]) weight_mem[which][i] = weight_file[i][127:0];
     foreach (input_file[i]) input_mem[which][i] = input_file[i];
     foreach (expect_file[i]) expect_mem[which][i] = expect_file[i];
@@ -466,6 +497,9 @@
   int slot_end_edge = 0;
   int last_slot_bound = -1;
   bit wt_ready_seen = 1'b0;
+  int saturated_beat = -1;
+  realtime saturated_offered_at = -1;
+  realtime saturated_sent_at = -1;
 
   always @(posedge core_clk) begin
     core_cycle++;
@@ -487,6 +521,11 @@
       out_held_data = pair_out_data;
       out_held_last = pair_out_last;
 
+      if (pair_out_valid && out_layer == 0 && out_index == saturated_beat && saturated_offered_at < 0)
+        saturated_offered_at = $realtime;
+      if (pair_out_valid && pair_out_ready && out_layer == 0 && out_index == saturated_beat && saturated_sent_at < 0)
+        saturated_sent_at = $realtime;
+
       if (pair_out_valid && pair_out_ready) begin
         if (out_layer >= plan_layers) begin
           fail("output beat with no layer running");
@@ -686,7 +725,7 @@
 
   task automatic read_status(output logic [31:0] status);
     reg_read_word(STATUS, status);
-    if (status[31:5] != 0) fail($sformatf("STATUS reserved bits read %h", status));
+    if (status[31:6] != 0) fail($sformatf("STATUS reserved bits read %h", status));
   endtask
 
   task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
@@ -1579,6 +1618,200 @@
       fail("the core reset sweep did not reach every part of the handshake");
   endtask
 
+  // STATUS read again and again until output beat `beats` of the layer has left. In a read made at a cfg_clk
+  // edge SATURATED is never set before the first saturated beat has been offered, and always set from three
+  // cfg_clk cycles after that beat has left. Only the first miss of a watch is printed.
+  task automatic watch_flag(int beats, string what);
+    logic [31:0] status;
+    int reads;
+    int set;
+    int misses;
+    reads = 0;
+    set = 0;
+    misses = 0;
+    while (out_layer == 0 && out_index < beats) begin
+      read_status(status);
+      reads++;
+      set += status[5];
+      if (status[5] && (saturated_offered_at < 0 || saturated_offered_at > access_at)) begin
+        if (misses == 0)
+          fail($sformatf("%s: SATURATED reads 1 before beat %0d, the first with a saturated channel, was offered",
+                         what, saturated_beat));
+        misses++;
+      end
+      if (!status[5] && saturated_sent_at >= 0 && access_at >= saturated_sent_at + 3 * cfg_period) begin
+        if (misses == 0)
+          fail($sformatf("%s: SATURATED reads 0 %0.1f ns after beat %0d, the first with a saturated channel, left",
+                         what, access_at - saturated_sent_at, saturated_beat));
+        misses++;
+      end
+    end
+    if (misses > 1) fail($sformatf("%s: SATURATED wrong in %0d of %0d reads", what, misses, reads));
+    if (saturated_sent_at < 0 || set == 0)
+      fail($sformatf("%s: beat %0d, the first with a saturated channel, never left or never set the flag", what,
+                     saturated_beat));
+    $display("%s: %0d reads of STATUS, %0d with SATURATED", what, reads, set);
+  endtask
+
+  // The B stepping's rounding and saturation flag, on the corners layer at an OUT_SCALE whose first saturated
+  // result lies in token 22, so that the flag is seen clear over the results before it, and then the
+  // requantizer's clamps on a layer of their own.
+  task automatic test_stepping();
+    int first;
+    int mismatches;
+    int reads;
+    logic [31:0] status;
+    load_case(0, "corners_late", "corners");
+    if (first_saturated[0] < 64) fail($sformatf("case corners_late saturates from beat %0d", first_saturated[0]));
+    for (int sign = 0; sign < 2; sign++)
+      if (case_tie[0][sign] == '1) fail($sformatf("case corners_late has no tie of sign %0d that alone changes a token",
+                                                  sign));
+    start_clean();
+    check_idle("after reset");
+
+    plan_clear();
+    send_total = 0;
+    build_stream(0, first);
+    wt_count = 0;
+    wt_limit = 0;
+    plan_add(0, WEIGHT_BEATS);
+    // the beats are compared after the layer, ties first
+    plan_check[0] = 0;
+    saturated_beat = first_saturated[0];
+    write_case_values(0, case_tiles[0], 32'h0);
+    commit();
+    wait_status(ACTIVE, ACTIVE, 40, "layer applied");
+    fork
+      drive_weights(0, 1'b0);
+      drive_inputs(first, send_total, 1'b0);
+    join_none
+    watch_flag(saturated_beat + 24, "up to the first saturated beat");
+
+    // neither a write to STATUS nor a cfg reset alone clears the flag
+    reg_write_word(STATUS, 32'hFFFFFFFF);
+    reg_write_word(STATUS, SATURATED);
+    wait_cfg(3);
+    expect_status(SATURATED | ACTIVE, SATURATED | ACTIVE, "after writes to STATUS");
+    cfg_reset(3);
+    wait_cfg(6);
+    expect_status(SATURATED | ACTIVE | LOADED, SATURATED | ACTIVE | LOADED, "after a cfg reset alone");
+
+    // a commit captured during the layer leaves the flag set until the layer ends and the commit applies
+    write_case_values(0, 0, REUSE);
+    commit();
+    wait_commit_done(40, "commit captured during the layer");
+    mismatches = 0;
+    reads = 0;
+    while (out_layer == 0) begin
+      read_status(status);
+      if (out_layer == 0) begin
+        reads++;
+        if ((status & (SATURATED | PENDING)) != (SATURATED | PENDING)) begin
+          if (mismatches == 0)
+            fail($sformatf("STATUS reads %h with the layer still running and a commit captured", status));
+          mismatches++;
+        end
+      end
+    end
+    if (mismatches > 1) fail($sformatf("SATURATED or PENDING clear in %0d of %0d reads", mismatches, reads));
+    wait_cfg(3);
+    expect_status(32'hFFFFFFFF, LOADED, "TILES = 0 with REUSE applied after the saturated layer");
+
+    // A tie at the rounding bit that alone changes a token: bit 16 of the product set and bits 15 to 0 clear.
+    // Half up and half to even differ where the bits above are even, for a positive and a negative product.
+    for (int sign = 0; sign < 2; sign++) begin
+      int token;
+      int wrong;
+      int at;
+      token = int'(case_tie[0][sign][51:36]);
+      wrong = 0;
+      at = -1;
+      if (case_tie[0][sign][7:0] == 0) fail($sformatf("tie of token %0d changes no beat", token));
+      for (int b = 7; b >= 0; b--)
+        if (case_tie[0][sign][b] && got_mem[8 * token + b] != expect_mem[0][8 * token + b][256:0]) begin
+          wrong++;
+          at = b;
+        end
+      if (wrong > 0)
+        fail($sformatf("%s tie in token %0d: %0d of its beats wrong, beat %0d got %h, expected %h",
+                       sign ? "negative" : "positive", token, wrong, at, got_mem[8 * token + at][255:0],
+                       expect_mem[0][8 * token + at][255:0]));
+      $display("%s tie in token %0d, partition %0d, unit %0d: %0d half up, %0d half to even, beats %b changed",
+               sign ? "negative" : "positive", token, case_tie[0][sign][35:32], case_tie[0][sign][31:24],
+               $signed(case_tie[0][sign][23:16]), $signed(case_tie[0][sign][15:8]), case_tie[0][sign][7:0]);
+    end
+    mismatches = 0;
+    for (int i = 0; i < case_outputs[0]; i++)
+      if (got_mem[i] != expect_mem[0][i][256:0]) begin
+        if (mismatches < 3)
+          fail($sformatf("token %0d beat %0d: got %h, expected %h", i / 8, i % 8, got_mem[i][255:0],
+                         expect_mem[0][i][255:0]));
+        mismatches++;
+      end
+    if (mismatches > 0) fail($sformatf("%0d of %0d output beats differ", mismatches, case_outputs[0]));
+
+    // a core reset clears the flag, here in a layer over the loaded weights whose first beat saturates
+    plan_clear();
+    send_total = 0;
+    build_stream(0, first);
+    plan_add(0, 0);
+    plan_check[0] = 0;
+    saturated_beat = 0;
+    saturated_offered_at = -1;
+    saturated_sent_at = -1;
+    write_values(case_config[0][0], 32'h7F000000, case_config[0][2], case_tiles[0], REUSE);
+    commit();
+    wait_status(ACTIVE | LOADED | SATURATED, ACTIVE | LOADED, 40, "REUSE layer at OUT_SCALE 2^127 applied");
+    fork
+      drive_inputs(first, send_total, 1'b0);
+    join_none
+    watch_flag(16, "second layer");
+    core_reset(5);
+    plan_clear();
+    wait_cfg(4);
+    expect_status(32'hFFFFFFFF, 32'h0, "core reset after a saturated result");
+
+    // Units 8k + 3 of the clamps case clamp v from below to -32768 and meet ties next to both clamps of h(j).
+    // clamps.hex lists each such value whose alternative alone changes a beat: v taken as -32767 (kind 0),
+    // and half up at a tie next to -128 (kind 1) or next to 127 (kind 2).
+    load_case(0, "clamps", "tiny", 1'b1);
+    foreach (clamp_file[i]) clamp_file[i] = {4'hF, 56'd0};
+    if (!file_ok("tests/cases_b/clamps/clamps.hex")) begin
+      fail("case clamps: clamps.hex is missing");
+      finish_bench();
+    end
+    $readmemh("tests/cases_b/clamps/clamps.hex", clamp_file);
+    run_layer(200000);
+    for (int kind = 0; kind < 3; kind++) begin
+      int listed;
+      int wrong;
+      int at;
+      listed = 0;
+      wrong = 0;
+      at = -1;
+      foreach (clamp_file[i])
+        if (clamp_file[i][59:52] == 8'(kind) && clamp_file[i][7:0] != 0) begin
+          int token;
+          bit bad;
+          token = int'(clamp_file[i][51:36]);
+          bad = 1'b0;
+          for (int b = 0; b < 8; b++)
+            if (clamp_file[i][b] && got_mem[8 * token + b] != expect_mem[0][8 * token + b][256:0]) bad = 1'b1;
+          if (at < 0) at = i;
+          listed++;
+          wrong += bad;
+        end
+      if (listed == 0) fail($sformatf("case clamps lists no value of kind %0d that changes a beat", kind));
+      else begin
+        if (wrong > 0)
+          fail($sformatf("case clamps: %0d of %0d values of kind %0d with wrong beats", wrong, listed, kind));
+        $display("clamps kind %0d: %0d values, first in token %0d, partition %0d, unit %0d: %0d, else %0d, beats %b",
+                 kind, listed, clamp_file[at][51:36], clamp_file[at][35:32], clamp_file[at][31:24],
+                 $signed(clamp_file[at][23:16]), $signed(clamp_file[at][15:8]), clamp_file[at][7:0]);
+      end
+    end
+  endtask
+
   initial begin
     int seed;
     int watchdog;
@@ -1605,6 +1838,7 @@
       "resets_both": test_resets_both();
       "resets_sweep": test_resets_sweep();
       "specials": test_specials();
+      "stepping": test_stepping();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_core(20);
