A write to REJECT_COUNT clears it whatever its data.
runs: reject

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -652,7 +652,7 @@
   // A write takes back what software read, never below 0, and a rejection
   // of the same cycle is added after it, so that none is lost.
   assign reject_written = write_reject_count ? access_wdata[15:0] : 16'h0;
-  assign reject_left    = {1'b0, reject_count} - {1'b0, reject_written};
+  assign reject_left    = write_reject_count ? 17'h0 : {1'b0, reject_count};
   assign reject_sum     = (reject_left[16] ? 17'h0 : reject_left) + {16'h0, rejected};
 
   ccc_clock_gate u_reject_count_gate (
