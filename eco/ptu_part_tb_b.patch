--- a/tests/part/ptu_part_tb.sv
+++ b/tests/part/ptu_part_tb.sv
@@ -50,6 +50,7 @@
   reg [23:0]  psum [0:8*128*MAX_TOKENS-1];
 
   string  case_dir;
+  string  results_dir;
   integer tiles;
   integer tokens;
   integer partition;
@@ -232,7 +233,10 @@
     $readmemh({case_dir, "/config.hex"}, config_words);
     $readmemh({case_dir, "/weights.hex"}, weights);
     $readmemh({case_dir, "/norm.hex"}, norm);
-    $readmemh({case_dir, "/psum.hex"}, psum);
+    // the B stepping's partial sums come from their own folder
+    if (!$value$plusargs("results=%s", results_dir))
+      results_dir = case_dir;
+    $readmemh({results_dir, "/psum.hex"}, psum);
     tiles = config_words[3];
     tokens = 32 * tiles;
     if (tiles < 1 || tokens > MAX_TOKENS)
