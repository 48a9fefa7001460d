--- a/rtl/ccc_stag.v
+++ b/rtl/ccc_stag.v
@@ -1,5 +1,5 @@
 // ===========================================================================
-// ccc_stag.v : STag lookup, key, domain and bounds checks
+// ccc_stag.v : STag lookup, key, domain, wrap and bounds checks
 // ===========================================================================
 
 module ccc_stag (
@@ -386,6 +386,7 @@
   reg         c1_high_greater;
   reg         c1_high_equal;
   reg         c1_low_greater;
+  reg         c1_wrap;
   reg  [47:0] c1_target;
 
   ccc_clock_gate u_c1_gate (
@@ -412,20 +413,30 @@
     c1_low_greater  <= r_to_len[15:0] > entry_b[15:0];
   end
 
+  // Carry out of the 48-bit tagged offset
+  always @(posedge c1_clk) begin
+    c1_wrap <= r_to_len[48];
+  end
+
   // ---------------------------------------------------------------------------
   // C2 stage: bounds compare and the check order
   // ---------------------------------------------------------------------------
 
-  wire bounds_bad;
+  wire       bounds_bad;
+  wire [3:0] wrap_or_bounds;
 
   assign bounds_bad = c1_over | c1_high_greater | (c1_high_equal & c1_low_greater);
 
+  // A carry out of the tagged offset always exceeds the entry's 32-bit
+  // length too, so the wrap code is chosen among the bounds failures.
+  assign wrap_or_bounds = c1_wrap ? 4'd7 : 4'd6;
+
   assign c2_status = c1_unc     ? 4'd8 :
                      c1_len0    ? 4'd2 :
                      c1_key_bad ? 4'd3 :
                      c1_pd_bad  ? 4'd4 :
                      c1_wr_bad  ? 4'd5 :
-                     bounds_bad ? 4'd6 :
+                     bounds_bad ? wrap_or_bounds :
                                   4'd0;
 
   assign c2_target = c1_target;
