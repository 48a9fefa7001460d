// ===========================================================================
// tagged_few_ways.sv : tagged misses with one or two context ways
// ===========================================================================
// Tagged segments of connections in one context set, with their STags in
// one STag set, none of them cached and every check passing, under a
// WAY_DISABLE value that leaves one or two context ways. Each case sends
// its segments at once and then nothing. Every segment must give its
// result within RESULT_BOUND cycles, and WAY_DISABLE 0 must then finish.
// At worst one segment per enabled way is served at a time, each with a
// context read, an STag read, a write back and about 40 cycles of slots,
// so 24 segments on two ways need 12 x (2 + 150 + 20 + 40) = 2,544 cycles,
// and the bound leaves room for the order in which they meet.
//
//   0x17  context way 3 and STag way 1, one segment of each of 4
//         connections on 4 STags, latencies of 20
//   0x07  context way 3, 16 segments of the same 4 connections and STags
//   0x1e  context way 0 and STag way 1, as for 0x07
//   0x03, 0x0c, 0x13  two context ways, 24 segments of 24 connections on
//         24 STags, context reads after 2 cycles, STag reads after 50 to
//         150
//   0x03  two segments of one context set join the STag fill of a third
//         connection and hold both ways, and a context fill of their set
//         retries until they replay
//   0x07  four context fills of one set take every fill buffer, with reads
//         after 300 cycles, and a cached connection of that set then
//         misses its STag. It finds no fill buffer, so it must not hold
//         way 3, which the first of those fills evicts.
// ===========================================================================

`timescale 1ns / 1ps

module tagged_few_ways;
  import ccc_ref_pkg::*;

  localparam int RESULT_BOUND = 6000;

  ccc_tb u_tb ();

  int next_set = 8'h63;

  // The run stops at the first bound missed, so that its log ends on it.
  // The testbench prints only its first 60 errors, so the bound is printed
  // here once they are spent.
  task automatic stop(input string text);
    u_tb.fail(text);
    if (u_tb.errors > 60)
      $display("ERROR cycle %0d: %s", u_tb.cycle, text);
    u_tb.finish_run();
  endtask

  // Every result of the segments sent since 'start'
  task automatic wait_all(input longint start, input string what);
    while (u_tb.population.send_queue.size() != 0 || u_tb.desc_valid || u_tb.pending.size() != 0) begin
      if (u_tb.cycle - start >= RESULT_BOUND)
        stop($sformatf("%s: %0d segments gave no result %0d cycles after they were sent, bound %0d",
                       what, u_tb.pending.size() + u_tb.population.send_queue.size(), u_tb.cycle - start,
                       RESULT_BOUND));
      @(posedge u_tb.clk);
    end
    $display("directed %s: every result %0d cycles after the segments were sent, %0d AXI reads so far",
             what, u_tb.cycle - start, u_tb.axi.reads_total);
  endtask

  task automatic run_shared();
    int          owner;
    int          mate [2];
    int          other;
    int          index;
    logic [15:0] pd;
    longint      start;
    string       what;

    what  = "WAY_DISABLE 03, shared STag fill";
    pd    = 16'h3B00;
    owner = u_tb.lone_conn(next_set);
    mate[0] = u_tb.lone_conn(next_set + 1);
    mate[1] = u_tb.lone_conn(next_set + 1);
    other   = u_tb.lone_conn(next_set + 1);
    u_tb.set_conn_pd(owner, pd);
    u_tb.set_conn_pd(mate[0], pd);
    u_tb.set_conn_pd(mate[1], pd);
    index = u_tb.lone_stag(next_set, pd);
    next_set += 2;

    u_tb.way_disable(6'h03);
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 2;
    u_tb.axi.write_delay_min = 20;
    u_tb.axi.write_delay_max = 20;

    start = u_tb.cycle;
    u_tb.axi.hold_read_index = u_tb.stag_index(index);
    u_tb.send(u_tb.placed_segment(owner, index));
    u_tb.wait_reads(u_tb.stag_index(index), 1);
    u_tb.send(u_tb.placed_segment(mate[0], index));
    u_tb.send(u_tb.placed_segment(mate[1], index));
    u_tb.wait_cycles(100);
    u_tb.send(u_tb.untagged_segment(other));
    u_tb.wait_cycles(100);
    u_tb.axi.hold_read_index = -1;
    wait_all(start, what);
    if (u_tb.read_count(u_tb.stag_index(index)) != 1)
      u_tb.fail($sformatf("%s: STag %06h read %0d times", what, index, u_tb.read_count(u_tb.stag_index(index))));

    u_tb.wait_quiet();
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 8;
    u_tb.axi.write_delay_min = 2;
    u_tb.axi.write_delay_max = 8;
    u_tb.way_disable(6'h00);
  endtask

  // A segment of 'watch_conn' parks on its STag miss with no fill buffer
  int watch_conn   = -1;
  int no_buffer    = 0;

  always @(negedge u_tb.clk)
    if (watch_conn >= 0 && u_tb.dut.u_issue.t_seg && int'(u_tb.dut.u_issue.t_conn) == watch_conn &&
        u_tb.dut.u_issue.park_fill_s && !u_tb.dut.u_issue.miss_match && !u_tb.dut.u_issue.miss_free)
      no_buffer++;

  task automatic run_no_buffer();
    int     owner;
    int     other [4];
    int     index;
    int     set;
    longint start;
    string  what;

    what = "WAY_DISABLE 07, STag miss with every fill buffer taken";
    set  = next_set;
    next_set++;
    owner = u_tb.lone_conn(set);
    u_tb.set_conn_pd(owner, 16'h3A00);
    foreach (other[i])
      other[i] = u_tb.lone_conn(set);
    index = u_tb.lone_stag(set, 16'h3A00);

    u_tb.way_disable(6'h07);
    u_tb.send(u_tb.untagged_segment(owner));
    u_tb.wait_quiet();

    u_tb.axi.read_delay_min  = 300;
    u_tb.axi.read_delay_max  = 300;
    u_tb.axi.stag_delay_min  = 2;
    u_tb.axi.stag_delay_max  = 2;
    u_tb.axi.write_delay_min = 20;
    u_tb.axi.write_delay_max = 20;

    start = u_tb.cycle;
    foreach (other[i])
      u_tb.send(u_tb.untagged_segment(other[i]));
    u_tb.wait_cycles(40);
    no_buffer  = 0;
    watch_conn = owner;
    u_tb.send(u_tb.placed_segment(owner, index));
    wait_all(start, what);
    watch_conn = -1;
    if (no_buffer == 0)
      u_tb.fail($sformatf("%s: the segment of %06h never parked without a fill buffer", what, owner));
    $display("directed %s: %0d lookups of %06h parked without a fill buffer", what, no_buffer, owner);

    u_tb.wait_quiet();
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 8;
    u_tb.axi.stag_delay_min  = -1;
    u_tb.axi.stag_delay_max  = -1;
    u_tb.axi.write_delay_min = 2;
    u_tb.axi.write_delay_max = 8;
    u_tb.way_disable(6'h00);
  endtask

  task automatic run_case(input logic [5:0] ways, input int conns, input int stags, input int segments,
                          input int ctx_min, input int ctx_max, input int stag_min, input int stag_max);
    int     conn [$];
    int     stag [$];
    int     set;
    longint start;
    string  what;

    what = $sformatf("WAY_DISABLE %02h, %0d segments of %0d connections on %0d STags", ways, segments, conns,
                     stags);
    set  = next_set;
    next_set++;

    // Connections of one context set and STags of one STag set
    for (int i = 0; i < conns; i++) begin
      conn.push_back(u_tb.lone_conn(set));
      u_tb.set_conn_pd(conn[i], 16'h3A00);
    end
    for (int i = 0; i < stags; i++)
      stag.push_back(u_tb.lone_stag(set, 16'h3A00));

    u_tb.way_disable(ways);
    u_tb.axi.read_delay_min  = ctx_min;
    u_tb.axi.read_delay_max  = ctx_max;
    u_tb.axi.stag_delay_min  = stag_min;
    u_tb.axi.stag_delay_max  = stag_max;
    u_tb.axi.write_delay_min = 20;
    u_tb.axi.write_delay_max = 20;

    start = u_tb.cycle;
    for (int i = 0; i < segments; i++)
      u_tb.send(u_tb.placed_segment(conn[i % conns], stag[i % stags]));
    wait_all(start, what);

    u_tb.wait_quiet();
    u_tb.axi.read_delay_min  = 2;
    u_tb.axi.read_delay_max  = 8;
    u_tb.axi.stag_delay_min  = -1;
    u_tb.axi.stag_delay_max  = -1;
    u_tb.axi.write_delay_min = 2;
    u_tb.axi.write_delay_max = 8;
    u_tb.way_disable(6'h00);
  endtask

  initial begin
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.cycle_limit = 200000;

    u_tb.populate(8, 0, 1, 0, 0, 1);
    u_tb.power_on();
    u_tb.configure(0);
    u_tb.warm_hot();

    run_case(6'h17, 4, 4, 4, 20, 20, 20, 20);
    run_case(6'h07, 4, 4, 16, 20, 20, 20, 20);
    run_case(6'h1e, 4, 4, 16, 20, 20, 20, 20);
    run_case(6'h03, 24, 24, 24, 2, 2, 50, 150);
    run_case(6'h0c, 24, 24, 24, 2, 2, 50, 150);
    run_case(6'h13, 24, 24, 24, 2, 2, 50, 150);
    run_shared();
    run_no_buffer();

    // Hits timed on the warm connections
    u_tb.warm_hot();
    foreach (u_tb.population.hot_conns[i])
      u_tb.send(u_tb.untagged_segment(u_tb.population.hot_conns[i]));
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
