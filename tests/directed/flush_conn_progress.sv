// ===========================================================================
// flush_conn_progress.sv : FLUSH_CONN ends while misses go on
// ===========================================================================
// 120 connections share context sets 0x60 and 0x61, so every segment misses
// and evicts a dirty line. Descriptors come in every cycle with reads after
// 2 cycles and write responses after 10 to 20, then one every 45 to 55
// cycles with reads and write responses after 100 to 200. After 3,000
// cycles of each, FLUSH_CONN is written for a connection in use, which
// takes 30% of the segments, and for one that is not cached, with the
// traffic still running. Counted from the last result of the connection's
// earlier segments, FLUSH_BUSY must read 0 within the bound of the
// specification, 4 write responses, 8 cycles per table entry and 100
// cycles, with one register read more. A segment of the flushed connection
// sent after the write must then give its result within the time that the
// eviction buffer takes to retire a write back for each table entry, one
// at a time.
//
// A last paced flush is written right after a segment of a connection that
// is not cached, so that its table entry waits behind that segment while
// the segment waits for its context fill. The fill must still be taken,
// and the flush must end within the same bounds.
// ===========================================================================

`timescale 1ns / 1ps

module flush_conn_progress;
  import ccc_ref_pkg::*;

  localparam int CONNS = 120;
  // A register read over APB takes about 35 cycles of clk
  localparam int READ_SLACK = 100;
  int depth;

  ccc_tb u_tb ();

  int     conns [$];
  int     idle_conn [3];
  int     flushed      = -1;
  int     focus        = -1;
  int     written_back = 0;
  longint older_done;
  bit     driving      = 0;
  bit     paced        = 0;

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  always @(posedge u_tb.clk) begin
    if (driving && u_tb.population.send_queue.size() < 2) begin
      int conn;
      do
        conn = (focus >= 0 && u_tb.chance(30)) ? focus : conns[u_tb.random_range(0, CONNS - 1)];
      while (conn == flushed);
      if (paced)
        u_tb.desc_spacing = u_tb.random_range(45, 55);
      u_tb.send(u_tb.untagged_segment(conn));
    end
  end

  // Cycles with a flush entry blocked behind an older entry of its connection
  int blocked_cycles = 0;

  always @(negedge u_tb.clk)
    if (|(u_tb.dut.u_inflight.valid & u_tb.dut.u_inflight.flush & u_tb.dut.u_inflight.blocked))
      blocked_cycles++;

  // The run stops at the first bound missed, so that its log ends on it.
  // The testbench prints only its first 60 errors, so the bound is printed
  // here once they are spent.
  task automatic stop(input string text);
    u_tb.fail(text);
    if (u_tb.errors > 60)
      $display("ERROR cycle %0d: %s", u_tb.cycle, text);
    driving = 0;
    u_tb.finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Bounded flush of one connection
  // ---------------------------------------------------------------------------

  task automatic flush_bounded(input int conn, input bit in_use, input string what);
    logic [31:0] status;
    longint      start;
    longint      took;
    longint      flush_bound;
    longint      segment_bound;
    int          low;
    int          high;
    int          later;
    int          writes;

    flush_bound   = 4 * u_tb.axi.write_delay_max + 8 * depth + 100 + READ_SLACK;
    segment_bound = (depth + 2) * (u_tb.axi.write_delay_max + 32) + u_tb.axi.read_delay_max + 200;

    // Segments of the connection already offered are accepted first, so
    // that none is accepted during the register write
    focus   = -1;
    flushed = conn;
    start   = u_tb.cycle;
    while (queued(conn) != 0) begin
      if (u_tb.cycle - start >= segment_bound)
        stop($sformatf("%s: segments of %06h offered before FLUSH_CONN were not accepted in %0d cycles",
                       what, conn, segment_bound));
      @(posedge u_tb.clk);
    end

    low    = u_tb.count_of(conn);
    high   = low;
    writes = u_tb.write_count(u_tb.ctx_index(conn));
    u_tb.measure_hits = 0;
    u_tb.reg_write(REG_FLUSH_CONN, 32'(conn) & 32'h00FF_FFFF);
    start = u_tb.cycle;
    if (u_tb.count_of(conn) != high)
      u_tb.fail($sformatf("%s: a segment of %06h was accepted during the FLUSH_CONN write", what, conn));
    u_tb.cool_conn(conn);
    u_tb.arm_refill_conn(conn, start, start);

    // A segment of the connection behind the flush
    later = queue_behind(conn);

    // The bound counts from the last result of the connection's earlier
    // segments, which leaves after their last issue
    older_done = -1;
    fork
      watch_older(conn, high);
    join_none

    do
      u_tb.reg_read(REG_STATUS, status);
    while (status[1] && (older_done < 0 ? u_tb.cycle - start < segment_bound + flush_bound :
                                          u_tb.cycle - (older_done > start ? older_done : start) < flush_bound));
    took = u_tb.cycle - start;
    if (status[1] && older_done < 0)
      stop($sformatf("%s: segments of %06h ahead of FLUSH_CONN gave no result in %0d cycles",
                     what, conn, took));
    if (status[1])
      stop($sformatf("%s: FLUSH_BUSY still 1 %0d cycles after FLUSH_CONN of %06h and %0d after the last earlier result, bound %0d",
                     what, took, conn, u_tb.cycle - older_done, flush_bound));
    $display("directed %s: FLUSH_BUSY read 0 %0d cycles after FLUSH_CONN of %06h, %0d after the last earlier result, bound %0d",
             what, took, conn, u_tb.cycle - (older_done > start ? older_done : start), flush_bound);
    if (in_use) begin
      if (u_tb.axi.write_pending_to(u_tb.ctx_index(conn)))
        u_tb.fail($sformatf("%s: FLUSH_BUSY read 0 while the write back of %06h waited for B", what, conn));
      if (u_tb.write_count(u_tb.ctx_index(conn)) != writes)
        written_back++;
      u_tb.watch_conn(conn, low, u_tb.count_of(conn));
    end

    start = u_tb.cycle;
    while (u_tb.count_of(conn) < later || waiting_result(conn, later)) begin
      if (u_tb.cycle - start >= segment_bound)
        stop($sformatf("%s: segment %0d of %06h behind the flush gave no result %0d cycles after FLUSH_BUSY read 0",
                       what, later, conn, u_tb.cycle - start));
      @(posedge u_tb.clk);
    end
    $display("directed %s: segment of %06h behind the flush gave its result %0d cycles after FLUSH_BUSY read 0, bound %0d",
             what, conn, u_tb.cycle - start, segment_bound);
    flushed = -1;
    u_tb.measure_hits = 1;
  endtask

  // Cycle of the last result of the connection's segments up to 'high'
  task automatic watch_older(input int conn, input int high);
    while (waiting_result(conn, high))
      @(posedge u_tb.clk);
    older_done = u_tb.cycle;
  endtask

  // Segments of the connection offered and not yet accepted
  function automatic int queued(input int conn);
    int count;
    count = 0;
    foreach (u_tb.population.send_queue[i])
      if (int'(desc_conn(u_tb.population.send_queue[i].data)) == conn)
        count++;
    if (u_tb.desc_valid && int'(desc_conn(u_tb.current_item.data)) == conn)
      count++;
    return count;
  endfunction

  // Index that the segment sent now will take
  function automatic int queue_behind(input int conn);
    u_tb.send(u_tb.untagged_segment(conn));
    return u_tb.count_of(conn) + queued(conn);
  endfunction

  function automatic bit waiting_result(input int conn, input int index);
    foreach (u_tb.pending[i])
      if (int'(desc_conn(u_tb.pending[i].data)) == conn && int'(u_tb.pending[i].index) <= index)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.cycle_limit = 150000;
    depth = u_tb.dut.INFLIGHT_DEPTH;

    u_tb.populate(8, 0, 1, 0, 0, 1);
    for (int i = 0; i < CONNS; i++) begin
      int conn;
      conn = u_tb.population.new_conn_id(8'h60 + i % 2);
      u_tb.add_conn(conn, 0);
      conns.push_back(conn);
    end
    idle_conn[0] = u_tb.lone_conn(8'h62);
    idle_conn[1] = u_tb.lone_conn(8'h6A);
    idle_conn[2] = u_tb.lone_conn(8'h6C);

    u_tb.power_on();
    u_tb.configure(0);
    u_tb.warm_hot();

    // Descriptors in every cycle, short latencies
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 2;
    u_tb.axi.write_delay_min = 10;
    u_tb.axi.write_delay_max = 20;
    u_tb.desc_spacing        = 0;
    driving = 1;
    focus   = conns[7];
    u_tb.wait_cycles(3000);
    flush_bounded(conns[7], 1, "every cycle, connection in use");
    flush_bounded(idle_conn[0], 0, "every cycle, connection not cached");

    // One descriptor every 45 to 55 cycles, long latencies
    paced = 1;
    u_tb.axi.read_delay_min  = 100;
    u_tb.axi.read_delay_max  = 200;
    u_tb.axi.write_delay_min = 100;
    u_tb.axi.write_delay_max = 200;
    focus = conns[12];
    u_tb.wait_cycles(3000);
    flush_bounded(conns[12], 1, "paced, connection in use");
    flush_bounded(idle_conn[1], 0, "paced, connection not cached");

    // Flush behind a context miss of its own connection
    blocked_cycles = 0;
    u_tb.send(u_tb.untagged_segment(idle_conn[2]));
    flush_bounded(idle_conn[2], 1, "paced, context miss of the connection ahead");
    if (blocked_cycles == 0)
      u_tb.fail($sformatf("the flush of %06h never waited behind the connection's context miss", idle_conn[2]));
    $display("directed paced, context miss of the connection ahead: flush entry blocked for %0d cycles",
             blocked_cycles);

    if (written_back == 0)
      u_tb.fail("neither FLUSH_CONN of a connection in use wrote its context back");
    driving = 0;
    paced   = 0;
    u_tb.desc_spacing = 0;
    u_tb.wait_quiet();
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 8;
    u_tb.axi.write_delay_min = 2;
    u_tb.axi.write_delay_max = 8;

    // Hits timed on the warm connections
    foreach (u_tb.population.hot_conns[i])
      u_tb.send(u_tb.untagged_segment(u_tb.population.hot_conns[i]));
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
