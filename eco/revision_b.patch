diff --git a/rtl/scorer/attn_scorer.sv b/rtl/scorer/attn_scorer.sv
index da732a1..5cada78 100644
--- a/rtl/scorer/attn_scorer.sv
+++ b/rtl/scorer/attn_scorer.sv
@@ -63,9 +63,11 @@ module attn_scorer #(
   logic                  stage1_valid;
   logic [STEP_WIDTH-1:0] stage1_step;
   logic [LANES-1:0]      stage4_take;
+  logic [STEP_WIDTH-1:0] stage4_step;
   logic                  stage5_valid;
   logic [STEP_WIDTH-1:0] stage5_step;
   logic [LANES-1:0]      stage5_take;
+  logic [LANES-1:0]      stage5_kept;
   logic                  pipeline_idle;
   logic [7:0]            pipeline_progress;
   logic [LANES-1:0]      flag_read;
@@ -92,6 +94,7 @@ module attn_scorer #(
   logic [LANES*18-1:0] lower_sum;
   logic [LANES*18-1:0] lower_carry;
   logic [LANES-1:0]    keep;
+  logic [LANES-1:0]    push;
   logic [LANES*7-1:0]  keep_block;
 
   // Queue and issue
@@ -166,6 +169,7 @@ module attn_scorer #(
     .stage1_valid      (stage1_valid),
     .stage1_step       (stage1_step),
     .stage4_take       (stage4_take),
+    .stage4_step       (stage4_step),
     .stage5_valid      (stage5_valid),
     .stage5_step       (stage5_step),
     .stage5_take       (stage5_take),
@@ -269,12 +273,26 @@ module attn_scorer #(
     .keep         (keep)
   );
 
+  scorer_keep #(
+    .LANES (LANES)
+  ) u_keep (
+    .clock         (core_clk),
+    .pass_start    (pass_start),
+    .newest        (qry_data_q[33:27]),
+    .second_newest (qry_data_q[40:34]),
+    .stage4_step   (stage4_step),
+    .stage5_kept   (stage5_kept)
+  );
+
+  // Kept blocks join the survivors of the loop
+  assign push = keep | (stage5_kept & stage5_take & {LANES{stage5_valid}});
+
   scorer_queue #(
     .LANES (LANES)
   ) u_queue (
     .clock      (core_clk),
     .reset_n    (reset_n),
-    .push       (keep),
+    .push       (push),
     .push_block (keep_block),
     .pop        (pop),
     .head       (queue_head),
diff --git a/rtl/scorer/scorer_keep.sv b/rtl/scorer/scorer_keep.sv
new file mode 100644
index 0000000..f9da4a4
--- /dev/null
+++ b/rtl/scorer/scorer_keep.sv
@@ -0,0 +1,44 @@
+// ============================================================================
+// scorer_keep.sv
+// Kept flags of the newest blocks
+// ============================================================================
+
+module scorer_keep #(
+  parameter  int LANES      = attn_pkg::SCORE_LANES,
+  localparam int STEP_WIDTH = 8 - LANES
+) (
+  input  logic                  clock,
+  input  logic                  pass_start,
+  input  logic [6:0]            newest,
+  input  logic [6:0]            second_newest,
+  input  logic [STEP_WIDTH-1:0] stage4_step,
+  output logic [LANES-1:0]      stage5_kept
+);
+
+  logic [6:0]       newest_block;
+  logic [6:0]       second_block;
+  logic [LANES-1:0] kept;
+
+  // Newest blocks of the pass
+  always_ff @(posedge clock) begin
+    if (pass_start) begin
+      newest_block <= newest;
+      second_block <= second_newest;
+    end
+  end
+
+  // Kept blocks, decided a stage ahead of the loop
+  // Block 0 needs no flag, because it meets the starting threshold, which
+  // lies below every upper bound.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_kept
+    logic [6:0] block;
+
+    assign block      = 7'(stage4_step) * 7'(LANES) + 7'(lane);
+    assign kept[lane] = (block == newest_block) | (block == second_block);
+  end
+
+  always_ff @(posedge clock) begin
+    stage5_kept <= kept;
+  end
+
+endmodule
diff --git a/rtl/scorer/scorer_scan.sv b/rtl/scorer/scorer_scan.sv
index d073683..61ab293 100644
--- a/rtl/scorer/scorer_scan.sv
+++ b/rtl/scorer/scorer_scan.sv
@@ -21,6 +21,7 @@ module scorer_scan #(
   output logic                  stage1_valid,
   output logic [STEP_WIDTH-1:0] stage1_step,
   output logic [LANES-1:0]      stage4_take,
+  output logic [STEP_WIDTH-1:0] stage4_step,
   output logic                  stage5_valid,
   output logic [STEP_WIDTH-1:0] stage5_step,
   output logic [LANES-1:0]      stage5_take,
@@ -112,6 +113,7 @@ module scorer_scan #(
   assign stage1_valid = stage_valid[1];
   assign stage1_step  = stage_step[1];
   assign stage4_take  = stage_take[4];
+  assign stage4_step  = stage_step[4];
   assign stage5_valid = stage_valid[5];
   assign stage5_step  = stage_step[5];
   assign stage5_take  = stage_take[5];
