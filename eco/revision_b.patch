diff --git a/rtl/scorer/attn_scorer.sv b/rtl/scorer/attn_scorer.sv
index da732a1..4363da6 100644
--- a/rtl/scorer/attn_scorer.sv
+++ b/rtl/scorer/attn_scorer.sv
@@ -66,6 +66,7 @@ module attn_scorer #(
   logic                  stage5_valid;
   logic [STEP_WIDTH-1:0] stage5_step;
   logic [LANES-1:0]      stage5_take;
+  logic [LANES-1:0]      stage5_kept;
   logic                  pipeline_idle;
   logic [7:0]            pipeline_progress;
   logic [LANES-1:0]      flag_read;
@@ -156,6 +157,8 @@ module attn_scorer #(
     .reset_n           (reset_n),
     .pass_start        (pass_start),
     .length            (qry_data_q[26:16]),
+    .newest            (qry_data_q[33:27]),
+    .second_newest     (qry_data_q[40:34]),
     .queue_count       (queue_count),
     .flag_read         (flag_read),
     .load_scan         (load_scan),
@@ -169,6 +172,7 @@ module attn_scorer #(
     .stage5_valid      (stage5_valid),
     .stage5_step       (stage5_step),
     .stage5_take       (stage5_take),
+    .stage5_kept       (stage5_kept),
     .pipeline_idle     (pipeline_idle),
     .pipeline_progress (pipeline_progress)
   );
@@ -266,6 +270,7 @@ module attn_scorer #(
     .lower_carry  (lower_carry),
     .stage5_valid (stage5_valid),
     .stage5_take  (stage5_take),
+    .stage5_kept  (stage5_kept),
     .keep         (keep)
   );
 
diff --git a/rtl/scorer/scorer_scan.sv b/rtl/scorer/scorer_scan.sv
index d073683..e32e1f1 100644
--- a/rtl/scorer/scorer_scan.sv
+++ b/rtl/scorer/scorer_scan.sv
@@ -11,6 +11,8 @@ module scorer_scan #(
   input  logic                  reset_n,
   input  logic                  pass_start,
   input  logic [10:0]           length,
+  input  logic [6:0]            newest,
+  input  logic [6:0]            second_newest,
   input  logic [4:0]            queue_count,
   input  logic [LANES-1:0]      flag_read,
   output logic                  load_scan,
@@ -24,6 +26,7 @@ module scorer_scan #(
   output logic                  stage5_valid,
   output logic [STEP_WIDTH-1:0] stage5_step,
   output logic [LANES-1:0]      stage5_take,
+  output logic [LANES-1:0]      stage5_kept,
   output logic                  pipeline_idle,
   output logic [7:0]            pipeline_progress
 );
@@ -37,6 +40,9 @@ module scorer_scan #(
   logic [5:0]            stage_valid;
   logic [STEP_WIDTH-1:0] stage_step [6];
   logic [LANES-1:0]      stage_take [2:5];
+  logic [6:0]            newest_block;
+  logic [6:0]            second_block;
+  logic [LANES-1:0]      kept;
 
   // Window of the pass
   assign length_minus_one = 10'(length - 11'd1);
@@ -44,8 +50,10 @@ module scorer_scan #(
 
   always_ff @(posedge clock) begin
     if (pass_start) begin
-      last_block  <= length_minus_one[9:3];
-      last_offset <= length_minus_one[2:0];
+      last_block   <= length_minus_one[9:3];
+      last_offset  <= length_minus_one[2:0];
+      newest_block <= newest;
+      second_block <= second_newest;
     end
   end
 
@@ -109,6 +117,20 @@ module scorer_scan #(
     end
   end
 
+  // Kept blocks, decided a stage ahead of the loop
+  // Block 0 needs no flag, because it meets the starting threshold, which
+  // lies below every upper bound.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_kept
+    logic [6:0] block;
+
+    assign block      = 7'(stage_step[4]) * 7'(LANES) + 7'(lane);
+    assign kept[lane] = (block == newest_block) | (block == second_block);
+  end
+
+  always_ff @(posedge clock) begin
+    stage5_kept <= kept;
+  end
+
   assign stage1_valid = stage_valid[1];
   assign stage1_step  = stage_step[1];
   assign stage4_take  = stage_take[4];
diff --git a/rtl/scorer/scorer_threshold.sv b/rtl/scorer/scorer_threshold.sv
index 4456eed..084ef60 100644
--- a/rtl/scorer/scorer_threshold.sv
+++ b/rtl/scorer/scorer_threshold.sv
@@ -22,6 +22,7 @@ module scorer_threshold #(
   input  logic [LANES*18-1:0] lower_carry,
   input  logic                stage5_valid,
   input  logic [LANES-1:0]    stage5_take,
+  input  logic [LANES-1:0]    stage5_kept,
   output logic [LANES-1:0]    keep
 );
 
@@ -63,7 +64,7 @@ module scorer_threshold #(
   end
 
   assign raise   = stage5_valid & stage5_update & ($signed(stage5_lower_max) > $signed(threshold));
-  assign keep[0] = stage5_valid & stage5_take[0] & (~skip_enable | upper_pass[0]);
+  assign keep[0] = stage5_valid & stage5_take[0] & (~skip_enable | upper_pass[0] | stage5_kept[0]);
 
   if (LANES == 2) begin : g_pair
     // verilator lint_off UNUSEDSIGNAL
@@ -95,7 +96,7 @@ module scorer_threshold #(
       stage5_cross_ok <= cross_ok;
     end
 
-    assign keep[1] = stage5_valid & stage5_take[1] & (~skip_enable | (upper_pass[1] & stage5_cross_ok));
+    assign keep[1] = stage5_valid & stage5_take[1] & (~skip_enable | (upper_pass[1] & stage5_cross_ok) | stage5_kept[1]);
   end else begin : g_block
     assign lower_max = lower_bound[0];
   end
