Equivalent mutant, a bad input of eco-mutants: the captured result is loaded while res_ready is
high instead of res_valid. A take has both high, so the take flop always meets the result it took.
runs: stag backpressure resets

--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -51,7 +51,7 @@
 
   ccc_clock_gate u_taken_gate (
     .clk         (clk),
-    .enable      (res_valid),
+    .enable      (res_ready),
     .test_enable (test_enable),
     .gclk        (taken_clk)
   );
