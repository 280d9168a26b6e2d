diff --git a/model/attn_model_pkg.sv b/model/attn_model_pkg.sv
index eceed29..8517ced 100644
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
@@ -100,24 +105,31 @@ package attn_model_pkg;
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
   endfunction
 
   // Revision A skips by the threshold alone, so the newest blocks of the
-  // query do not change its survivors.
+  // query change the survivors only in revision B.
   function automatic void pass_survivors(ref logic signed [7:0] q [64],
                                          ref logic signed [7:0] keys [1024][64],
                                          ref bit valid [128],
@@ -141,7 +153,8 @@ package attn_model_pkg;
       int lower;
       block_summary(keys, b, cmax, cmin);
       block_bounds(q, cmax, cmin, upper, lower);
-      if (threshold_step(valid[b], upper, lower, margin, skip_enable, threshold)) begin
+      if (threshold_step(valid[b], upper, lower, margin, skip_enable, threshold,
+                         kept_block(b, newest, second_newest))) begin
         survivors.push_back(b);
       end
     end
diff --git a/model/attn_scorer_model.sv b/model/attn_scorer_model.sv
index 1478f39..214a848 100644
--- a/model/attn_scorer_model.sv
+++ b/model/attn_scorer_model.sv
@@ -262,7 +262,7 @@ module attn_scorer_model
         block      = LANES * stages[BOUND_STAGES - 1].step + i;
         takes_part = stages[BOUND_STAGES - 1].valid[i] && (block < blocks);
         if (threshold_step(takes_part, stages[BOUND_STAGES - 1].upper[i], stages[BOUND_STAGES - 1].lower[i],
-                           margin, skip_enable, threshold)) begin
+                           margin, skip_enable, threshold, kept_block(block, newest, second_newest))) begin
           pushes.push_back(block);
         end
       end
