diff --git a/model/attn_model_pkg.sv b/model/attn_model_pkg.sv
index aedf7fb..34f5e86 100644
--- a/model/attn_model_pkg.sv
+++ b/model/attn_model_pkg.sv
@@ -11,6 +11,11 @@ package attn_model_pkg;
   localparam int SCALED_MAX      = (1 << 23) - 1;
   localparam int SCALED_MIN      = -(1 << 23);
 
+  // Revision of the scorer that the model follows, revision A by default
+  typedef enum int {REVISION_A, REVISION_B} revision_t;
+
+  revision_t revision = REVISION_A;
+
   // ==========================================================================
   // Block summary and bounds
   // ==========================================================================
@@ -100,17 +105,24 @@ package attn_model_pkg;
   // Threshold rule
   // ==========================================================================
 
+  // Keep rule of revision B, block 0 and the two newest blocks
+  function automatic bit kept_block(input int block, input int newest, input int second_newest);
+    if (revision != REVISION_B) return 0;
+    return block == 0 || block == newest || block == second_newest;
+  endfunction
+
   // One block of the loop, in block order. Returns whether it survives.
   function automatic bit threshold_step(input bit takes_part,
                                         input int upper,
                                         input int lower,
                                         input logic [15:0] margin,
                                         input bit skip_enable,
-                                        inout int threshold);
+                                        inout int threshold,
+                                        input bit kept = 0);
     bit survives;
     int lowered;
     if (!skip_enable) return takes_part;
-    survives = takes_part && (upper >= threshold);
+    survives = takes_part && (upper >= threshold || kept);
     lowered  = lower - int'(margin);
     if (takes_part && lowered > threshold) threshold = lowered;
     return survives;
@@ -122,7 +134,9 @@ package attn_model_pkg;
                                          input int length,
                                          input logic [15:0] margin,
                                          input bit skip_enable,
-                                         output int survivors [$]);
+                                         output int survivors [$],
+                                         input int newest = -1,
+                                         input int second_newest = -1);
     /* verilator no_inline_task */
     int threshold;
     int blocks;
@@ -137,7 +151,8 @@ package attn_model_pkg;
       int lower;
       block_summary(keys, b, cmax, cmin);
       block_bounds(q, cmax, cmin, upper, lower);
-      if (threshold_step(valid[b], upper, lower, margin, skip_enable, threshold)) begin
+      if (threshold_step(valid[b], upper, lower, margin, skip_enable, threshold,
+                         kept_block(b, newest, second_newest))) begin
         survivors.push_back(b);
       end
     end
@@ -284,7 +299,9 @@ package attn_model_pkg;
                                    input logic [15:0] margin,
                                    input bit skip_enable,
                                    output logic [255:0] beats [4],
-                                   output int token_count);
+                                   output int token_count,
+                                   input int newest = -1,
+                                   input int second_newest = -1);
     /* verilator no_inline_task */
     int         survivors [$];
     int         maximum;
@@ -292,7 +309,7 @@ package attn_model_pkg;
     longint     accumulators [64];
     logic [26:0] recip;
 
-    pass_survivors(q, keys, valid, length, margin, skip_enable, survivors);
+    pass_survivors(q, keys, valid, length, margin, skip_enable, survivors, newest, second_newest);
     maximum     = 0;
     sum         = 0;
     token_count = 0;
diff --git a/model/attn_scorer_model.sv b/model/attn_scorer_model.sv
index c74ce2b..66fad68 100644
--- a/model/attn_scorer_model.sv
+++ b/model/attn_scorer_model.sv
@@ -70,6 +70,8 @@ module attn_scorer_model
   int          steps;
   logic [15:0] margin;
   bit          skip_enable;
+  int          newest;
+  int          second_newest;
 
   // Scan, loop and queue
   bit          scan_active;
@@ -260,7 +262,7 @@ module attn_scorer_model
         block      = LANES * stages[BOUND_STAGES - 1].step + i;
         takes_part = stages[BOUND_STAGES - 1].valid[i] && (block < blocks);
         if (threshold_step(takes_part, stages[BOUND_STAGES - 1].upper[i], stages[BOUND_STAGES - 1].lower[i],
-                           margin, skip_enable, threshold)) begin
+                           margin, skip_enable, threshold, kept_block(block, newest, second_newest))) begin
           pushes.push_back(block);
         end
       end
@@ -384,6 +386,8 @@ module attn_scorer_model
       if (in_qry_last) begin
         length        = int'(in_qry_data[26:16]);
         blocks        = block_count(length);
+        newest        = int'(in_qry_data[33:27]);
+        second_newest = int'(in_qry_data[40:34]);
         steps         = (LANES == 2) ? (blocks + 1) / 2 : blocks;
         margin        = in_cfg_margin;
         skip_enable   = in_cfg_skip_enable;
