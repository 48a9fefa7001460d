Every write to REJECT_LOG clears it.
runs: reject

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -692,7 +692,7 @@
       reject_valid   <= 1'b1;
       reject_status  <= taken_status;
       reject_conn_id <= taken_conn_id;
-    end else if (access_wdata == reject_log_value) begin
+    end else begin
       reject_valid   <= 1'b0;
       reject_status  <= 4'h0;
       reject_conn_id <= 24'h0;
