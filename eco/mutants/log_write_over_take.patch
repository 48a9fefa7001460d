A matching write to REJECT_LOG takes priority over a rejection on its edge.
runs: reject

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -688,14 +688,14 @@
       reject_valid   <= 1'b0;
       reject_status  <= 4'h0;
       reject_conn_id <= 24'h0;
+    end else if (write_reject_log && access_wdata == reject_log_value) begin
+      reject_valid   <= 1'b0;
+      reject_status  <= 4'h0;
+      reject_conn_id <= 24'h0;
     end else if (rejected) begin
       reject_valid   <= 1'b1;
       reject_status  <= taken_status;
       reject_conn_id <= taken_conn_id;
-    end else if (access_wdata == reject_log_value) begin
-      reject_valid   <= 1'b0;
-      reject_status  <= 4'h0;
-      reject_conn_id <= 24'h0;
     end
   end
 
