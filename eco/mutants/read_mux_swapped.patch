The read offsets of the two registers swapped.
runs: stag

--- a/rtl/ccc_regs.v
+++ b/rtl/ccc_regs.v
@@ -692,8 +692,8 @@
       ADDR_ECC_LOG:      read_value = {19'h0, ecc_log};
       ADDR_ECC_INJECT:   read_value = {inject_pending, 13'h0, inject_target, inject_both, inject_second, 1'b0, inject_first};
       ADDR_AXI_ERR:      read_value = {axi_wr_count, axi_rd_count};
-      ADDR_REJECT_COUNT: read_value = {16'h0, reject_count};
-      ADDR_REJECT_LOG:   read_value = reject_log;
+      ADDR_REJECT_COUNT: read_value = reject_log;
+      ADDR_REJECT_LOG:   read_value = {16'h0, reject_count};
       ADDR_BIST_CTRL:    read_value = {28'h0, st_bist_busy};
       ADDR_BIST_STATUS:  read_value = {24'h0, st_bist_busy, bist_done_seen};
       ADDR_BIST_FAIL:    read_value = {14'h0, bist_fail_seen};
