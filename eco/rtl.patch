--- a/rtl/ccc.v
+++ b/rtl/ccc.v
@@ -261,7 +261,11 @@
     .bist_fail       (bist_fail),
     .test_bist_start (test_bist_start),
     .test_bist_done  (test_bist_done),
-    .test_bist_fail  (test_bist_fail)
+    .test_bist_fail  (test_bist_fail),
+    .res_valid       (res_valid),
+    .res_ready       (res_ready),
+    .res_status      (res_data[27:24]),
+    .res_conn_id     (res_data[23:0])
   );
 
   // ===========================================================================
--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -59,7 +59,13 @@
   // Test pins
   input         test_bist_start,
   output        test_bist_done,
-  output        test_bist_fail
+  output        test_bist_fail,
+
+  // Result port
+  input         res_valid,
+  input         res_ready,
+  input  [3:0]  res_status,
+  input  [23:0] res_conn_id
 );
 
   // ---------------------------------------------------------------------------
@@ -80,6 +86,8 @@
   localparam [11:0] ADDR_ECC_LOG      = 12'h02c;
   localparam [11:0] ADDR_ECC_INJECT   = 12'h030;
   localparam [11:0] ADDR_AXI_ERR      = 12'h034;
+  localparam [11:0] ADDR_REJECT_COUNT = 12'h038;
+  localparam [11:0] ADDR_REJECT_LOG   = 12'h03c;
   localparam [11:0] ADDR_BIST_CTRL    = 12'h040;
   localparam [11:0] ADDR_BIST_STATUS  = 12'h044;
   localparam [11:0] ADDR_BIST_FAIL    = 12'h048;
@@ -194,6 +202,8 @@
   wire write_ecc_inject;
   wire write_axi_err;
   wire write_bist_ctrl;
+  wire write_reject_count;
+  wire write_reject_log;
 
   assign write_strobe       = access & access_write;
   assign write_ctrl         = write_strobe & (access_addr == ADDR_CTRL);
@@ -210,6 +220,8 @@
   assign write_ecc_inject   = write_strobe & (access_addr == ADDR_ECC_INJECT);
   assign write_axi_err      = write_strobe & (access_addr == ADDR_AXI_ERR);
   assign write_bist_ctrl    = write_strobe & (access_addr == ADDR_BIST_CTRL);
+  assign write_reject_count = write_strobe & (access_addr == ADDR_REJECT_COUNT);
+  assign write_reject_log   = write_strobe & (access_addr == ADDR_REJECT_LOG);
 
   // ---------------------------------------------------------------------------
   // Configuration registers
@@ -593,6 +605,101 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Rejected results
+  // ---------------------------------------------------------------------------
+
+  // res_ready comes late in the cycle, so it only sets the take flop. The
+  // count and log follow one cycle later from the captured result.
+  wire        taken_clk;
+  wire        reject_count_clk;
+  wire        reject_log_clk;
+  wire        rejected;
+  wire [15:0] reject_written;
+  wire [16:0] reject_left;
+  wire [16:0] reject_sum;
+  wire [31:0] reject_log_value;
+
+  reg         taken;
+  reg  [3:0]  taken_status;
+  reg  [23:0] taken_conn_id;
+  reg  [15:0] reject_count;
+  reg         reject_valid;
+  reg  [3:0]  reject_status;
+  reg  [23:0] reject_conn_id;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      taken <= 1'b0;
+    end else begin
+      taken <= res_valid & res_ready;
+    end
+  end
+
+  ccc_clock_gate u_taken_gate (
+    .clk         (clk),
+    .enable      (res_valid),
+    .test_enable (test_enable),
+    .gclk        (taken_clk)
+  );
+
+  always @(posedge taken_clk) begin
+    taken_status  <= res_status;
+    taken_conn_id <= res_conn_id;
+  end
+
+  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd7);
+
+  // A write takes back what software read, never below 0, and a rejection
+  // of the same cycle is added after it, so that none is lost.
+  assign reject_written = write_reject_count ? access_wdata[15:0] : 16'h0;
+  assign reject_left    = {1'b0, reject_count} - {1'b0, reject_written};
+  assign reject_sum     = (reject_left[16] ? 17'h0 : reject_left) + {16'h0, rejected};
+
+  ccc_clock_gate u_reject_count_gate (
+    .clk         (clk),
+    .enable      (rejected | write_reject_count | ~rst_n),
+    .test_enable (test_enable),
+    .gclk        (reject_count_clk)
+  );
+
+  always @(posedge reject_count_clk) begin
+    if (!rst_n) begin
+      reject_count <= 16'h0;
+    end else if (reject_sum[16]) begin
+      reject_count <= 16'hffff;
+    end else begin
+      reject_count <= reject_sum[15:0];
+    end
+  end
+
+  // A write clears the log only when it carries what was read, so a
+  // rejection logged after the read survives the write-back.
+  assign reject_log_value = {reject_valid, 3'h0, reject_status, reject_conn_id};
+
+  ccc_clock_gate u_reject_log_gate (
+    .clk         (clk),
+    .enable      (rejected | write_reject_log | ~rst_n),
+    .test_enable (test_enable),
+    .gclk        (reject_log_clk)
+  );
+
+  always @(posedge reject_log_clk) begin
+    if (!rst_n) begin
+      reject_valid   <= 1'b0;
+      reject_status  <= 4'h0;
+      reject_conn_id <= 24'h0;
+    end else if (rejected) begin
+      reject_valid   <= 1'b1;
+      reject_status  <= taken_status;
+      reject_conn_id <= taken_conn_id;
+    end else if (access_wdata == reject_log_value) begin
+      reject_valid   <= 1'b0;
+      reject_status  <= 4'h0;
+      reject_conn_id <= 24'h0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // BIST status
   // ---------------------------------------------------------------------------
 
@@ -658,6 +765,8 @@
       ADDR_ECC_LOG:      read_value = {19'h0, ecc_log};
       ADDR_ECC_INJECT:   read_value = {inject_pending, 13'h0, inject_target, inject_both, inject_second, 1'b0, inject_first};
       ADDR_AXI_ERR:      read_value = {axi_wr_count, axi_rd_count};
+      ADDR_REJECT_COUNT: read_value = {16'h0, reject_count};
+      ADDR_REJECT_LOG:   read_value = reject_log_value;
       ADDR_BIST_CTRL:    read_value = {28'h0, st_bist_busy};
       ADDR_BIST_STATUS:  read_value = {24'h0, st_bist_busy, bist_done_seen};
       ADDR_BIST_FAIL:    read_value = {14'h0, bist_fail_seen};
