A subtraction below 0 wraps.
runs: reject resets

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -653,7 +653,7 @@
   // of the same cycle is added after it, so that none is lost.
   assign reject_written = write_reject_count ? access_wdata[15:0] : 16'h0;
   assign reject_left    = {1'b0, reject_count} - {1'b0, reject_written};
-  assign reject_sum     = (reject_left[16] ? 17'h0 : reject_left) + {16'h0, rejected};
+  assign reject_sum     = {1'b0, reject_left[15:0]} + {16'h0, rejected};
 
   ccc_clock_gate u_reject_count_gate (
     .clk         (clk),
