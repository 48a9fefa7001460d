diff -ruN a/tb/ccc_ref_model.sv b/tb/ccc_ref_model.sv
--- a/tb/ccc_ref_model.sv
+++ b/tb/ccc_ref_model.sv
@@ -37,6 +37,8 @@
   localparam logic [11:0] REG_ECC_LOG      = 12'h02C;
   localparam logic [11:0] REG_ECC_INJECT   = 12'h030;
   localparam logic [11:0] REG_AXI_ERR      = 12'h034;
+  localparam logic [11:0] REG_REJECT_COUNT = 12'h038;
+  localparam logic [11:0] REG_REJECT_LOG   = 12'h03C;
   localparam logic [11:0] REG_BIST_CTRL    = 12'h040;
   localparam logic [11:0] REG_BIST_STATUS  = 12'h044;
   localparam logic [11:0] REG_BIST_FAIL    = 12'h048;
@@ -305,6 +307,86 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Rejected results: REJECT_COUNT and REJECT_LOG
+  // ---------------------------------------------------------------------------
+
+  function automatic bit rejected_status(input logic [3:0] status);
+    return status >= ST_INVALID && status <= ST_WRAP;
+  endfunction
+
+  function automatic logic [31:0] reject_log_word(input logic [255:0] r);
+    return {1'b1, 3'b000, r[27:24], r[23:0]};
+  endfunction
+
+  // The registers as the register file holds them after each clk edge. A
+  // result taken on one edge reaches them on the next, together with a
+  // register write applied on that edge.
+  class ccc_reject_model;
+
+    logic [15:0] count;
+    logic [31:0] log;
+    int          counted;
+
+    bit          take_pending;
+    logic [31:0] take_word;
+
+    bit          write_pending;
+    bit          write_count;
+    logic [31:0] write_data;
+    longint      write_edge;
+
+    function new();
+      counted = 0;
+      reset();
+    endfunction
+
+    function void reset();
+      count         = '0;
+      log           = '0;
+      take_pending  = 0;
+      take_word     = '0;
+      write_pending = 0;
+      write_count   = 0;
+      write_data    = '0;
+      write_edge    = -1;
+    endfunction
+
+    // A write to 'address' applied on edge 'at', or on the next edge when
+    // 'at' is negative
+    function void write(input logic [11:0] address, input logic [31:0] data, input longint at);
+      write_pending = 1;
+      write_count   = address == REG_REJECT_COUNT;
+      write_data    = data;
+      write_edge    = at;
+    endfunction
+
+    function void clock(input longint at, input bit taken, input logic [255:0] r);
+      int next_count;
+      bit apply;
+      apply      = write_pending && (write_edge < 0 || write_edge == at);
+      next_count = int'(count);
+      if (apply && write_count)
+        next_count = next_count > int'(write_data[15:0]) ? next_count - int'(write_data[15:0]) : 0;
+      if (take_pending && next_count < 16'hFFFF)
+        next_count++;
+      count = 16'(next_count);
+      if (take_pending)
+        log = take_word;
+      else if (apply && !write_count && write_data == log)
+        log = '0;
+      if (apply)
+        write_pending = 0;
+
+      take_pending = taken && rejected_status(r[27:24]);
+      if (take_pending) begin
+        take_word = reject_log_word(r);
+        counted++;
+      end
+    endfunction
+
+  endclass
+
+  // ---------------------------------------------------------------------------
   // Printing
   // ---------------------------------------------------------------------------
 
diff -ruN a/tb/ccc_tb.sv b/tb/ccc_tb.sv
--- a/tb/ccc_tb.sv
+++ b/tb/ccc_tb.sv
@@ -445,6 +445,13 @@
   logic         prev_res_ready = 1'b0;
   logic [255:0] prev_res_data  = '0;
 
+  // REJECT_COUNT and REJECT_LOG, and a take on one chosen edge
+  ccc_reject_model rejects = new();
+  bit           res_take_only    = 0;
+  longint       res_take_cycle   = -1;
+  bit           reject_window    = 0;
+  logic [31:0]  reject_logs_seen [$];
+
   function automatic int read_count(input longint index);
     return axi.read_count.exists(index) ? axi.read_count[index] : 0;
   endfunction
@@ -567,15 +574,22 @@
         res_first_cycle = cycle;
       if (!res_ready)
         res_ready_low_cycle = cycle;
+      rejects.clock(cycle, res_valid && res_ready, res_data);
+      if (reject_window && rejects.log != reject_logs_seen[$])
+        reject_logs_seen.push_back(rejects.log);
       if (res_valid && res_ready)
         score(res_data);
     end
-    res_ready      <= !res_hold_low && chance(res_ready_pct);
+    res_ready      <= res_take_only ? cycle + 1 == res_take_cycle : !res_hold_low && chance(res_ready_pct);
     prev_res_valid <= res_valid;
     prev_res_ready <= res_ready;
     prev_res_data  <= res_data;
   end
 
+  // A core reset clears both registers, with a take still on its way
+  always @(negedge rst_n)
+    rejects.reset();
+
   // ===========================================================================
   // Port checks
   // ===========================================================================
@@ -663,6 +677,11 @@
     end
   end
 
+  real clk_rise_time = 0.0;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
   function automatic void apb_start(input bit write, input logic [11:0] address, input logic [31:0] wdata);
     apb_request_write   = write;
     apb_request_address = address;
@@ -721,6 +740,60 @@
     fail($sformatf("%s: register %03h still %08h after %0d reads", what, address, data, tries));
   endtask
 
+  // Both rejection registers against the model. While results are still
+  // taken, the count must lie between the model's values at the start and
+  // the end of its read, and the log must be a value that the model held
+  // meanwhile. On a quiet block both compares are exact.
+  task automatic reject_check(input string what);
+    logic [31:0] value;
+    logic [15:0] low;
+    bit          found;
+    low = rejects.count;
+    reg_read(REG_REJECT_COUNT, value);
+    if ($isunknown(value) || value[31:16] != 0 || value[15:0] < low || value[15:0] > rejects.count)
+      fail($sformatf("%s: REJECT_COUNT reads %08h, model %04h to %04h", what, value, low, rejects.count));
+    reject_logs_seen.delete();
+    reject_logs_seen.push_back(rejects.log);
+    reject_window = 1;
+    reg_read(REG_REJECT_LOG, value);
+    reject_window = 0;
+    found = 0;
+    foreach (reject_logs_seen[i])
+      if (reject_logs_seen[i] === value)
+        found = 1;
+    if (!found)
+      fail($sformatf("%s: REJECT_LOG reads %08h, model %08h (%0d values held during the read)",
+                     what, value, rejects.log, reject_logs_seen.size()));
+  endtask
+
+  // A read by the driver, whose value is written back
+  task automatic reject_read(input logic [11:0] address, output logic [31:0] value);
+    reg_read(address, value);
+    if ($isunknown(value))
+      fail($sformatf("register %03h reads %08h", address, value));
+  endtask
+
+  // Values given by the specification, in the model and the registers
+  task automatic reject_expect(input logic [15:0] count, input logic [31:0] log, input string what);
+    if (rejects.count != count || rejects.log != log)
+      fail($sformatf("%s: the model holds %04h and %08h, expected %04h and %08h",
+                     what, rejects.count, rejects.log, count, log));
+    reject_check(what);
+  endtask
+
+  // Count alone, where results of several connections may leave in any
+  // order
+  task automatic reject_expect_count(input logic [15:0] count, input string what);
+    reject_expect(count, rejects.log, what);
+  endtask
+
+  // Write on a quiet block, applied by the model on its next edge
+  task automatic reject_write(input logic [11:0] address, input logic [31:0] value);
+    reg_write(address, value);
+    rejects.write(address, value, -1);
+    wait_cycles(2);
+  endtask
+
   // ===========================================================================
   // Run control helpers
   // ===========================================================================
@@ -1077,6 +1150,7 @@
     end
     if (test_bist_fail !== (bist_fail_expected != 0))
       fail($sformatf("test_bist_fail %b at the end, BIST_FAIL expected %05h", test_bist_fail, bist_fail_expected));
+    reject_check("end of run");
   endtask
 
   task automatic finish_run();
@@ -1270,6 +1344,7 @@
     population.cold_window = 12;
     run_traffic(1200);
     wait_quiet();
+    reject_check("misses: after random traffic");
 
     phase("misses: all fill buffers taken");
     measure_hits = 0;
@@ -1363,6 +1438,7 @@
     population.burst_pct  = 10;
     run_traffic(1600);
     wait_quiet();
+    reject_check("stag: after the random STag checks");
 
     // Several connections waiting on one STag fill cause one read
     phase("stag: shared fill");
@@ -1608,6 +1684,15 @@
     traffic_on = 0;
     wait_quiet();
     wrap_cases();
+
+    // The rejection cases reuse the sets of the wrap cases. Flush and warm
+    // the hot lines again so that they start as in their own run, with no
+    // other dirty line beside the tag word that one of them loses.
+    phase("stag: flush ahead of the rejection cases");
+    flush_all();
+    warm_hot();
+    reject_cases();
+    run_traffic(300);
     final_check();
   endtask
 
@@ -2487,6 +2572,8 @@
     reg_expect(REG_ECC_LOG,      32'hFFFF_FFFF, 32'h0, "ECC_LOG reset value");
     reg_expect(REG_ECC_INJECT,   32'hFFFF_FFFF, 32'h0, "ECC_INJECT reset value");
     reg_expect(REG_AXI_ERR,      32'hFFFF_FFFF, 32'h0, "AXI_ERR reset value");
+    reg_expect(REG_REJECT_COUNT, 32'hFFFF_FFFF, 32'h0, "REJECT_COUNT reset value");
+    reg_expect(REG_REJECT_LOG,   32'hFFFF_FFFF, 32'h0, "REJECT_LOG reset value");
     reg_expect(REG_BIST_STATUS,  32'hFFFF_FFFF, 32'h0, "BIST_STATUS reset value");
     reg_expect(REG_BIST_FAIL,    32'hFFFF_FFFF, 32'h0, "BIST_FAIL reset value");
 
@@ -2503,10 +2590,13 @@
     reg_expect(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0003_FF7F, "ECC_INJECT fields");
     reg_write(REG_ECC_INJECT, 32'h0);
     reg_expect(REG_ECC_INJECT, 32'hFFFF_FFFF, 32'h0, "ECC_INJECT cleared");
+    reject_write(REG_REJECT_COUNT, 32'hFFFF_FFFF);
+    reject_write(REG_REJECT_LOG, 32'hFFFF_FFFF);
+    reject_expect(16'h0, 32'h0, "REJECT_COUNT floored at 0 and REJECT_LOG kept by unequal data");
 
     // Addresses outside the map
-    apb_expect_error(0, 12'h038, "unmapped read");
-    apb_expect_error(1, 12'h03C, "unmapped write");
+    apb_expect_error(0, 12'h050, "unmapped read");
+    apb_expect_error(1, 12'h054, "unmapped write");
     apb_expect_error(0, 12'h04C, "unmapped read");
     apb_expect_error(0, 12'h100, "unmapped read");
     apb_expect_error(1, 12'hFFC, "unmapped write");
@@ -2570,6 +2660,7 @@
     core_reset_model();
     configure(0);
     reg_expect(REG_CTX_BASE_LO, 32'hFFFF_FFFF, ctx_base[31:0], "CTX_BASE_LO after programming");
+    reject_check("rejection registers after a core reset in mid-traffic");
     run_traffic(800);
     wait_quiet();
 
@@ -2622,6 +2713,7 @@
     reg_write(REG_ECC_INJECT, 32'h0);
     traffic_on = 0;
     wait_quiet();
+    reject_check("rejection registers kept across two APB resets");
 
     // Test mode: the reset synchronizers are bypassed and APB runs on clk
     phase("resets: test mode");
@@ -3260,6 +3352,8 @@
       res_hold_low = 1;
       wait_cycles(random_range(200, 600));
       res_hold_low = 0;
+      if (i == 1)
+        reject_check("backpressure: results draining after res_ready was held low");
       wait_cycles(random_range(100, 400));
     end
     traffic_on = 0;
@@ -3561,6 +3655,654 @@
   endtask
 
   // ===========================================================================
+  // Run: rejected-result count and log
+  // ===========================================================================
+
+  int     reject_checked  = 0;
+  int     reject_matched  = 0;
+  int     reject_errors_at = 0;
+  string  reject_case_name;
+  int     reject_conns [8];
+  int     reject_stags [8];
+  real    race_phase = -1.0;
+  int     race_same  = -1;
+  int     race_turn  = 0;
+
+  function automatic void reject_case(input string name);
+    reject_case_name = name;
+    reject_errors_at = errors;
+    phase($sformatf("reject: %s", name));
+  endfunction
+
+  function automatic void reject_case_done();
+    reject_checked++;
+    if (errors == reject_errors_at)
+      reject_matched++;
+    $display("reject case %s: %s", reject_case_name, errors == reject_errors_at ? "matched" : "failed");
+  endfunction
+
+  function automatic logic [31:0] log_word(input int conn, input logic [3:0] status);
+    return {1'b1, 3'b000, status, 24'(conn)};
+  endfunction
+
+  // A tagged segment on a good entry of the connection's domain that fails
+  // with 'status' (3, 6 or 7)
+  function automatic logic [191:0] rejected_segment(input int conn, input int index, input logic [3:0] status);
+    logic [127:0] e;
+    e = population.stag_model[index];
+    case (status)
+      ST_KEY:    return wrap_segment(conn, index, stag_key(e) ^ 8'h5A, 48'd0, 16'd64);
+      ST_BOUNDS: return wrap_segment(conn, index, stag_key(e), 48'(stag_length(e)) - 48'd63, 16'd64);
+      default:   return wrap_segment(conn, index, stag_key(e), OFFSET_TOP - 48'd31, 16'd64);
+    endcase
+  endfunction
+
+  function automatic logic [3:0] reject_status_of(input int n);
+    case (n % 3)
+      0:       return ST_KEY;
+      1:       return ST_BOUNDS;
+      default: return ST_WRAP;
+    endcase
+  endfunction
+
+  // Rejection n of a round over eight connections
+  function automatic logic [3:0] send_rejection(input int n);
+    logic [3:0] status;
+    status = reject_status_of(n / 8);
+    send_forced(rejected_segment(reject_conns[n % 8], reject_stags[n % 8], status), status);
+    return status;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // A take on a chosen edge around an APB write
+  // ---------------------------------------------------------------------------
+
+  // Time from 'moment' to the next rising edge of clk
+  function automatic real clk_gap(input real moment);
+    real since;
+    since = moment - clk_rise_time;
+    since = since - period_ns * $floor(since / period_ns);
+    return period_ns - since;
+  endfunction
+
+  // pclk and clk are asynchronous, so the number of clk edges from the
+  // start of a transfer to the edge that applies it depends on their
+  // phase. Every transfer of these cases therefore starts within 0.02 ns
+  // of one phase, the first seen that keeps the two clocks' edges 0.1 ns
+  // apart. A period that never gives such a phase takes the one it has.
+  task automatic apb_start_aligned(input bit write, input logic [11:0] address, input logic [31:0] wdata);
+    real gap;
+    int  edges;
+    edges = 0;
+    forever begin
+      @(posedge pclk);
+      edges++;
+      gap = clk_gap($realtime + 2.0 * pclk_half + 0.1);
+      if (race_phase < 0.0 && ((gap > 0.1 && gap < period_ns - 0.1) || edges > 400))
+        race_phase = gap;
+      if (race_phase >= 0.0 && gap > race_phase - 0.02 && gap < race_phase + 0.02)
+        break;
+      if (edges > 4000) begin
+        fail($sformatf("no pclk edge within 0.02 ns of the clk phase %0.3f ns", race_phase));
+        break;
+      end
+    end
+    #(1.0);
+    apb_start(write, address, wdata);
+  endtask
+
+  // Rejected result held at the port
+  task automatic hold_rejection(input int turn, output logic [31:0] word);
+    int conn;
+    int waited;
+    conn           = reject_conns[turn % 2];
+    res_take_only  = 1;
+    res_take_cycle = -1;
+    send_forced(rejected_segment(conn, reject_stags[turn % 2], ST_KEY), ST_KEY);
+    waited = 0;
+    while (!res_valid && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    word = reject_log_word(res_data);
+    if (!res_valid || word != log_word(conn, ST_KEY))
+      fail($sformatf("no rejected result of %06h held at the port (res_valid %0d, %s)", conn, res_valid,
+                     result_text(res_data)));
+  endtask
+
+  // An APB write during which the held result is taken on the edge 'offset'
+  // cycles after the first clk edge of the transfer. With 'modelled' the
+  // model applies the write on the edge that the calibration found.
+  task automatic race_write(input logic [11:0] address, input logic [31:0] value, input int offset,
+                            input bit modelled);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    int          results_before;
+    longint      start;
+    longint      take;
+    real         gap;
+    results_before = results_total;
+    apb_start_aligned(1, address, value);
+    @(posedge apb_psel);
+    start = cycle;
+    gap   = clk_gap($realtime);
+    if (gap < race_phase - 0.03 || gap > race_phase + 0.03)
+      fail($sformatf("transfer started %0.3f ns before a clk edge, expected %0.3f", gap, race_phase));
+    take           = start + longint'(offset);
+    res_take_cycle = take;
+    if (modelled)
+      rejects.write(address, value, start + longint'(race_same) + 1);
+    apb_finish(rdata, slverr, done);
+    if (!done || slverr)
+      fail($sformatf("APB write of %08h to %03h: done %0d pslverr %0d", value, address, done, slverr));
+    while (cycle <= take + 1)
+      @(posedge clk);
+    res_take_cycle = -1;
+    wait_cycles(2);
+    if (results_total != results_before + 1)
+      fail($sformatf("%0d results taken for one held result at offset %0d", results_total - results_before,
+                     offset));
+    if (modelled && rejects.write_pending)
+      fail("the model never applied the write");
+  endtask
+
+  // A write to REJECT_LOG of the word that the held result leaves there.
+  // It clears the log when the take reached the register on an earlier
+  // edge than the write, and is ignored from the write's own edge on.
+  task automatic race_probe(input int offset, output bit kept);
+    logic [31:0] word;
+    logic [31:0] value;
+    hold_rejection(race_turn++, word);
+    if (rejects.log == word)
+      fail("the log already holds the word of the held result");
+    race_write(REG_REJECT_LOG, word, offset, 0);
+    reg_read(REG_REJECT_LOG, value);
+    kept = value === word;
+    if (value !== word && value !== 32'h0)
+      fail($sformatf("race offset %0d: REJECT_LOG %08h, expected %08h or 0", offset, value, word));
+    // The outcome is what places the write's edge, so the model takes it
+    rejects.log = value;
+    reject_check($sformatf("race offset %0d, count unchanged by a log write", offset));
+  endtask
+
+  task automatic race_calibrate();
+    int low;
+    int high;
+    int middle;
+    bit kept;
+    low  = 1;
+    high = 48;
+    race_probe(low, kept);
+    if (kept)
+      fail("a take on the first edge of the transfer already met the write");
+    race_probe(high, kept);
+    if (!kept)
+      fail("a take 48 edges into the transfer still came ahead of the write");
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      race_probe(middle, kept);
+      if (kept)
+        high = middle;
+      else
+        low = middle;
+    end
+    race_same = high;
+    race_probe(race_same - 2, kept);
+    if (kept)
+      fail($sformatf("offset %0d met the write, but %0d came ahead of it", race_same - 2, race_same - 1));
+    race_probe(race_same + 1, kept);
+    if (!kept)
+      fail($sformatf("offset %0d came ahead of the write, but %0d met it", race_same + 1, race_same));
+    $display("reject: at %0.3f ns from pclk to clk a take %0d edges into the transfer meets the write",
+             race_phase, race_same);
+  endtask
+
+  // The three writes around each offset. REJECT_COUNT at 0 written with 1
+  // keeps only a take that reaches it on or after the write's edge. A
+  // write-back of the count or of the log keeps the rejection whatever its
+  // edge.
+  task automatic race_cases();
+    logic [31:0] word;
+    logic [31:0] earlier;
+    logic [15:0] count;
+    for (int offset = race_same - 2; offset <= race_same + 1; offset++) begin
+      reject_write(REG_REJECT_COUNT, 32'hFFFF);
+      hold_rejection(race_turn++, word);
+      race_write(REG_REJECT_COUNT, 32'h1, offset, 1);
+      reject_expect(offset < race_same ? 16'h0 : 16'h1, word,
+                    $sformatf("count 0 written with 1, take at offset %0d", offset));
+
+      earlier = rejects.log;
+      count   = rejects.count;
+      hold_rejection(race_turn++, word);
+      race_write(REG_REJECT_LOG, earlier, offset, 1);
+      reject_expect(count + 16'h1, word, $sformatf("log written back, take at offset %0d", offset));
+
+      count = rejects.count;
+      hold_rejection(race_turn++, word);
+      race_write(REG_REJECT_COUNT, {16'h0, count}, offset, 1);
+      reject_expect(16'h1, word, $sformatf("count %0d written back, take at offset %0d", count, offset));
+    end
+    res_take_only = 0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // The run and its directed cases
+  // ---------------------------------------------------------------------------
+
+  task automatic run_reject();
+    populate(16, 32, 8, 8, 16, 8);
+    power_on();
+    configure(0);
+    warm_hot();
+    reject_cases();
+    run_traffic(300);
+    final_check();
+  endtask
+
+  // The directed cases of REJECT_COUNT and REJECT_LOG, on a warm and quiet
+  // block. The stag run takes them after its wrap cases.
+  task automatic reject_cases();
+    int           conn;
+    int           index;
+    int           sent;
+    int           planned;
+    logic [15:0]  pd;
+    logic [7:0]   key;
+    logic [3:0]   status;
+    logic [3:0]   statuses [6];
+    logic [15:0]  count;
+    logic [31:0]  word;
+    logic [31:0]  value;
+    logic [127:0] earlier;
+    logic [191:0] d;
+    int           e;
+    int           v;
+    int           p;
+    int           waited;
+    logic [31:0]  rdata;
+    bit           slverr;
+    bit           done;
+
+    foreach (reject_conns[i]) begin
+      reject_conns[i] = population.hot_conns[i];
+      reject_stags[i] = lone_stag(8'h70 + i, ctx_pd(population.ctx_model[reject_conns[i]]));
+    end
+    reject_check("before the directed cases");
+    measure_hits = 0;
+    planned = 0;
+
+    reject_case("each status 2 to 7 in the log, 0 in neither register");
+    statuses = '{ST_INVALID, ST_KEY, ST_PD, ST_ACCESS, ST_BOUNDS, ST_WRAP};
+    foreach (statuses[i]) begin
+      wrap_pair(8'h60 + i, conn, index);
+      pd  = ctx_pd(population.ctx_model[conn]);
+      key = 8'(random32());
+      status = statuses[i];
+      case (status)
+        ST_INVALID: set_entry(index, wide_entry(pd, key, 1'b1, 32'd0));
+        ST_PD:      set_entry(index, wide_entry(~pd, key, 1'b1, LENGTH_LARGE));
+        ST_ACCESS:  set_entry(index, wide_entry(pd, key, 1'b0, LENGTH_LARGE));
+        ST_BOUNDS:  set_entry(index, wide_entry(pd, key, 1'b1, 32'h0000_1000));
+        default:    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+      endcase
+      case (status)
+        ST_KEY:    d = wrap_segment(conn, index, key ^ 8'h81, 48'd0, 16'd64);
+        ST_BOUNDS: d = wrap_segment(conn, index, key, 48'h0F81, 16'd128);
+        ST_WRAP:   d = wrap_segment(conn, index, key, OFFSET_TOP - 48'd10, 16'd64);
+        default:   d = wrap_segment(conn, index, key, 48'd0, 16'd64);
+      endcase
+      count = rejects.count;
+      send_forced(d, status);
+      wait_quiet();
+      reject_expect(count + 16'h1, log_word(conn, status), $sformatf("status %0d", status));
+      word = rejects.log;
+      if (status == ST_WRAP) begin
+        send_strict(wrap_segment(conn, index, key, 48'd0, 16'd64));
+        send(untagged_segment(conn));
+        wait_quiet();
+        reject_expect(count + 16'h1, word, "status 0, tagged and untagged");
+      end
+    end
+    reject_case_done();
+    planned++;
+
+    reject_case("statuses 8, 9 and 10 change neither register");
+    // Status 9, read error on a context fill
+    conn = lone_conn(8'h66);
+    count = rejects.count;
+    word  = rejects.log;
+    axi.read_error_once[ctx_index(conn)] = 1;
+    send_forced(untagged_segment(conn), ST_FETCH);
+    wait_quiet();
+    reject_expect(count, word, "status 9");
+    send(untagged_segment(conn));
+    wait_quiet();
+    reg_expect(REG_AXI_ERR, 32'hFFFF_FFFF, 32'h0000_0001, "AXI_ERR after the read error");
+    reg_write(REG_AXI_ERR, 32'h0);
+    // Status 8, double error in STag data
+    conn = population.hot_conns[8];
+    p = lone_stag(8'h67, ctx_pd(population.ctx_model[conn]));
+    arm_injection(GROUP_STAG_DATA, 1);
+    send_strict(placed_segment(conn, p));
+    wait_quiet();
+    expect_injected("STag data double error");
+    count = rejects.count;
+    word  = rejects.log;
+    send_forced(rejected_segment(conn, p, ST_KEY), ST_ECC);
+    wait_quiet();
+    reject_expect(count, word, "status 8 from an STag entry");
+    inval_stag(p);
+    // Status 10, misses after a lost dirty tag word
+    e = lone_conn(8'h68);
+    v = lone_conn(8'h69);
+    p = lone_stag(8'h68, ctx_pd(population.ctx_model[e]));
+    send_forced(rejected_segment(e, p, ST_KEY), ST_KEY);
+    wait_quiet();
+    arm_injection(GROUP_CTX_TAG, 1);
+    send(untagged_segment(e));
+    wait_quiet();
+    reg_read(REG_ECC_INJECT, value);
+    if (value[31]) begin
+      // No tag write on that hit: put the error into the tag written by a fill
+      reg_write(REG_ECC_INJECT, 32'h0);
+      flush_conn(e, 0);
+      wait_quiet();
+      arm_injection(GROUP_CTX_TAG, 1);
+      send(untagged_segment(e));
+      wait_quiet();
+      expect_injected("context tag double, on a fill");
+    end
+    earlier = axi.mem[ctx_index(e)] & CTX_DATA_MASK;
+    count = rejects.count;
+    word  = rejects.log;
+    send_forced(untagged_segment(e), ST_ECC);
+    wait_quiet();
+    population.ctx_model[e] = earlier;
+    reject_expect(count, word, "status 8 from a context tag word");
+    reg_expect(REG_STATUS, 32'h20, 32'h20, "CTX_LOST after a dirty tag word was lost");
+    send_forced(untagged_segment(v), ST_LOST);
+    send_forced(rejected_segment(v, p, ST_KEY), ST_LOST);
+    send_forced(untagged_segment(e), ST_LOST);
+    wait_quiet();
+    reject_expect(count, word, "status 10");
+    clear_sticky(32'h70);
+    reg_write(REG_ECC_CORR, 32'h0);
+    reg_write(REG_ECC_UNCORR, 32'h0);
+    send(untagged_segment(v));
+    send(untagged_segment(e));
+    wait_quiet();
+    reject_check("placed again after CTX_LOST was cleared");
+    reject_case_done();
+    planned++;
+
+    reject_case("a rejected result held at the port counts once, when taken");
+    count = rejects.count;
+    word  = rejects.log;
+    res_hold_low = 1;
+    send_forced(rejected_segment(reject_conns[0], reject_stags[0], ST_WRAP), ST_WRAP);
+    waited = 0;
+    while (!res_valid && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_cycles(200);
+    if (!res_valid)
+      fail("the rejected result never reached the port");
+    reject_expect(count, word, "a rejected result waiting at the port");
+    res_hold_low = 0;
+    wait_quiet();
+    wait_cycles(200);
+    reject_expect(count + 16'h1, log_word(reject_conns[0], ST_WRAP), "the held result taken");
+    reject_case_done();
+    planned++;
+
+    reject_case("a burst of one connection ending on rejections, then idle");
+    count = rejects.count;
+    conn  = reject_conns[2];
+    send(untagged_segment(conn));
+    send(untagged_segment(conn));
+    send_forced(rejected_segment(conn, reject_stags[2], ST_KEY), ST_KEY);
+    send_forced(rejected_segment(conn, reject_stags[2], ST_WRAP), ST_WRAP);
+    send_forced(rejected_segment(conn, reject_stags[2], ST_BOUNDS), ST_BOUNDS);
+    wait_results();
+    wait_cycles(500);
+    reject_expect(count + 16'h3, log_word(conn, ST_BOUNDS), "three rejections last in a burst, after 500 idle cycles");
+    send(untagged_segment(conn));
+    send_forced(rejected_segment(conn, reject_stags[2], ST_KEY), ST_KEY);
+    wait_results();
+    wait_cycles(500);
+    reject_expect(count + 16'h4, log_word(conn, ST_KEY), "one rejection last in a burst, after 500 idle cycles");
+    reject_case_done();
+    planned++;
+
+    reject_case("res_ready toggling while rejected and placed results alternate");
+    count = rejects.count;
+    res_ready_pct = 50;
+    for (int n = 0; n < 240; n++) begin
+      conn = reject_conns[n % 8];
+      if (n % 2 == 1)
+        void'(send_rejection(n / 2));
+      else if (n % 4 == 0)
+        send(untagged_segment(conn));
+      else
+        send_strict(placed_segment(conn, reject_stags[n % 8]));
+    end
+    wait_cycles(150);
+    reject_check("results draining with res_ready random");
+    wait_cycles(100);
+    reject_check("results draining with res_ready random, again");
+    wait_quiet();
+    res_ready_pct = 100;
+    reject_expect_count(count + 16'd120, "after 120 rejected and 120 placed results");
+    reject_case_done();
+    planned++;
+
+    reject_case("write-backs and the write rules on a quiet block");
+    reject_write(REG_REJECT_COUNT, 32'hFFFF);
+    reject_write(REG_REJECT_LOG, rejects.log);
+    reject_expect(16'h0, 32'h0, "both written back");
+    // Rejection between read and write-back
+    conn = reject_conns[3];
+    send_forced(rejected_segment(conn, reject_stags[3], ST_KEY), ST_KEY);
+    wait_quiet();
+    reject_read(REG_REJECT_COUNT, value);
+    count = value[15:0];
+    reject_read(REG_REJECT_LOG, word);
+    send_forced(rejected_segment(conn, reject_stags[3], ST_WRAP), ST_WRAP);
+    wait_quiet();
+    reject_write(REG_REJECT_COUNT, {16'h0, count});
+    reject_write(REG_REJECT_LOG, word);
+    reject_expect(16'h1, log_word(conn, ST_WRAP), "a rejection taken between the reads and the write-backs");
+    reject_write(REG_REJECT_COUNT, 32'h1);
+    reject_write(REG_REJECT_LOG, log_word(conn, ST_WRAP));
+    reject_expect(16'h0, 32'h0, "written back with nothing taken since the reads");
+    // Subtraction and floor
+    for (int n = 0; n < 10; n++)
+      void'(send_rejection(n));
+    wait_quiet();
+    word = rejects.log;
+    reject_write(REG_REJECT_COUNT, 32'hFFFF_0004);
+    reject_expect(16'd6, word, "10 less 4, bits 31:16 of the data ignored");
+    reject_write(REG_REJECT_COUNT, 32'h0);
+    reject_expect(16'd6, word, "a write of 0");
+    reject_write(REG_REJECT_COUNT, 32'h0001_0009);
+    reject_expect(16'd0, word, "6 less 9 floored at 0");
+    // Log compare on all 32 bits
+    for (int b = 0; b < 32; b++) begin
+      reject_write(REG_REJECT_LOG, word ^ (32'h1 << b));
+      if (b >= 28 && b <= 30)
+        reject_check($sformatf("log written with reserved bit %0d set", b));
+    end
+    reject_expect(16'd0, word, "log written with each bit of its value flipped in turn");
+    reject_write(REG_REJECT_LOG, word);
+    reject_expect(16'd0, 32'h0, "log written with its value");
+    reject_write(REG_REJECT_LOG, 32'h0);
+    reject_write(REG_REJECT_LOG, word);
+    reject_expect(16'd0, 32'h0, "a clear log written with 0 and with its former value");
+    reject_case_done();
+    planned++;
+
+    reject_case("rejections taken around the edge of a write");
+    race_calibrate();
+    race_cases();
+    reject_case_done();
+    planned++;
+
+    reject_case("saturation at 0xFFFF and a write-back at saturation");
+    measure_hits = 1;
+    reject_write(REG_REJECT_COUNT, 32'hFFFF);
+    sent = 0;
+    while (sent < 65536 + 4) begin
+      if (population.send_queue.size() < 4) begin
+        status = send_rejection(sent);
+        sent++;
+        if (sent == 65000) begin
+          wait_results();
+          reject_expect_count(16'd65000, "65,000 rejections");
+        end
+      end else begin
+        @(posedge clk);
+      end
+    end
+    wait_quiet();
+    measure_hits = 0;
+    reject_expect_count(16'hFFFF, "65,540 rejections");
+    word = rejects.log;
+    reject_write(REG_REJECT_COUNT, 32'h0);
+    reject_write(REG_REJECT_COUNT, 32'h1);
+    reject_expect(16'hFFFE, word, "saturated count less 1");
+    void'(send_rejection(0));
+    wait_quiet();
+    reject_expect(16'hFFFF, log_word(reject_conns[0], reject_status_of(0)), "saturated again");
+    reject_read(REG_REJECT_COUNT, value);
+    void'(send_rejection(8));
+    void'(send_rejection(16));
+    wait_quiet();
+    reject_expect(16'hFFFF, log_word(reject_conns[0], reject_status_of(2)), "two more while saturated");
+    // Write-back of 0xFFFF, a rejection on its edge
+    hold_rejection(race_turn++, word);
+    race_write(REG_REJECT_COUNT, value, race_same, 1);
+    reject_expect(16'h1, word, "0xFFFF written back, a rejection taken on the write's edge");
+    res_take_only = 0;
+    reject_write(REG_REJECT_COUNT, 32'h1);
+    reject_expect(16'h0, word, "the last rejection written back");
+    reject_case_done();
+    planned++;
+
+    reject_case("presetn alone keeps both registers and their counting");
+    count = rejects.count;
+    @(posedge pclk);
+    #(1.3);
+    presetn = 1'b0;
+    for (int n = 0; n < 12; n++)
+      if (n % 2 == 0)
+        void'(send_rejection(n + 3));
+      else
+        send(untagged_segment(reject_conns[n % 8]));
+    wait_results();
+    wait_cycles(40);
+    if (apb_pready)
+      fail("apb_pready high while presetn is asserted");
+    @(posedge pclk);
+    #(2.2);
+    presetn = 1'b1;
+    reject_expect_count(count + 16'd6, "after an APB reset with 6 rejections taken during it");
+    reject_case_done();
+    planned++;
+
+    reject_case("BIST start and whole-cache flush while results drain");
+    for (int round = 0; round < 2; round++) begin
+      count = rejects.count;
+      res_hold_low = 1;
+      for (int n = 0; n < 16; n++)
+        if (n % 2 == 0)
+          void'(send_rejection(n / 2 + 8 * round));
+        else
+          send(untagged_segment(reject_conns[(n + 3) % 8]));
+      wait_cycles(300);
+      res_ready_pct = 20;
+      res_hold_low  = 0;
+      if (round == 0)
+        bist_over_apb(4'b0001);
+      else
+        flush_all();
+      res_ready_pct = 100;
+      wait_quiet();
+      reject_expect_count(count + 16'd8, round == 0 ? "8 rejections drained during a BIST start"
+                                                    : "8 rejections drained during FLUSH_ALL");
+    end
+    count = rejects.count;
+    word  = rejects.log;
+    flush_conn(reject_conns[4], 0);
+    inval_stag(reject_stags[4]);
+    wait_quiet();
+    reject_expect(count, word, "FLUSH_CONN and INVAL_STAG");
+    reject_case_done();
+    planned++;
+
+    reject_case("rst_n alone in mid-traffic with a take on its way, then a read in the first cycle after it");
+    for (int round = 0; round < 2; round++) begin
+      population.hot_pct    = 60;
+      population.tagged_pct = 85;
+      start_traffic();
+      wait_cycles(300);
+      res_take_only  = 1;
+      res_take_cycle = -1;
+      // Placed results taken one at a time until a rejection waits
+      waited = 0;
+      while (waited < 2000) begin
+        @(posedge clk);
+        #(period_ns * 0.25);
+        waited++;
+        if (res_valid && rejected_status(res_data[27:24]))
+          break;
+        if (res_valid && res_take_cycle < cycle)
+          res_take_cycle = cycle + 1;
+      end
+      if (!res_valid || !rejected_status(res_data[27:24]))
+        fail("no rejected result held at the port before the core reset");
+      res_take_cycle = cycle + 1;
+      wait (cycle == res_take_cycle + 1);
+      #(period_ns * 0.4);
+      if (!rejects.take_pending)
+        fail("the take before the core reset is not on its way to the registers");
+      if (rejects.count == 0)
+        fail("REJECT_COUNT already 0 before the core reset");
+      rst_n = 1'b0;
+      traffic_on    = 0;
+      res_take_only = 0;
+      core_reset_model();
+      wait_cycles(2);
+      core_reset_model();
+      wait_cycles(30);
+      mid_cycle();
+      rst_n = 1'b1;
+      apb_access(0, round == 0 ? REG_REJECT_COUNT : REG_REJECT_LOG, '0, rdata, slverr, done);
+      if (!done || rdata !== 0)
+        fail($sformatf("first APB read after the core reset: done %0d pslverr %0d data %08h", done, slverr, rdata));
+      apb_access(0, round == 0 ? REG_REJECT_LOG : REG_REJECT_COUNT, '0, rdata, slverr, done);
+      if (!done || rdata !== 0)
+        fail($sformatf("second APB read after the core reset: done %0d pslverr %0d data %08h", done, slverr, rdata));
+      core_reset_model();
+      configure(0);
+      wait_quiet();
+      reject_check("after the core reset and the descriptors queued during it");
+    end
+    population.hot_pct    = 80;
+    population.tagged_pct = 40;
+    reject_case_done();
+    planned++;
+
+    $display("reject: %0d directed cases checked, %0d matched; %0d rejections counted by the model",
+             reject_checked, reject_matched, rejects.counted);
+    if (reject_checked != planned || reject_matched != reject_checked)
+      fail($sformatf("reject: %0d of %0d directed cases matched", reject_matched, planned));
+    measure_hits = 1;
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -3588,7 +4330,7 @@
     case (test_name)
       "workload":     begin cycle_limit = 250000; selected_run = 1; end
       "misses":       begin cycle_limit = 300000; selected_run = 2; end
-      "stag":         begin cycle_limit = 200000; selected_run = 3; end
+      "stag":         begin cycle_limit = 400000; selected_run = 3; end
       "ecc":          begin cycle_limit = 200000; selected_run = 4; end
       "resets":       begin cycle_limit = 200000; selected_run = 5; end
       "flush":        begin cycle_limit = 300000; selected_run = 6; end
@@ -3596,6 +4338,7 @@
       "backpressure": begin cycle_limit = 200000; selected_run = 8; end
       "ecc_sweep":    begin cycle_limit = 200000; selected_run = 9; end
       "wrap":         begin cycle_limit = 60000;  selected_run = 10; end
+      "reject":       begin cycle_limit = 400000; selected_run = 11; end
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -3676,4 +4419,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (selected_run == 11);
+    run_reject();
+    finish_run();
+  end
+
 endmodule
