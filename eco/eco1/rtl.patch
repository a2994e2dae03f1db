--- a/rtl/engine/step_pipeline.sv
+++ b/rtl/engine/step_pipeline.sv
@@ -94,6 +94,7 @@
   } stage7_t;
 
   typedef struct packed {
+    logic               dead;
     logic               hit;
     logic               negative;
     logic [15:0]        magnitude;
@@ -108,6 +109,7 @@
   } stage9_t;
 
   typedef struct packed {
+    logic               dead;
     logic               hit;
     logic               negative;
     logic [15:0]        magnitude;
@@ -123,6 +125,7 @@
   } stage11_t;
 
   typedef struct packed {
+    logic               dead;
     logic [33:0]        chi_product;
     logic               chi_saturated;
     logic signed [16:0] residual;
@@ -137,6 +140,7 @@
   } stage13_t;
 
   typedef struct packed {
+    logic               dead;
     logic signed [15:0] x;
     logic [15:0]        c00;
     logic signed [15:0] c01;
@@ -188,6 +192,7 @@
   stage7_t  stage7_next;
   stage8_t  stage8;
   stage8_t  stage8_next;
+  logic     window_hit;
   stage9_t  stage9;
   stage9_t  stage9_next;
   stage10_t stage10;
@@ -482,11 +487,15 @@
     .negative      (stage7.bank_negative),
     .window_offset (stage6.window_offset),
     .window        (stage7.window),
-    .hit           (stage8_next.hit),
+    .hit           (window_hit),
     .hit_magnitude (stage8_next.magnitude),
     .hit_negative  (stage8_next.negative)
   );
 
+  // A layer with a window of 0 is dead: it takes no hit and counts no miss
+  assign stage8_next.dead = stage7.window == 16'd0;
+  assign stage8_next.hit = window_hit && !stage8_next.dead;
+
   assign stage8_next.c00p = stage6.c00p;
   assign stage8_next.c01p = stage6.c01p;
 
@@ -542,6 +551,7 @@
 
   // Cycle 10: carry the hit
   always_comb begin
+    stage10_next.dead = stage8.dead;
     stage10_next.hit = stage8.hit;
     stage10_next.negative = stage8.negative;
     stage10_next.magnitude = stage8.magnitude;
@@ -657,6 +667,7 @@
     // A residual of 8192 or more saturates the increment for any s_sum
     stage12_next.chi_saturated = |stage10.magnitude[15:13];
     stage12_next.residual = stage10.negative ? -$signed({1'b0, stage10.magnitude}) : $signed({1'b0, stage10.magnitude});
+    stage12_next.dead = stage10.dead;
     stage12_next.hit = stage10.hit;
     stage12_next.c00p = stage10.c00p;
     stage12_next.c01p = stage10.c01p;
@@ -787,6 +798,7 @@
     stage14_next.c00 = c00_sum[31:16];
     stage14_next.c01 = c01_sum[31:16];
     stage14_next.chi2 = chi2_sum[16] ? 16'hffff : chi2_sum[15:0];
+    stage14_next.dead = stage12.dead;
     stage14_next.hit = stage12.hit;
   end
 
@@ -811,7 +823,7 @@
     stage15_next.t = saturate_signed(48'(t_sum >>> 15));
     stage15_next.c11 = saturate_unsigned(48'(c11_sum >>> 15));
     stage15_next.layer = stage13.carried.layer + 3'd1;
-    stage15_next.misses = stage14.hit ? stage13.carried.misses : stage13.carried.misses + 2'd1;
+    stage15_next.misses = stage14.hit || stage14.dead ? stage13.carried.misses : stage13.carried.misses + 2'd1;
     stage15_next.mask = stage13.carried.mask | (8'(stage14.hit) << stage13.carried.layer);
     stage15_next.context_index = stage13.carried.context_index;
 
