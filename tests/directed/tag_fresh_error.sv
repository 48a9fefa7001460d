// ===========================================================================
// tag_fresh_error.sv : a tag replay meets a new error in the other cache
// ===========================================================================
// A tagged segment S finds a single tag error in one cache alone and parks
// for its correction. Right behind it, the miss of another line of the other
// cache's set installs a word with a flipped tag bit. The fill's read
// latency is swept over the trials, so that in some of them the install
// lands between S's lookup and its replay. The replay then finds an error
// in a cache that no correction of S has rewritten, which must take a first
// correction and not status 8. The first sweep corrects the context set
// first and meets a new STag error (STag T2 of T's set missed by H), the
// second corrects the STag set first and meets a new context error
// (connection D of C's set missing). Every trial must place S and count
// two corrected errors and no uncorrectable one. The run reports in how
// many trials of each sweep the replay met the new error, and fails if one
// sweep never did.
// ===========================================================================

`timescale 1ns / 1ps

module tag_fresh_error;
  import ccc_ref_pkg::*;

  localparam int TRIALS      = 24;
  localparam int CYCLE_LIMIT = 200000;

  ccc_tb u_tb ();

  // A replay of S parks for an error in the cache that it did not correct
  int watch_conn  = -1;
  bit watch_stag  = 0;
  bit reached_now = 0;

  always @(posedge u_tb.clk)
    if (watch_conn >= 0 && u_tb.dut.u_issue.t_retry && int'(u_tb.dut.u_issue.t_conn) == watch_conn &&
        (watch_stag ? u_tb.dut.u_issue.park_fix_s : u_tb.dut.u_issue.park_fix_c))
      reached_now = 1;

  int          h;
  int          placed;
  logic [15:0] pd;

  // One trial: S of connection c with STag t, then 'behind' after it
  task automatic trial(input string name, input int latency, input int c, input int t, input logic [191:0] behind,
                       input int later_conn, input int later_stag, input bit new_in_stag, output bit reached);
    u_tb.axi.read_delay_min = latency;
    u_tb.axi.read_delay_max = latency;
    placed      = u_tb.status_count[0];
    reached_now = 0;
    watch_stag  = new_in_stag;
    watch_conn  = c;
    u_tb.send(u_tb.placed_segment(c, t));
    u_tb.send(behind);
    u_tb.wait_quiet();
    watch_conn = -1;
    reached    = reached_now;
    u_tb.expect_injected($sformatf("%s: flip on the install behind S", name));

    // The new word is read once more, so that its error is corrected by now
    if (later_stag >= 0)
      u_tb.send(u_tb.placed_segment(later_conn, later_stag));
    else
      u_tb.send(u_tb.untagged_segment(later_conn));
    u_tb.wait_quiet();
    if (u_tb.status_count[0] != placed + 3)
      u_tb.fail($sformatf("%s: %0d of 3 segments placed", name, u_tb.status_count[0] - placed));
    u_tb.expect_corr(2, 2, $sformatf("%s, read latency %0d, replay met the new error %0d", name, latency, reached));
    u_tb.expect_uncorr(0, 0, $sformatf("%s, read latency %0d, replay met the new error %0d", name, latency, reached));
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, $sformatf("%s: ECC_STICKY and CTX_LOST", name));
  endtask

  initial begin
    int c      [TRIALS];
    int t      [TRIALS];
    int t2     [TRIALS];
    int c_mirror [TRIALS];
    int d_mirror [TRIALS];
    int t_mirror [TRIALS];
    int reached_stag;
    int reached_ctx;
    bit reached;

    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 32, 8, 8, 16, 8);
    h  = u_tb.lone_conn(8'h10);
    pd = ctx_pd(u_tb.population.ctx_model[h]);
    for (int i = 0; i < TRIALS; i++) begin
      c[i] = u_tb.lone_conn(8'h20 + i);
      u_tb.set_conn_pd(c[i], pd);
      t[i]  = u_tb.lone_stag(8'h61 + i, pd);
      t2[i] = u_tb.lone_stag(8'h61 + i, pd);
      c_mirror[i] = u_tb.lone_conn(8'h40 + i);
      d_mirror[i] = u_tb.lone_conn(8'h40 + i);
      u_tb.set_conn_pd(c_mirror[i], pd);
      t_mirror[i] = u_tb.lone_stag(8'h20 + i, pd);
    end
    u_tb.power_on();
    u_tb.cycle_limit = CYCLE_LIMIT;
    u_tb.configure(0);
    u_tb.warm_hot();
    u_tb.expect_ecc_sticky = 1;
    u_tb.measure_hits      = 0;
    u_tb.send(u_tb.untagged_segment(h));
    u_tb.wait_quiet();
    u_tb.read_ecc_counts();

    // Context set corrected first, new STag error behind
    reached_stag = 0;
    for (int i = 0; i < TRIALS; i++) begin
      u_tb.send(u_tb.placed_segment(h, t[i]));
      u_tb.wait_quiet();
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_CTX_TAG, 2 + i % 24, 0, 0));
      u_tb.send(u_tb.untagged_segment(c[i]));
      u_tb.wait_quiet();
      u_tb.expect_injected("context tag flip on the install of C");
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_STAG_TAG, 3 + i % 20, 0, 0));
      trial($sformatf("STag trial %0d", i), i, c[i], t[i], u_tb.placed_segment(h, t2[i]), h, t2[i], 1, reached);
      reached_stag += reached;
    end

    // STag set corrected first, new context error behind
    reached_ctx = 0;
    for (int i = 0; i < TRIALS; i++) begin
      u_tb.send(u_tb.untagged_segment(c_mirror[i]));
      u_tb.wait_quiet();
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_STAG_TAG, 3 + i % 20, 0, 0));
      u_tb.send(u_tb.placed_segment(h, t_mirror[i]));
      u_tb.wait_quiet();
      u_tb.expect_injected("STag tag flip on the install of T");
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_CTX_TAG, 2 + i % 24, 0, 0));
      trial($sformatf("context trial %0d", i), i, c_mirror[i], t_mirror[i], u_tb.untagged_segment(d_mirror[i]),
            d_mirror[i], -1, 0, reached);
      reached_ctx += reached;
    end

    u_tb.axi.read_delay_min = 2;
    u_tb.axi.read_delay_max = 8;
    $display("tag_fresh_error: %0d trials a sweep, the replay met a new STag error after a context correction in %0d, a new context error after an STag correction in %0d",
             TRIALS, reached_stag, reached_ctx);
    if (reached_stag == 0)
      u_tb.fail("no trial had the replay meet a new STag error after a context correction");
    if (reached_ctx == 0)
      u_tb.fail("no trial had the replay meet a new context error after an STag correction");

    // Traffic after the trials, so that the run has timed hits
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.reg_expect(REG_ECC_UNCORR, 32'hFFFF, 32'h0, "no uncorrectable error in this run");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST clear at the end");
    u_tb.finish_run();
  end

endmodule
