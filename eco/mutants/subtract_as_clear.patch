A write to REJECT_COUNT clears it whatever its data.
runs: stag

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -70,7 +70,7 @@
   // A write takes back what software read, never below 0, and a rejection
   // of the same cycle is added after it, so that none is lost.
   assign written = write_count ? write_data[15:0] : 16'h0;
-  assign left    = {1'b0, reject_count} - {1'b0, written};
+  assign left    = write_count ? 17'h0 : {1'b0, reject_count};
   assign sum     = (left[16] ? 17'h0 : left) + {16'h0, rejected};
 
   ccc_clock_gate u_count_gate (
