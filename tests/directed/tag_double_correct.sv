// ===========================================================================
// tag_double_correct.sv : one lookup meets a tag error in each cache
// ===========================================================================
// With context way 3 alone enabled, connection C (set 0x40) is installed
// with bit 9 of its context tag word flipped, and STag T (set 0x60) with bit
// 10 of its STag tag word flipped. A tagged segment of C with T then finds a
// single error in each cache in one lookup. Both words must be corrected and
// rewritten and the segment placed: status 0, ECC_CORR +2, ECC_UNCORR +0 and
// ECC_STICKY clear. A further segment of C with T must hit both caches with
// no AXI read and no new error.
//
// Two more lookups meet a double error in one cache and a single one in the
// other, and each returns status 8 for its double error alone. With a
// double STag error (sets 0x41 and 0x61) the context word is corrected and
// the STag word written invalid. With a double context error (sets 0x42 and
// 0x62) the context word is written invalid, CTX_LOST is set, and the STag
// word is left for the next lookup, which corrects it.
// ===========================================================================

`timescale 1ns / 1ps

module tag_double_correct;
  import ccc_ref_pkg::*;

  localparam int CYCLE_LIMIT = 40000;

  ccc_tb u_tb ();

  initial begin
    int           h;
    int           c;
    int           t;
    int           c2;
    int           c3;
    int           t2;
    int           t3;
    int           reads_c;
    int           reads_t;
    int           placed;
    int           failed;
    logic [15:0]  pd;
    logic [127:0] earlier;

    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 32, 8, 8, 16, 8);
    h  = u_tb.lone_conn(8'h10);
    c  = u_tb.lone_conn(8'h40);
    pd = ctx_pd(u_tb.population.ctx_model[c]);
    u_tb.set_conn_pd(h, pd);
    t  = u_tb.lone_stag(8'h60, pd);
    c2 = u_tb.lone_conn(8'h41);
    c3 = u_tb.lone_conn(8'h42);
    u_tb.set_conn_pd(c2, pd);
    u_tb.set_conn_pd(c3, pd);
    t2 = u_tb.lone_stag(8'h61, pd);
    t3 = u_tb.lone_stag(8'h62, pd);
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

    // Single context error, double STag error
    u_tb.reg_write(REG_ECC_INJECT, 32'h8000_0009);
    u_tb.send(u_tb.untagged_segment(c2));
    u_tb.wait_quiet();
    u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_STAG_TAG, 10, 11, 1));
    u_tb.send(u_tb.placed_segment(h, t2));
    u_tb.wait_quiet();
    u_tb.expect_injected("STag tag double flip on the install of T2");
    u_tb.expect_corr(0, 0, "installs of C2 and T2");
    reads_c = u_tb.read_count(u_tb.ctx_index(c2));
    reads_t = u_tb.read_count(u_tb.stag_index(t2));
    failed  = u_tb.status_count[8];
    u_tb.send_forced(u_tb.placed_segment(c2, t2), 4'd8);
    u_tb.wait_quiet();
    if (u_tb.status_count[8] != failed + 1)
      u_tb.fail("the segment of C2 with a double STag tag error did not return status 8");
    u_tb.expect_corr(1, 1, "single context error with a double STag error");
    u_tb.expect_uncorr(1, 1, "single context error with a double STag error");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h10, "ECC_STICKY set and CTX_LOST clear after a double STag error");
    u_tb.expect_log(GROUP_STAG_TAG, 8'h61, 0, "double STag tag error");
    u_tb.send(u_tb.placed_segment(c2, t2));
    u_tb.wait_quiet();
    if (u_tb.read_count(u_tb.ctx_index(c2)) != reads_c || u_tb.read_count(u_tb.stag_index(t2)) != reads_t + 1)
      u_tb.fail("after a double STag error, C2 was fetched again or T2 was not fetched exactly once");
    u_tb.expect_corr(0, 0, "the next segment of C2 with T2");
    u_tb.clear_sticky(32'h10);

    // Double context error, single STag error
    u_tb.reg_write(REG_ECC_INJECT, u_tb.inject_word(GROUP_CTX_TAG, 9, 10, 1));
    u_tb.send(u_tb.untagged_segment(c3));
    u_tb.wait_quiet();
    u_tb.expect_injected("context tag double flip on the install of C3");
    u_tb.reg_write(REG_ECC_INJECT, 32'h8002_000A);
    u_tb.send(u_tb.placed_segment(h, t3));
    u_tb.wait_quiet();
    u_tb.expect_corr(0, 0, "installs of C3 and T3");
    reads_c = u_tb.read_count(u_tb.ctx_index(c3));
    reads_t = u_tb.read_count(u_tb.stag_index(t3));
    failed  = u_tb.status_count[8];
    earlier = u_tb.axi.mem[u_tb.ctx_index(c3)] & CTX_DATA_MASK;
    u_tb.send_forced(u_tb.placed_segment(c3, t3), 4'd8);
    u_tb.wait_quiet();
    u_tb.population.ctx_model[c3] = earlier;
    if (u_tb.status_count[8] != failed + 1)
      u_tb.fail("the segment of C3 with a double context tag error did not return status 8");
    u_tb.expect_corr(0, 0, "double context error with a single STag error");
    u_tb.expect_uncorr(1, 1, "double context error with a single STag error, the STag word left as it is");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h30, "ECC_STICKY and CTX_LOST after a double context tag error");
    u_tb.expect_log(GROUP_CTX_TAG, 8'h42, 0, "double context tag error");
    u_tb.clear_sticky(32'h30);
    u_tb.send(u_tb.placed_segment(c3, t3));
    u_tb.wait_quiet();
    u_tb.expect_corr(1, 1, "the STag word of T3, corrected by the next lookup");
    u_tb.expect_uncorr(0, 0, "the next segment of C3 with T3");
    if (u_tb.read_count(u_tb.ctx_index(c3)) != reads_c + 1 || u_tb.read_count(u_tb.stag_index(t3)) != reads_t)
      u_tb.fail("after a double context error, C3 was not fetched exactly once or T3 was fetched again");

    // Traffic after the case, so that the run has timed hits
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.reg_expect(REG_ECC_UNCORR, 32'hFFFF, 32'h2, "the two double errors alone are uncorrectable in this run");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST clear at the end");
    u_tb.finish_run();
  end

endmodule
