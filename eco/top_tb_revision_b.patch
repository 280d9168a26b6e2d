--- a/tb/attn_tb.sv
+++ b/tb/attn_tb.sv
@@ -473,12 +473,19 @@
     if (inject == "result") candidate_beats[0][1][37] = ~candidate_beats[0][1][37];
     if (check_survivors) begin
       int survivors [$];
+      int needed [$];
       pass_survivors(staged_q, keys, valid, staged_length, staged_newest, staged_second_newest,
                      found[0][15:0], found[0][16], survivors);
       if (inject == "survivors") void'(survivors.pop_back());
-      if (list_text(survivors) != list_text(expected_survivors)) begin
+
+      // The workload's blocks and the two newest, which revision B keeps
+      needed = expected_survivors;
+      if (!(staged_newest inside {needed})) needed.push_back(staged_newest);
+      if (!(staged_second_newest inside {needed})) needed.push_back(staged_second_newest);
+      needed.sort();
+      if (list_text(survivors) != list_text(needed)) begin
         fail($sformatf("pass %0d has survivors %s, the workload needs %s", pass_number,
-                       list_text(survivors), list_text(expected_survivors)));
+                       list_text(survivors), list_text(needed)));
       end
     end
     tokens_total += candidate_tokens[0];
@@ -1348,7 +1355,9 @@
     make_signed_query(8, 40);
     while (named_by_elements(127) || named_by_elements(126)) make_signed_query(8, 40);
     pass_survivors(make_q, keys, valid, 1024, 127, 126, 16'd0, 1'b1, survivors);
-    if (list_text(survivors) != "{0}") fail($sformatf("block 0 alone should survive, the model gives %s", list_text(survivors)));
+    if (list_text(survivors) != "{0 126 127}") begin
+      fail($sformatf("block 0 and the two newest blocks alone should survive, the model gives %s", list_text(survivors)));
+    end
     push_query(1024, random_scale(110, 118), 0, 0, 127, 126);
     wait_idle();
 
@@ -1925,12 +1934,13 @@
     void'($value$plusargs("inject=%s", inject));
     void'($value$plusargs("max_errors=%d", max_errors));
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    revision = REVISION_B;
     for (int d = 0; d < 64; d++) begin
       sign_pattern[d] = 1'b0;
       make_q[d] = '0;
       staged_q[d] = '0;
     end
-    $display("INFO test %s, seed %0d, core period %0d ps", test_name, seed, core_period_ps);
+    $display("INFO test %s, seed %0d, core period %0d ps, revision B", test_name, seed, core_period_ps);
     case (test_name)
       "workload":      run_workload();
       "random":        run_random();
