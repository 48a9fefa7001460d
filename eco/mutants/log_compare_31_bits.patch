The log compare leaves out VALID (bit 31).
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -116,7 +116,7 @@
       log_valid   <= 1'b1;
       log_status  <= taken_status;
       log_conn_id <= taken_conn_id;
-    end else if (write_data == log) begin
+    end else if (write_data[30:0] == log[30:0]) begin
       log_valid   <= 1'b0;
       log_status  <= 4'h0;
       log_conn_id <= 24'h0;
