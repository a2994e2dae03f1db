--- a/tests/unit/step_pipeline/step_pipeline_tb.sv
+++ b/tests/unit/step_pipeline/step_pipeline_tb.sv
@@ -20,6 +20,8 @@
     logic       pruned;
     logic       finished;
     logic       hit;
+    logic       dead;
+    logic       passed_hit;
     int         lead;
     logic       tie;
     logic       chi_clamped;
@@ -54,6 +56,9 @@
   int               failures;
   int               count_hit;
   int               count_miss;
+  int               count_dead;
+  int               count_dead_hit;
+  int               count_dead_pruned;
   int               count_pruned_chi;
   int               count_pruned_misses;
   int               count_finished;
@@ -154,6 +159,7 @@
     logic [31:0] word;
     logic [1:0] misses;
     logic found;
+    logic dead;
 
     x = state.x;
     t = state.t;
@@ -167,6 +173,7 @@
     r = constants.resolution;
     w = constants.window;
     cut = constants.cut;
+    dead = w == 0;
 
     xp = sat_s16(x + ((d * t) >>> 8));
     c01p = sat_s16(c01 + ((d * c11) >>> 8));
@@ -205,6 +212,15 @@
       end
     end
 
+    // Drop the hit of a dead layer. With a window of 0 it can only be at a
+    // residual of 0, and the layer must still pass over it.
+    result.dead = dead;
+    result.passed_hit = dead && found;
+    if (dead) begin
+      found = 1'b0;
+      result.tie = 1'b0;
+    end
+
     result.state = state;
     result.hit = found;
     result.lead = -1;
@@ -245,7 +261,9 @@
       result.state.c01 = 16'(c01p);
       result.state.c11 = 16'(c11p);
       new_chi2 = chi2;
-      misses = misses + 2'd1;
+      if (!dead) begin
+        misses = misses + 2'd1;
+      end
     end
     result.state.misses = misses;
     result.state.layer = state.layer + 3'd1;
@@ -435,6 +453,10 @@
       if (result.hit) begin
         count_hit++;
         count_lead[result.lead]++;
+      end else if (result.dead) begin
+        count_dead++;
+        count_dead_hit += int'(result.passed_hit);
+        count_dead_pruned += int'(result.pruned);
       end else begin
         count_miss++;
       end
@@ -472,6 +494,8 @@
     $display("step_pipeline_tb: %0d hits, %0d misses, %0d ties, %0d clamped increments", count_hit, count_miss, count_tie, count_chi_clamped);
     $display("step_pipeline_tb: %0d pruned by chi-square, %0d by misses, %0d finished, %0d cuts equal to chi-square",
              count_pruned_chi, count_pruned_misses, count_finished, count_cut_equal);
+    $display("step_pipeline_tb: %0d dead layers, %0d with a hit at a residual of 0, %0d pruned by chi-square",
+             count_dead, count_dead_hit, count_dead_pruned);
     $display("step_pipeline_tb: %0d windows at bins 0, 1, 62 or 63", count_edge_bin);
     $display("step_pipeline_tb: clamps xp %0d, c01p %0d, c00p high %0d low %0d, c11p %0d, k1 %0d, x or t %0d, c11 %0d, chi2 %0d",
              count_clamp[0], count_clamp[1], count_clamp[2], count_clamp[3], count_clamp[4], count_clamp[5], count_clamp[6],
@@ -482,6 +506,10 @@
         failures++;
       end
     end
+    if (count_dead == 0 || count_dead_hit == 0 || count_dead_pruned == 0) begin
+      $display("step_pipeline_tb: dead layers not covered");
+      failures++;
+    end
     for (int p = 0; p <= 16; p++) begin
       if (count_lead[p] == 0) begin
         $display("step_pipeline_tb: no hit with p = %0d", p);
