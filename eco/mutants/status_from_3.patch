Status 2 not counted.
runs: reject stag

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -647,7 +647,7 @@
     taken_conn_id <= res_conn_id;
   end
 
-  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd7);
+  assign rejected = taken & (taken_status >= 4'd3) & (taken_status <= 4'd7);
 
   // A write takes back what software read, never below 0, and a rejection
   // of the same cycle is added after it, so that none is lost.
