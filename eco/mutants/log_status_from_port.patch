The log takes STATUS from the port one cycle late, not from the captured result.
runs: reject backpressure

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -690,7 +690,7 @@
       reject_conn_id <= 24'h0;
     end else if (rejected) begin
       reject_valid   <= 1'b1;
-      reject_status  <= taken_status;
+      reject_status  <= res_status;
       reject_conn_id <= taken_conn_id;
     end else if (access_wdata == reject_log_value) begin
       reject_valid   <= 1'b0;
