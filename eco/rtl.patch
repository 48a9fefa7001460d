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
@@ -593,6 +605,28 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Rejected results
+  // ---------------------------------------------------------------------------
+
+  wire [15:0] reject_count;
+  wire [31:0] reject_log;
+
+  ccc_reject u_reject (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .test_enable (test_enable),
+    .res_valid   (res_valid),
+    .res_ready   (res_ready),
+    .res_status  (res_status),
+    .res_conn_id (res_conn_id),
+    .write_count (write_reject_count),
+    .write_log   (write_reject_log),
+    .write_data  (access_wdata),
+    .count       (reject_count),
+    .log         (reject_log)
+  );
+
+  // ---------------------------------------------------------------------------
   // BIST status
   // ---------------------------------------------------------------------------
 
@@ -658,6 +692,8 @@
       ADDR_ECC_LOG:      read_value = {19'h0, ecc_log};
       ADDR_ECC_INJECT:   read_value = {inject_pending, 13'h0, inject_target, inject_both, inject_second, 1'b0, inject_first};
       ADDR_AXI_ERR:      read_value = {axi_wr_count, axi_rd_count};
+      ADDR_REJECT_COUNT: read_value = {16'h0, reject_count};
+      ADDR_REJECT_LOG:   read_value = reject_log;
       ADDR_BIST_CTRL:    read_value = {28'h0, st_bist_busy};
       ADDR_BIST_STATUS:  read_value = {24'h0, st_bist_busy, bist_done_seen};
       ADDR_BIST_FAIL:    read_value = {14'h0, bist_fail_seen};
--- a/rtl/ccc_reject.v
+++ b/rtl/ccc_reject.v
@@ -0,0 +1,126 @@
+// ===========================================================================
+// ccc_reject.v : count and log of rejected results
+// ===========================================================================
+
+module ccc_reject (
+  input         clk,
+  input         rst_n,
+  input         test_enable,
+
+  // Result port
+  input         res_valid,
+  input         res_ready,
+  input  [3:0]  res_status,
+  input  [23:0] res_conn_id,
+
+  // Register writes
+  input         write_count,
+  input         write_log,
+  input  [31:0] write_data,
+
+  // Register values
+  output [15:0] count,
+  output [31:0] log
+);
+
+  // res_ready comes late in the cycle, so it only sets the take flop. The
+  // count and log follow one cycle later from the captured result.
+  wire        taken_clk;
+  wire        count_clk;
+  wire        log_clk;
+  wire        rejected;
+  wire [15:0] written;
+  wire [16:0] left;
+  wire [16:0] sum;
+
+  reg         taken;
+  reg  [3:0]  taken_status;
+  reg  [23:0] taken_conn_id;
+  reg  [15:0] reject_count;
+  reg         log_valid;
+  reg  [3:0]  log_status;
+  reg  [23:0] log_conn_id;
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
+  // ---------------------------------------------------------------------------
+  // Count
+  // ---------------------------------------------------------------------------
+
+  // A write takes back what software read, never below 0, and a rejection
+  // of the same cycle is added after it, so that none is lost.
+  assign written = write_count ? write_data[15:0] : 16'h0;
+  assign left    = {1'b0, reject_count} - {1'b0, written};
+  assign sum     = (left[16] ? 17'h0 : left) + {16'h0, rejected};
+
+  ccc_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (rejected | write_count | ~rst_n),
+    .test_enable (test_enable),
+    .gclk        (count_clk)
+  );
+
+  always @(posedge count_clk) begin
+    if (!rst_n) begin
+      reject_count <= 16'h0;
+    end else if (sum[16]) begin
+      reject_count <= 16'hffff;
+    end else begin
+      reject_count <= sum[15:0];
+    end
+  end
+
+  assign count = reject_count;
+
+  // ---------------------------------------------------------------------------
+  // Log
+  // ---------------------------------------------------------------------------
+
+  // A write clears the log only when it carries what was read, so a
+  // rejection logged after the read survives the write-back.
+  assign log = {log_valid, 3'h0, log_status, log_conn_id};
+
+  ccc_clock_gate u_log_gate (
+    .clk         (clk),
+    .enable      (rejected | write_log | ~rst_n),
+    .test_enable (test_enable),
+    .gclk        (log_clk)
+  );
+
+  always @(posedge log_clk) begin
+    if (!rst_n) begin
+      log_valid   <= 1'b0;
+      log_status  <= 4'h0;
+      log_conn_id <= 24'h0;
+    end else if (rejected) begin
+      log_valid   <= 1'b1;
+      log_status  <= taken_status;
+      log_conn_id <= taken_conn_id;
+    end else if (write_data == log) begin
+      log_valid   <= 1'b0;
+      log_status  <= 4'h0;
+      log_conn_id <= 24'h0;
+    end
+  end
+
+endmodule
