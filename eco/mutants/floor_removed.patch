A subtraction below 0 wraps.
runs: stag resets

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -71,7 +71,7 @@
   // of the same cycle is added after it, so that none is lost.
   assign written = write_count ? write_data[15:0] : 16'h0;
   assign left    = {1'b0, reject_count} - {1'b0, written};
-  assign sum     = (left[16] ? 17'h0 : left) + {16'h0, rejected};
+  assign sum     = {1'b0, left[15:0]} + {16'h0, rejected};
 
   ccc_clock_gate u_count_gate (
     .clk         (clk),
