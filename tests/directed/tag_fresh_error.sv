// ===========================================================================
// tag_fresh_error.sv : a tag replay meets a new error in the other cache
// ===========================================================================
// A tagged segment S of connection C finds a single error in C's context tag
// word alone and parks for its correction. Right behind it, a segment of
// connection H misses STag T2, in the set of S's STag T, and T2's install
// takes a flipped STag tag bit. The read latency of that fill is swept over
// the trials, so that in some of them the install lands between S's lookup
// and its replay. The replay then finds an error in an STag word that no
// correction of S has rewritten, which must take a first correction and
// not status 8. Every trial must place S and count two corrected errors and
// no uncorrectable one. The run reports in how many trials the replay met
// the new error, and fails if it never did.
// ===========================================================================

`timescale 1ns / 1ps

module tag_fresh_error;
  import ccc_ref_pkg::*;

  localparam int TRIALS      = 24;
  localparam int CYCLE_LIMIT = 120000;

  ccc_tb u_tb ();

  // A replay of S, after a correction, parks for an STag error
  int watch_conn = -1;
  int reached    = 0;
  bit hit_now    = 0;

  always @(posedge u_tb.clk)
    if (watch_conn >= 0 && u_tb.dut.u_issue.park_fix_s && u_tb.dut.u_issue.t_retry &&
        int'(u_tb.dut.u_issue.t_conn) == watch_conn)
      hit_now = 1;

  initial begin
    int          h;
    int          c    [TRIALS];
    int          t    [TRIALS];
    int          t2   [TRIALS];
    int          placed;
    logic [15:0] pd;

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

    for (int i = 0; i < TRIALS; i++) begin
      // T cached clean, C installed with a flipped context tag bit
      u_tb.send(u_tb.placed_segment(h, t[i]));
      u_tb.wait_quiet();
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_CTX_TAG, 2 + i % 24, 0, 0));
      u_tb.send(u_tb.untagged_segment(c[i]));
      u_tb.wait_quiet();
      u_tb.expect_injected("context tag flip on the install of C");

      // S, and right behind it the miss of T2, whose install takes the flip
      u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_STAG_TAG, 3 + i % 20, 0, 0));
      u_tb.axi.read_delay_min = i;
      u_tb.axi.read_delay_max = i;
      placed     = u_tb.status_count[0];
      hit_now    = 0;
      watch_conn = c[i];
      u_tb.send(u_tb.placed_segment(c[i], t[i]));
      u_tb.send(u_tb.placed_segment(h, t2[i]));
      u_tb.wait_quiet();
      watch_conn = -1;
      u_tb.expect_injected("STag tag flip on the install of T2");
      if (hit_now)
        reached++;

      // T2's word is read once more, so that its error is corrected by now
      u_tb.send(u_tb.placed_segment(h, t2[i]));
      u_tb.wait_quiet();
      if (u_tb.status_count[0] != placed + 3)
        u_tb.fail($sformatf("trial %0d: %0d of 3 segments placed", i, u_tb.status_count[0] - placed));
      u_tb.expect_corr(2, 2, $sformatf("trial %0d, read latency %0d, replay met the new error %0d", i, i, hit_now));
      u_tb.expect_uncorr(0, 0, $sformatf("trial %0d, read latency %0d, replay met the new error %0d", i, i, hit_now));
      u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, $sformatf("trial %0d: ECC_STICKY and CTX_LOST", i));
    end
    u_tb.axi.read_delay_min = 2;
    u_tb.axi.read_delay_max = 8;
    $display("tag_fresh_error: %0d trials, the replay met an STag error after a context correction in %0d of them",
             TRIALS, reached);
    if (reached == 0)
      u_tb.fail("no trial had the replay meet an STag error after a context correction");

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
