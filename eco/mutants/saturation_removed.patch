The count wraps at 0xFFFF instead of holding.
runs: reject

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -666,7 +666,7 @@
     if (!rst_n) begin
       reject_count <= 16'h0;
     end else if (reject_sum[16]) begin
-      reject_count <= 16'hffff;
+      reject_count <= reject_sum[15:0];
     end else begin
       reject_count <= reject_sum[15:0];
     end
