REJECT_COUNT not cleared by a core reset.
runs: stag resets

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -81,9 +81,7 @@
   );
 
   always @(posedge count_clk) begin
-    if (!rst_n) begin
-      reject_count <= 16'h0;
-    end else if (sum[16]) begin
+    if (sum[16]) begin
       reject_count <= 16'hffff;
     end else begin
       reject_count <= sum[15:0];
