--- a/tb/ccc_ref_model.sv
+++ b/tb/ccc_ref_model.sv
@@ -14,6 +14,7 @@
   localparam logic [3:0] ST_PD      = 4'd4;
   localparam logic [3:0] ST_ACCESS  = 4'd5;
   localparam logic [3:0] ST_BOUNDS  = 4'd6;
+  localparam logic [3:0] ST_WRAP    = 4'd7;
   localparam logic [3:0] ST_ECC     = 4'd8;
   localparam logic [3:0] ST_FETCH   = 4'd9;
   localparam logic [3:0] ST_LOST    = 4'd10;
@@ -198,6 +199,8 @@
       return ST_PD;
     if (!e[120])
       return ST_ACCESS;
+    if (end_offset[48])
+      return ST_WRAP;
     if (end_offset > {17'd0, e[95:64]})
       return ST_BOUNDS;
     return ST_PLACED;
--- a/tb/ccc_tb.sv
+++ b/tb/ccc_tb.sv
@@ -434,6 +434,7 @@
   bit           res_hold_low   = 0;
   int           results_total  = 0;
   int           status_count   [16] = '{default: 0};
+  logic [3:0]   last_status    [int];
   bit           refill_armed      [int];
   longint       refill_time       [int];
   longint       refill_after      [int];
@@ -521,9 +522,10 @@
     population.history[population.history_key(conn, int'(item.index))] = next_ctx;
     status = r[27:24];
     status_count[status]++;
+    last_status[conn] = status;
 
     // Warm state for hit classification
-    if (status <= ST_BOUNDS) begin
+    if (status <= ST_WRAP) begin
       if (longint'(item.accept_cycle) > clear_all_cycle &&
           (!clear_ctx_cycle.exists(conn) || longint'(item.accept_cycle) > clear_ctx_cycle[conn]))
         warm_ctx[conn] = 1;
@@ -542,7 +544,7 @@
       refill_armed[conn] = 0;
     end
     if (desc_tagged(item.data) && stag_refill_armed.exists(index) && stag_refill_armed[index] &&
-        longint'(item.accept_cycle) > stag_refill_after[index] && status <= ST_BOUNDS && !item.forced) begin
+        longint'(item.accept_cycle) > stag_refill_after[index] && status <= ST_WRAP && !item.forced) begin
       if (!read_since(stag_index(index), stag_refill_time[index]))
         fail($sformatf("STag %06h was used after its invalidation without a new fill", index));
       stag_refill_armed[index] = 0;
@@ -1085,9 +1087,9 @@
     $display("run %s seed %0d: %0d descriptors, %0d results, %0d AXI reads, %0d AXI writes, %0d hits timed, %0d cycles",
              test_name, seed, accepted_total, results_total, axi.reads_total, axi.writes_total,
              hit_latency_count, cycle);
-    $display("status counts: 0:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 8:%0d 9:%0d 10:%0d",
+    $display("status counts: 0:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d 9:%0d 10:%0d",
              status_count[0], status_count[2], status_count[3], status_count[4], status_count[5],
-             status_count[6], status_count[8], status_count[9], status_count[10]);
+             status_count[6], status_count[7], status_count[8], status_count[9], status_count[10]);
     errors += axi.errors;
     if (errors == 0)
       $display("BENCH PASS");
@@ -1437,7 +1439,7 @@
     send_strict(tagged_segment(conns[5], p, 100));
     wait_quiet();
     if (status_count[ST_INVALID] == 0 || status_count[ST_KEY] == 0 || status_count[ST_PD] == 0 ||
-        status_count[ST_ACCESS] == 0 || status_count[ST_BOUNDS] == 0)
+        status_count[ST_ACCESS] == 0 || status_count[ST_BOUNDS] == 0 || status_count[ST_WRAP] == 0)
       fail("some STag status was never produced");
 
     // INVAL_BUSY covers a result that used the old entry until it is taken
@@ -1604,6 +1606,8 @@
       wait_cycles(200);
     end
     traffic_on = 0;
+    wait_quiet();
+    wrap_cases();
     final_check();
   endtask
 
@@ -3345,6 +3349,218 @@
   endtask
 
   // ===========================================================================
+  // Run: tagged offset wrap
+  // ===========================================================================
+
+  localparam logic [47:0] OFFSET_TOP   = 48'hFFFF_FFFF_FFFF;
+  localparam logic [31:0] LENGTH_LARGE = 32'hFFFF_F000;
+
+  int wrap_checked = 0;
+  int wrap_matched = 0;
+
+  // Each case has a connection of its own. The expected status comes from
+  // the interface specification, and for an STag check outcome the
+  // reference model must give it too. A segment that is not placed leaves
+  // its context as it was, so after a flush memory must hold the context
+  // from before the case.
+  task automatic wrap_case(input string name, input int conn, input logic [191:0] d,
+                           input logic [3:0] expected);
+    logic [127:0] kept;
+    logic [127:0] image;
+    logic [3:0]   modelled;
+    logic [3:0]   got;
+    int           errors_before;
+    int           index;
+
+    errors_before = errors;
+    kept          = population.ctx_model[conn];
+    index         = int'(desc_stag_index(d));
+    if (desc_tagged(d) && expected <= ST_WRAP) begin
+      modelled = stag_status(d, kept, population.stag_model[index]);
+      if (modelled != expected)
+        fail($sformatf("wrap case %s: the reference model gives status %0d, expected %0d",
+                       name, modelled, expected));
+    end
+
+    last_status.delete(conn);
+    if (expected == ST_PLACED)
+      send_strict(d);
+    else
+      send_forced(d, expected);
+    wait_quiet();
+    got = last_status.exists(conn) ? last_status[conn] : 4'hF;
+    if (!last_status.exists(conn))
+      fail($sformatf("wrap case %s: no result", name));
+    else if (got != expected)
+      fail($sformatf("wrap case %s: STATUS %0d, expected %0d", name, got, expected));
+
+    if (expected != ST_PLACED) begin
+      flush_conn(conn, 0);
+      wait_quiet();
+      image = axi.mem[ctx_index(conn)] & CTX_DATA_MASK;
+      if (image != kept)
+        fail($sformatf("wrap case %s: context %032h after the flush, expected it unchanged at %032h",
+                       name, image, kept));
+    end
+
+    wrap_checked++;
+    if (errors == errors_before)
+      wrap_matched++;
+    $display("wrap case %s: STATUS %0d, expected %0d, %s", name, got, expected,
+             errors == errors_before ? "matched" : "failed");
+  endtask
+
+  // A connection and an STag of its domain, both alone in 'set'
+  task automatic wrap_pair(input int set, output int conn, output int index);
+    conn  = lone_conn(set);
+    index = lone_stag(set, ctx_pd(population.ctx_model[conn]));
+  endtask
+
+  function automatic logic [127:0] wide_entry(input logic [15:0] pd, input logic [7:0] key,
+                                              input logic write_en, input logic [31:0] length);
+    return stag_word(48'(random64()), length, key, pd, write_en);
+  endfunction
+
+  function automatic void set_entry(input int index, input logic [127:0] e);
+    population.stag_model[index] = e;
+    store_stag(index, e);
+  endfunction
+
+  function automatic logic [191:0] wrap_segment(input int conn, input int index, input logic [7:0] key,
+                                                input logic [47:0] tagged_offset, input logic [15:0] len);
+    return desc_tagged_word(24'(conn), random32(), len, 1'b0, 1'b0, 24'(index), key, tagged_offset,
+                            16'(random32()), 16'(random32()));
+  endfunction
+
+  task automatic run_wrap();
+    populate(4, 8, 4, 2, 4, 2);
+    power_on();
+    configure(0);
+    warm_hot();
+    wrap_cases();
+    run_traffic(200);
+    final_check();
+  endtask
+
+  // The directed cases of the tagged offset wrap, on a quiet block. The
+  // stag run takes them after its own traffic.
+  task automatic wrap_cases();
+    int           conn;
+    int           index;
+    int           planned;
+    logic [15:0]  pd;
+    logic [7:0]   key;
+    logic [127:0] e;
+    logic [191:0] d;
+
+    measure_hits = 0;
+    phase("wrap: directed cases");
+    planned = 0;
+
+    // Checks 1 to 4 pass and TO + LEN carries out of 48 bits
+    wrap_pair(8'h60, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+    wrap_case("wrap", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd255, 16'd1460), ST_WRAP);
+    planned++;
+
+    // TO + LEN one below 2^48, beyond the region
+    wrap_pair(8'h61, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+    wrap_case("end_below", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd1460, 16'd1460), ST_BOUNDS);
+    planned++;
+
+    // TO + LEN exactly 2^48
+    wrap_pair(8'h62, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+    wrap_case("end_exact", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd4095, 16'd4096), ST_WRAP);
+    planned++;
+
+    // Largest TO with the largest LEN
+    wrap_pair(8'h63, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, 32'hFFFF_FFFF));
+    d = wrap_segment(conn, index, key, OFFSET_TOP, 16'hFFFF);
+    wrap_case("end_largest", conn, d, ST_WRAP);
+    planned++;
+
+    // The same descriptor bits in an untagged segment are placed as before
+    d[72] = 1'b0;
+    d[23:0] = 24'(lone_conn(8'h64));
+    wrap_case("untagged", int'(d[23:0]), d, ST_PLACED);
+    planned++;
+
+    // A wrap that also fails an earlier check gives that check's status
+    wrap_pair(8'h65, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+    wrap_case("key", conn, wrap_segment(conn, index, key ^ 8'h5A, OFFSET_TOP - 48'd99, 16'd1000), ST_KEY);
+    planned++;
+
+    wrap_pair(8'h66, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(~pd, key, 1'b1, LENGTH_LARGE));
+    wrap_case("domain", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd99, 16'd1000), ST_PD);
+    planned++;
+
+    wrap_pair(8'h67, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b0, LENGTH_LARGE));
+    wrap_case("access", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd99, 16'd1000), ST_ACCESS);
+    planned++;
+
+    wrap_pair(8'h68, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, 32'd0));
+    wrap_case("invalid", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd99, 16'd1000), ST_INVALID);
+    planned++;
+
+    // An uncorrectable error in the STag data comes first. The fill's own
+    // segment is placed from the read data, the next one reads the macro.
+    wrap_pair(8'h69, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, LENGTH_LARGE));
+    arm_injection(GROUP_STAG_DATA, 1);
+    send_strict(wrap_segment(conn, index, key, 48'd0, 16'd512));
+    wait_quiet();
+    expect_injected("wrap case ecc");
+    wrap_case("ecc", conn, wrap_segment(conn, index, key, OFFSET_TOP - 48'd99, 16'd1000), ST_ECC);
+    planned++;
+    reg_write(REG_ECC_UNCORR, 32'h0);
+    clear_sticky(32'h10);
+    inval_stag(index);
+
+    // Bounds without a carry, at the region's end and in the upper half of
+    // the offset range
+    wrap_pair(8'h6A, conn, index);
+    pd  = ctx_pd(population.ctx_model[conn]);
+    key = 8'(random32());
+    set_entry(index, wide_entry(pd, key, 1'b1, 32'h0001_0000));
+    wrap_case("last_byte", conn, wrap_segment(conn, index, key, 48'h0000_0000_F000, 16'h1000), ST_PLACED);
+    planned++;
+    wrap_case("past_end", conn, wrap_segment(conn, index, key, 48'h0000_0000_F001, 16'h1000), ST_BOUNDS);
+    planned++;
+    wrap_case("upper_half", conn, wrap_segment(conn, index, key, 48'h8000_0000_0000, 16'd64), ST_BOUNDS);
+    planned++;
+
+    $display("wrap: %0d directed cases checked, %0d matched", wrap_checked, wrap_matched);
+    if (wrap_checked != planned || wrap_matched != wrap_checked)
+      fail($sformatf("wrap: %0d of %0d directed cases matched", wrap_matched, planned));
+    measure_hits = 1;
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -3379,6 +3595,7 @@
       "mbist":        begin cycle_limit = 300000; selected_run = 7; end
       "backpressure": begin cycle_limit = 200000; selected_run = 8; end
       "ecc_sweep":    begin cycle_limit = 200000; selected_run = 9; end
+      "wrap":         begin cycle_limit = 60000;  selected_run = 10; end
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -3453,4 +3670,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (selected_run == 10);
+    run_wrap();
+    finish_run();
+  end
+
 endmodule
