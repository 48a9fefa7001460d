The count wraps at 0xFFFF instead of holding.
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -84,7 +84,7 @@
     if (!rst_n) begin
       reject_count <= 16'h0;
     end else if (sum[16]) begin
-      reject_count <= 16'hffff;
+      reject_count <= sum[15:0];
     end else begin
       reject_count <= sum[15:0];
     end
