deliberate test bug: the record count is cleared for a second cycle after
each end word, so a record whose word 0 is in the merge's output register in
the cycle right after an end word is not counted, and the count in the next
end word is one short.

diff --git a/build/eco2/src/rtl/top/merge.sv b/build/eco2/src/rtl/top/merge.sv
--- a/build/eco2/src/rtl/top/merge.sv
+++ b/build/eco2/src/rtl/top/merge.sv
@@ -51,6 +51,7 @@
   logic                     out_record;
   logic                     out_end;
   logic [7:0]               record_count;
+  logic                     end_last;
 
   // Buffer each engine's words
   for (genvar e = 0; e < ENGINES; e++) begin : g_input
@@ -171,10 +172,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       record_count <= 8'd0;
-    end else if (out_end) begin
-      record_count <= 8'd0;
-    end else if (out_record) begin
-      record_count <= record_count + 8'd1;
+      end_last <= 1'b0;
+    end else begin
+      end_last <= out_end;
+      if (out_end || end_last) begin
+        record_count <= 8'd0;
+      end else if (out_record) begin
+        record_count <= record_count + 8'd1;
+      end
     end
   end
 
