The take flop set by res_valid alone.
runs: stag backpressure

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -45,7 +45,7 @@
     if (!rst_n) begin
       taken <= 1'b0;
     end else begin
-      taken <= res_valid & res_ready;
+      taken <= res_valid;
     end
   end
 
