deliberate test bug: the merge of release 2.0.1 without the record count, so
the track end word leaves with bits 23:16 at zero whatever the merge sent
since the previous end word.

diff --git a/build/eco2/src/rtl/top/merge.sv b/build/eco2/src/rtl/top/merge.sv
--- a/build/eco2/src/rtl/top/merge.sv
+++ b/build/eco2/src/rtl/top/merge.sv
@@ -179,7 +179,7 @@
   end
 
   // Put the count into the end word, whose bits 23:16 are zero
-  assign out_word = {out_data[31:24], out_end ? record_count : out_data[23:16], out_data[15:0]};
+  assign out_word = out_data;
 
   // Return a credit for every word that leaves a buffer
   always_ff @(posedge clk or negedge rst_n) begin
