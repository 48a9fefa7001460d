REJECT_COUNT not cleared by a core reset.
runs: reject resets

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -663,9 +663,7 @@
   );
 
   always @(posedge reject_count_clk) begin
-    if (!rst_n) begin
-      reject_count <= 16'h0;
-    end else if (reject_sum[16]) begin
+    if (reject_sum[16]) begin
       reject_count <= 16'hffff;
     end else begin
       reject_count <= reject_sum[15:0];
