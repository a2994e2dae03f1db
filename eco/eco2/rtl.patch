--- a/rtl/top/merge.sv
+++ b/rtl/top/merge.sv
@@ -22,7 +22,7 @@
   // merged stream
   input  logic                     out_space,
   output logic                     out_valid,
-  output logic [31:0]              out_data
+  output logic [31:0]              out_word
 );
 
   logic [ENGINES-1:0]       head_valid;
@@ -47,6 +47,10 @@
   logic                     word_go;
   logic                     end_go;
   logic                     drop_go;
+  logic [31:0]              out_data;
+  logic                     out_record;
+  logic                     out_end;
+  logic [7:0]               record_count;
 
   // Buffer each engine's words
   for (genvar e = 0; e < ENGINES; e++) begin : g_input
@@ -157,6 +161,26 @@
     end
   end
 
+  // Count the records since the last end word
+  // The count follows the output register, a cycle behind the merge. A
+  // record's word 0 leaves at least one cycle after an end word, and an end
+  // word at least three cycles after the last word 0, so no record is lost.
+  assign out_record = out_valid && out_data[31:30] == TRACK_WORD0;
+  assign out_end = out_valid && out_data[31:30] == TRACK_END;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_count <= 8'd0;
+    end else if (out_end) begin
+      record_count <= 8'd0;
+    end else if (out_record) begin
+      record_count <= record_count + 8'd1;
+    end
+  end
+
+  // Put the count into the end word, whose bits 23:16 are zero
+  assign out_word = {out_data[31:24], out_end ? record_count : out_data[23:16], out_data[15:0]};
+
   // Return a credit for every word that leaves a buffer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/top/tracker.sv
+++ b/rtl/top/tracker.sv
@@ -263,7 +263,7 @@
     .release_grant   (release_grant),
     .out_space       (merge_space),
     .out_valid       (merge_valid),
-    .out_data        (merge_data)
+    .out_word        (merge_data)
   );
 
   track_path u_track_path (
