Statuses 8 to 10 counted.
runs: stag flush

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -61,7 +61,7 @@
     taken_conn_id <= res_conn_id;
   end
 
-  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd7);
+  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd10);
 
   // ---------------------------------------------------------------------------
   // Count
