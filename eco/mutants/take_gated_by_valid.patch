The take flop clocked only while res_valid is high.
runs: reject stag

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -627,7 +627,7 @@
   reg  [3:0]  reject_status;
   reg  [23:0] reject_conn_id;
 
-  always @(posedge clk) begin
+  always @(posedge taken_clk) begin
     if (!rst_n) begin
       taken <= 1'b0;
     end else begin
