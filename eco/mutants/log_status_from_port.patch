The log takes STATUS from the port one cycle late, not from the captured result.
runs: stag backpressure

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -114,7 +114,7 @@
       log_conn_id <= 24'h0;
     end else if (rejected) begin
       log_valid   <= 1'b1;
-      log_status  <= taken_status;
+      log_status  <= res_status;
       log_conn_id <= taken_conn_id;
     end else if (write_data == log) begin
       log_valid   <= 1'b0;
