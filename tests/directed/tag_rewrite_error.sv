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
// ===========================================================================

`timescale 1ns / 1ps

module tag_rewrite_error;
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
    int          lost;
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

    // Traffic after the case, so that the run has timed hits
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.reg_expect(REG_ECC_UNCORR, 32'hFFFF, 32'h1, "one uncorrectable error in this run");
    u_tb.reg_expect(REG_STATUS, 32'h30, 32'h0, "ECC_STICKY and CTX_LOST clear at the end");
    u_tb.finish_run();
  end

endmodule
