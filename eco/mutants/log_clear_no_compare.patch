Every write to REJECT_LOG clears it.
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -116,7 +116,7 @@
       log_valid   <= 1'b1;
       log_status  <= taken_status;
       log_conn_id <= taken_conn_id;
-    end else if (write_data == log) begin
+    end else begin
       log_valid   <= 1'b0;
       log_status  <= 4'h0;
       log_conn_id <= 24'h0;
