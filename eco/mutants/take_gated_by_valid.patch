The take flop clocked only while res_valid is high.
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -41,7 +41,7 @@
   reg  [3:0]  log_status;
   reg  [23:0] log_conn_id;
 
-  always @(posedge clk) begin
+  always @(posedge taken_clk) begin
     if (!rst_n) begin
       taken <= 1'b0;
     end else begin
