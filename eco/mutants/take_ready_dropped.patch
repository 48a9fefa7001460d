The take flop set by res_valid alone.
runs: reject backpressure

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -631,7 +631,7 @@
     if (!rst_n) begin
       taken <= 1'b0;
     end else begin
-      taken <= res_valid & res_ready;
+      taken <= res_valid;
     end
   end
 
