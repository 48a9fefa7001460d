A matching write to REJECT_LOG takes priority over a rejection on its edge.
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -112,14 +112,14 @@
       log_valid   <= 1'b0;
       log_status  <= 4'h0;
       log_conn_id <= 24'h0;
+    end else if (write_log && write_data == log) begin
+      log_valid   <= 1'b0;
+      log_status  <= 4'h0;
+      log_conn_id <= 24'h0;
     end else if (rejected) begin
       log_valid   <= 1'b1;
       log_status  <= taken_status;
       log_conn_id <= taken_conn_id;
-    end else if (write_data == log) begin
-      log_valid   <= 1'b0;
-      log_status  <= 4'h0;
-      log_conn_id <= 24'h0;
     end
   end
 
