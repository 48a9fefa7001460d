Equivalent mutant, a bad input of eco-mutants: status 1 counted too, a code that no result
carries (interface specification, section 4.4).
runs: stag backpressure resets

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -61,7 +61,7 @@
     taken_conn_id <= res_conn_id;
   end
 
-  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd7);
+  assign rejected = taken & (taken_status >= 4'd1) & (taken_status <= 4'd7);
 
   // ---------------------------------------------------------------------------
   // Count
