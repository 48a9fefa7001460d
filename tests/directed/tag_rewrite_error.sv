// ===========================================================================
// tag_rewrite_error.sv : an STag tag word in error after its own rewrite
// ===========================================================================
// The case of tag_double_correct, with ECC_INJECT armed on the STag tags
// once T is installed, so that the correction of both sets writes T's
// corrected word with a new flipped bit. The replay then finds an error in
// a word that its correction rewrote, which is seen again: T's word is
// written invalid and the segment of C returns status 8. ECC_CORR must rise
// by 2 (C's word and T's first rewrite), ECC_UNCORR by 1, ECC_STICKY must
// be set with CTX_LOST clear, and ECC_LOG must name the STag set 0x60. The
// next segment of C with T fetches T again and is placed.
//
// A second case spreads three single errors over one segment's lookups,
// with context way 3 and STag way 1 alone enabled. The STag word of T2 is
// installed in error, so the first lookup of C2 with T2 corrects the STag
// set. Bit 9 of C2's context tag word is then flipped in the macro, so the
// first replay corrects the context set. Bit 12 of T2's word is flipped in
// the macro before the second replay, which therefore meets an error in a
// cache that the segment's first correction rewrote. It is seen again: T2
// is written invalid, the segment returns status 8, ECC_CORR rises by 2 and
// ECC_UNCORR by 1, and ECC_LOG names the STag set 0x61.
// ===========================================================================

`timescale 1ns / 1ps

module tag_rewrite_error;
  import ccc_ref_pkg::*;

  localparam int CYCLE_LIMIT = 40000;

  ccc_tb u_tb ();

  // ---------------------------------------------------------------------------
  // Flips in the tag macros between lookups
  // ---------------------------------------------------------------------------

  // The T stage is sampled on the falling edge, after the lookup's macro
  // read and before the correction's own read of its set.
  int flip_conn  = -1;
  int flip_stage = 0;

  always @(negedge u_tb.clk) begin
    if (flip_conn >= 0 && u_tb.dut.u_issue.t_seg && int'(u_tb.dut.u_issue.t_conn) == flip_conn) begin
      if (flip_stage == 0 && u_tb.dut.u_issue.park_fix_s && !u_tb.dut.u_issue.t_retry) begin
        u_tb.dut.u_mem_array.u_ctx_tag3.g_macro.u_sram.u_macro.mem[8'h41][9] ^= 1'b1;
        flip_stage = 1;
      end else if (flip_stage == 1 && u_tb.dut.u_issue.park_fix_c && u_tb.dut.u_issue.t_retry) begin
        u_tb.dut.u_mem_array.u_stag_tag1.g_macro.u_sram.u_macro.mem[8'h61][12] ^= 1'b1;
        flip_stage = 2;
      end
    end
  end

  initial begin
    int          h;
    int          c;
    int          t;
    int          reads_c;
    int          reads_t;
    int          placed;
    int          lost;
    int          c2;
    int          t2;
    logic [15:0] pd;

    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 32, 8, 8, 16, 8);
    h  = u_tb.lone_conn(8'h10);
    c  = u_tb.lone_conn(8'h40);
    pd = ctx_pd(u_tb.population.ctx_model[c]);
    u_tb.set_conn_pd(h, pd);
    t  = u_tb.lone_stag(8'h60, pd);
    c2 = u_tb.lone_conn(8'h41);
    u_tb.set_conn_pd(c2, pd);
    t2 = u_tb.lone_stag(8'h61, pd);
    u_tb.power_on();
    u_tb.cycle_limit = CYCLE_LIMIT;
    u_tb.configure(0);
    u_tb.warm_hot();
    u_tb.expect_ecc_sticky = 1;
    u_tb.measure_hits      = 0;

    // Context way 3 alone, C and T installed with a flipped tag bit each
    u_tb.way_disable(6'h07);
    u_tb.send(u_tb.untagged_segment(h));
    u_tb.wait_quiet();
    u_tb.read_ecc_counts();
    u_tb.reg_write(REG_ECC_INJECT, 32'h8000_0009);
    u_tb.send(u_tb.untagged_segment(c));
    u_tb.wait_quiet();
    u_tb.expect_injected("context tag flip on the install of C");
    u_tb.reg_write(REG_ECC_INJECT, 32'h8002_000A);
    u_tb.send(u_tb.placed_segment(h, t));
    u_tb.wait_quiet();
    u_tb.expect_injected("STag tag flip on the install of T");

    // The rewrite of T's word takes bit 12
    u_tb.reg_write(REG_ECC_INJECT, 32'h8002_000C);
    reads_c = u_tb.read_count(u_tb.ctx_index(c));
    reads_t = u_tb.read_count(u_tb.stag_index(t));
    placed  = u_tb.status_count[0];
    lost    = u_tb.status_count[8];
    u_tb.send_forced(u_tb.placed_segment(c, t), 4'd8);
    u_tb.wait_quiet();
    u_tb.expect_injected("STag tag flip on the rewrite of T");
    if (u_tb.status_count[8] != lost + 1)
      u_tb.fail("the segment of C with T whose STag word was in error after its rewrite did not return status 8");
    u_tb.expect_corr(2, 2, "both words corrected once, T's rewrite in error");
    u_tb.expect_uncorr(1, 1, "T's word in error after its own rewrite");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h10, "ECC_STICKY set and CTX_LOST clear");
    u_tb.expect_log(GROUP_STAG_TAG, 8'h60, 0, "T's word in error after its own rewrite");
    if (u_tb.read_count(u_tb.ctx_index(c)) != reads_c)
      u_tb.fail("C was fetched again, so its corrected context tag word was lost");

    // T was written invalid, C's word was kept
    u_tb.send(u_tb.placed_segment(c, t));
    u_tb.wait_quiet();
    if (u_tb.status_count[0] != placed + 1)
      u_tb.fail("the next segment of C with T was not placed");
    if (u_tb.read_count(u_tb.ctx_index(c)) != reads_c)
      u_tb.fail("the next segment of C fetched its context again");
    if (u_tb.read_count(u_tb.stag_index(t)) != reads_t + 1)
      u_tb.fail($sformatf("T read %0d times after its word was written invalid, once expected",
                          u_tb.read_count(u_tb.stag_index(t)) - reads_t));
    u_tb.expect_corr(0, 0, "the next segment of C with T");
    u_tb.expect_uncorr(0, 0, "the next segment of C with T");
    $display("tag_rewrite_error: C %06h set 40, T %06h set 60, ECC_CORR %0d, ECC_UNCORR %0d",
             c, t, u_tb.ecc_corr[15:0], u_tb.ecc_uncorr[15:0]);
    u_tb.clear_sticky(32'h10);

    // Context way 3 and STag way 1, T2 installed in error
    u_tb.way_disable(6'h17);
    u_tb.send(u_tb.untagged_segment(c2));
    u_tb.wait_quiet();
    u_tb.reg_write(REG_ECC_INJECT, 32'h8002_000A);
    u_tb.send(u_tb.placed_segment(h, t2));
    u_tb.wait_quiet();
    u_tb.expect_injected("STag tag flip on the install of T2");
    u_tb.expect_corr(0, 0, "installs of C2 and T2");
    u_tb.expect_uncorr(0, 0, "installs of C2 and T2");

    // STag set, context set, then T2's word again
    reads_c = u_tb.read_count(u_tb.ctx_index(c2));
    reads_t = u_tb.read_count(u_tb.stag_index(t2));
    placed  = u_tb.status_count[0];
    lost    = u_tb.status_count[8];
    flip_conn = c2;
    u_tb.send_forced(u_tb.placed_segment(c2, t2), 4'd8);
    u_tb.wait_quiet();
    flip_conn = -1;
    if (flip_stage != 2)
      u_tb.fail($sformatf("the lookups of C2 with T2 took %0d of the 2 corrections that the flips need", flip_stage));
    if (u_tb.status_count[8] != lost + 1)
      u_tb.fail("the segment of C2 whose STag word was in error again after a context correction did not return status 8");
    u_tb.expect_corr(2, 2, "T2's word and C2's word corrected once each");
    u_tb.expect_uncorr(1, 1, "T2's word in error again after the context correction");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h10, "ECC_STICKY set and CTX_LOST clear after T2's second error");
    u_tb.expect_log(GROUP_STAG_TAG, 8'h61, 0, "T2's word in error again after the context correction");

    // T2 was written invalid, C2's corrected word was kept
    u_tb.send(u_tb.placed_segment(c2, t2));
    u_tb.wait_quiet();
    if (u_tb.status_count[0] != placed + 1)
      u_tb.fail("the next segment of C2 with T2 was not placed");
    if (u_tb.read_count(u_tb.ctx_index(c2)) != reads_c)
      u_tb.fail("C2 was fetched again, so its corrected context tag word was lost");
    if (u_tb.read_count(u_tb.stag_index(t2)) != reads_t + 1)
      u_tb.fail($sformatf("T2 read %0d times after its word was written invalid, once expected",
                          u_tb.read_count(u_tb.stag_index(t2)) - reads_t));
    u_tb.expect_corr(0, 0, "the next segment of C2 with T2");
    u_tb.expect_uncorr(0, 0, "the next segment of C2 with T2");
    $display("tag_rewrite_error: C2 %06h set 41, T2 %06h set 61, ECC_CORR %0d, ECC_UNCORR %0d",
             c2, t2, u_tb.ecc_corr[15:0], u_tb.ecc_uncorr[15:0]);
    u_tb.clear_sticky(32'h10);
    u_tb.way_disable(6'h00);

    // Traffic after the case, so that the run has timed hits
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.reg_expect(REG_ECC_UNCORR, 32'hFFFF, 32'h2, "two uncorrectable errors in this run");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST clear at the end");
    u_tb.finish_run();
  end

endmodule
