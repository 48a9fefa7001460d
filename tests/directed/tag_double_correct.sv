// ===========================================================================
// tag_double_correct.sv : one lookup meets a single tag error in each cache
// ===========================================================================
// With context way 3 alone enabled, connection C (set 0x40) is installed
// with bit 9 of its context tag word flipped, and STag T (set 0x60) with bit
// 10 of its STag tag word flipped. A tagged segment of C with T then finds a
// single error in each cache in one lookup. Both words must be corrected and
// rewritten and the segment placed: status 0, ECC_CORR +2, ECC_UNCORR +0 and
// ECC_STICKY clear. A further segment of C with T must hit both caches with
// no AXI read and no new error.
// ===========================================================================

`timescale 1ns / 1ps

module tag_double_correct;
  import ccc_ref_pkg::*;

  localparam int CYCLE_LIMIT = 40000;

  ccc_tb u_tb ();

  initial begin
    int          h;
    int          c;
    int          t;
    int          reads_c;
    int          reads_t;
    int          placed;
    logic [15:0] pd;

    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 32, 8, 8, 16, 8);
    h  = u_tb.lone_conn(8'h10);
    c  = u_tb.lone_conn(8'h40);
    pd = ctx_pd(u_tb.population.ctx_model[c]);
    u_tb.set_conn_pd(h, pd);
    t  = u_tb.lone_stag(8'h60, pd);
    u_tb.power_on();
    u_tb.cycle_limit = CYCLE_LIMIT;
    u_tb.configure(0);
    u_tb.warm_hot();
    u_tb.expect_ecc_sticky = 1;
    u_tb.measure_hits      = 0;

    // Context way 3 alone, so that every install writes way 3
    u_tb.way_disable(6'h07);
    u_tb.send(u_tb.untagged_segment(h));
    u_tb.wait_quiet();
    u_tb.read_ecc_counts();

    // C's installed context tag word takes bit 9
    u_tb.reg_write(REG_ECC_INJECT, 32'h8000_0009);
    u_tb.send(u_tb.untagged_segment(c));
    u_tb.wait_quiet();
    u_tb.expect_injected("context tag flip on the install of C");

    // T's installed STag tag word takes bit 10
    u_tb.reg_write(REG_ECC_INJECT, 32'h8002_000A);
    u_tb.send(u_tb.placed_segment(h, t));
    u_tb.wait_quiet();
    u_tb.expect_injected("STag tag flip on the install of T");
    u_tb.expect_corr(0, 0, "installs with the flips");
    u_tb.expect_uncorr(0, 0, "installs with the flips");

    // One lookup meets both errors
    reads_c = u_tb.read_count(u_tb.ctx_index(c));
    reads_t = u_tb.read_count(u_tb.stag_index(t));
    placed  = u_tb.status_count[0];
    u_tb.send(u_tb.placed_segment(c, t));
    u_tb.wait_quiet();
    if (u_tb.status_count[0] != placed + 1)
      u_tb.fail("the segment of C with T that met both tag errors was not placed (status 0)");
    u_tb.expect_corr(2, 2, "a single tag error in each cache, met by one lookup");
    u_tb.expect_uncorr(0, 0, "a single tag error in each cache, met by one lookup");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST after both corrections");
    if (u_tb.read_count(u_tb.ctx_index(c)) != reads_c || u_tb.read_count(u_tb.stag_index(t)) != reads_t)
      u_tb.fail("the corrections fetched C or T again, so a tag word was written invalid");

    // Both words were rewritten valid and correct
    u_tb.send(u_tb.placed_segment(c, t));
    u_tb.wait_quiet();
    if (u_tb.status_count[0] != placed + 2)
      u_tb.fail("the next segment of C with T was not placed");
    if (u_tb.read_count(u_tb.ctx_index(c)) != reads_c || u_tb.read_count(u_tb.stag_index(t)) != reads_t)
      u_tb.fail("the next segment of C with T missed, so a corrected tag word was not rewritten valid");
    u_tb.expect_corr(0, 0, "the next segment of C with T");
    u_tb.expect_uncorr(0, 0, "the next segment of C with T");
    $display("tag_double_correct: C %06h set 40, T %06h set 60, ECC_CORR %0d, ECC_UNCORR %0d",
             c, t, u_tb.ecc_corr[15:0], u_tb.ecc_uncorr[15:0]);

    // Traffic after the case, so that the run has timed hits
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.reg_expect(REG_ECC_UNCORR, 32'hFFFF, 32'h0, "no uncorrectable error in this run");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST clear at the end");
    u_tb.finish_run();
  end

endmodule
