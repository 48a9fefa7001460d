// ===========================================================================
// ccc_own_tb.sv : the project's own runs around the testbench of ccc
// ===========================================================================
// The testbench (tb/) is that of the specification and is not changed. Two
// cases of the interface specification that none of its runs reaches are
// driven here through its own tasks, driver, scoreboard and reference model,
// with the testbench as an instance of this module. +own=NAME picks the case:
//
//   credit_gaps  A steady window of hits to distinct cached connections,
//                then 1,500 descriptors with res_ready random at 50% and 30%
//                of the granted slots left empty, then the steady window
//                again. An empty granted slot returns its credit, and so does
//                a result that leaves the output buffer (specification,
//                section 5); with res_ready high the block accepts a hit
//                every 2 cycles across connections (specification,
//                section 1). Both windows must
//                give an interval of 2 cycles: credits lost in the middle
//                part slow the second window.
//
//   inval_take   An STag invalidation written while results wait behind a
//                held result port, with the port released at each offset
//                from 0 to INVAL_OFFSETS - 1 cycles after the write starts.
//                INVAL_BUSY reads 1 until every result that was in the
//                output buffer or the port register at the invalidation has
//                left (interface specification, section 4.3). Once those
//                results have left and nothing else is offered, INVAL_BUSY
//                must read 0 within 100 register reads at every offset.
//
// A run reports how often it reached the case, and fails if it never did:
// for credit_gaps the cycles in which desc_ready is high without desc_valid
// while a result leaves the buffer; for inval_take the offsets at which a
// result left the port in the cycle of the invalidation's action. The two
// counts read the design's own signals and are figures of reach, not
// checks of the function.
// ===========================================================================

`timescale 1ns / 1ps

module ccc_own_tb;
  import ccc_ref_pkg::*;

  localparam int INVAL_OFFSETS = 64;

  ccc_tb u_tb ();

  string own_name;
  int    reached = 0;

  function automatic void own_fail(input string text);
    $display("OWN FAIL %s", text);
    u_tb.errors++;
  endfunction

  initial begin
    if (!$value$plusargs("own=%s", own_name)) begin
      $display("OWN FAIL no +own= run named");
      force u_tb.selected_run = 0;
      wait (u_tb.clocks_running);
      own_fail("no +own= run named");
      u_tb.finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // credit_gaps
  // ---------------------------------------------------------------------------

  // A result leaves the output buffer for the port register in the same
  // cycle as an empty granted slot.
  wire both_back = u_tb.dut.res_pop & u_tb.desc_ready & ~u_tb.desc_valid & u_tb.rst_n;

  // Accepts per cycle over a steady window of hits to distinct cached
  // connections with res_ready high: the interval must be 2 cycles.
  task automatic steady_hits(input string what, output real interval);
    u_tb.population.round_robin = 1;
    u_tb.population.tagged_pct  = 40;
    u_tb.population.burst_pct   = 0;
    u_tb.res_ready_pct          = 100;
    u_tb.desc_gap_pct           = 0;
    u_tb.accept_times.delete();
    u_tb.record_accepts = 1;
    u_tb.run_traffic(600);
    u_tb.wait_results();
    u_tb.record_accepts = 0;
    interval = real'(u_tb.accept_times[550] - u_tb.accept_times[50]) / 500.0;
    $display("own credit_gaps: hit interval %0.2f cycles %s, %0d cycles so far with an empty slot and a result leaving the buffer",
             interval, what, reached);
    if (interval > 2.0)
      own_fail($sformatf("credit_gaps: hit interval %0.2f cycles %s, the specification's is 2", interval, what));
  endtask

  initial begin
    real first_window;
    real second_window;
    wait (own_name != "");
    if (own_name == "credit_gaps") begin
      force u_tb.selected_run = 0;
      wait (u_tb.clocks_running);
      u_tb.populate(96, 600, 64, 48, 64, 32);
      u_tb.power_on();
      u_tb.configure(0);
      u_tb.warm_hot();
      steady_hits("before the gaps", first_window);
      // Random res_ready with 30% of the granted slots left empty
      u_tb.population.round_robin = 0;
      u_tb.population.hot_pct     = 60;
      u_tb.population.burst_pct   = 30;
      u_tb.res_ready_pct          = 50;
      u_tb.desc_gap_pct           = 30;
      u_tb.run_traffic(1500);
      u_tb.wait_quiet();
      steady_hits("after the gaps", second_window);
      $display("own credit_gaps: %0d cycles with an empty slot and a result leaving the buffer", reached);
      if (reached == 0)
        own_fail("credit_gaps: no cycle had an empty slot and a result leaving the buffer");
      u_tb.final_check();
      u_tb.finish_run();
    end
  end

  always @(posedge u_tb.clk)
    if (own_name == "credit_gaps" && both_back)
      reached++;

  // ---------------------------------------------------------------------------
  // inval_take
  // ---------------------------------------------------------------------------

  // The invalidation's action is in its T cycle; a result leaves the port
  // when res_valid and res_ready are both high.
  bit  inval_watch = 0;
  bit  take_at_t   = 0;
  wire taken       = u_tb.res_valid & u_tb.res_ready;

  always @(posedge u_tb.clk)
    if (inval_watch && u_tb.dut.u_issue.inval_act_t && taken)
      take_at_t <= 1'b1;

  initial begin
    int x;
    int p;
    wait (own_name != "");
    if (own_name == "inval_take") begin
      force u_tb.selected_run = 0;
      wait (u_tb.clocks_running);
      u_tb.populate(16, 64, 32, 8, 120, 24);
      u_tb.axi.read_delay_min = 4;
      u_tb.axi.read_delay_max = 40;
      u_tb.power_on();
      u_tb.configure(0);
      u_tb.warm_hot();
      for (int offset = 0; offset < INVAL_OFFSETS; offset++) begin
        x = u_tb.population.hot_conns[offset % u_tb.population.hot_conns.size()];
        p = u_tb.lone_stag(8'h40 + offset, ctx_pd(u_tb.population.ctx_model[x]));
        // The STag is cached, then three results wait behind the held port
        u_tb.send(u_tb.tagged_segment(x, p, 100));
        u_tb.wait_quiet();
        u_tb.res_hold_low = 1;
        u_tb.send(u_tb.tagged_segment(x, p, 100));
        u_tb.send(u_tb.untagged_segment(x));
        u_tb.send(u_tb.tagged_segment(x, p, 100));
        u_tb.wait_cycles(40);
        take_at_t   = 0;
        inval_watch = 1;
        fork
          u_tb.reg_write(REG_INVAL_STAG, 32'(p) & 32'h00FF_FFFF);
          begin
            u_tb.wait_cycles(offset);
            u_tb.res_hold_low = 0;
          end
        join
        u_tb.wait_quiet();
        inval_watch = 0;
        if (take_at_t)
          reached++;
        u_tb.reg_poll(REG_STATUS, 32'h4, 32'h0, 100,
                      $sformatf("INVAL_BUSY after every result was taken, port released %0d cycles after the write",
                                offset));
      end
      $display("own inval_take: %0d offsets, a result taken in the action's cycle at %0d of them",
               INVAL_OFFSETS, reached);
      if (reached == 0)
        own_fail("inval_take: no offset took a result in the invalidation's action cycle");
      // Traffic after the sweep, so that the run has timed hits
      u_tb.run_traffic(400);
      u_tb.final_check();
      u_tb.finish_run();
    end
  end

endmodule
