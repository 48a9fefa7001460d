// ===========================================================================
// flush_conn_writeback.sv : FLUSH_CONN of a context already being evicted
// ===========================================================================
// Four connections of one set are cached and dirty, and a miss of a fifth
// connection of the set evicts one of them, V. FLUSH_CONN of V is written
// while V's write back waits, in case 1 for its B response (AW and W
// accepted) and in case 2 for awready. STATUS.FLUSH_BUSY must read 1 until
// the B response of V's write back, in each of four STATUS reads while the
// write is held and on every cycle from the command to that B response.
// The refill of V then evicts another line, and FLUSH_BUSY must read 0
// while that write, which no flush waits for, is held on its B response.
// ===========================================================================

`timescale 1ns / 1ps

module flush_conn_writeback;
  import ccc_ref_pkg::*;

  localparam int CYCLE_LIMIT = 60000;

  ccc_tb u_tb ();

  // ---------------------------------------------------------------------------
  // FLUSH_BUSY on every cycle until the B response of V's write back
  // ---------------------------------------------------------------------------

  string  case_name   = "";
  bit     watching    = 0;
  bit     seen_low    = 0;
  int     victim_id   = -1;
  longint command_at  = 0;

  wire victim_b = u_tb.m_axi_bvalid & u_tb.m_axi_bready & (int'(u_tb.m_axi_bid) == victim_id);

  always @(posedge u_tb.clk) begin
    if (watching && command_at != 0) begin
      if (victim_b) begin
        watching = 0;
      end else if (!u_tb.dut.st_flush_busy && !seen_low) begin
        seen_low = 1;
        u_tb.fail($sformatf("%s: FLUSH_BUSY 0 on cycle %0d after FLUSH_CONN, while the write back of the flushed context waits",
                            case_name, u_tb.cycle - command_at));
      end
    end
    if (watching && command_at == 0 && u_tb.dut.cmd_flush_conn)
      command_at = u_tb.cycle;
  end

  // ---------------------------------------------------------------------------
  // One case in its own set
  // ---------------------------------------------------------------------------

  task automatic evicted_flush(input string name, input int set, input bit hold_address);
    int          conns [5];
    int          victim;
    int          writes;
    int          low;
    int          high;
    longint      start;
    logic [31:0] value;

    case_name = name;
    foreach (conns[i])
      conns[i] = u_tb.lone_conn(set);
    for (int i = 0; i < 4; i++)
      u_tb.send(u_tb.untagged_segment(conns[i]));
    u_tb.wait_quiet();

    // The fifth connection's miss evicts one of the four dirty lines
    u_tb.axi.hold_b  = 1;
    u_tb.axi.hold_aw = hold_address;
    u_tb.send(u_tb.untagged_segment(conns[4]));
    victim    = -1;
    victim_id = -1;
    for (int i = 0; i < 400 && victim < 0; i++) begin
      @(posedge u_tb.clk);
      for (int k = 0; k < 4; k++)
        for (int id = 0; id < 2; id++)
          if (u_tb.axi.write_busy[id] && u_tb.axi.write_index[id] == u_tb.ctx_index(conns[k]) &&
              u_tb.axi.write_has_data[id]) begin
            victim    = conns[k];
            victim_id = id;
          end
      if (hold_address && u_tb.m_axi_awvalid && victim < 0)
        for (int k = 0; k < 4; k++)
          if (longint'(u_tb.m_axi_awaddr >> 4) == u_tb.ctx_index(conns[k]))
            victim = conns[k];
    end
    if (victim < 0) begin
      u_tb.fail($sformatf("%s: the miss of the fifth connection evicted none of the four", name));
      u_tb.axi.hold_aw = 0;
      u_tb.axi.hold_b  = 0;
      u_tb.wait_quiet();
      return;
    end
    u_tb.wait_results();
    writes = u_tb.write_count(u_tb.ctx_index(victim));

    // FLUSH_CONN of V, with its write back held
    command_at = 0;
    seen_low   = 0;
    watching   = 1;
    low        = u_tb.count_of(victim);
    start      = u_tb.cycle;
    u_tb.reg_write(REG_FLUSH_CONN, 32'(victim) & 32'h00FF_FFFF);
    high = u_tb.count_of(victim);
    u_tb.cool_conn(victim);
    u_tb.arm_refill_conn(victim, start, u_tb.cycle);
    for (int i = 0; i < 4; i++) begin
      u_tb.reg_read(REG_STATUS, value);
      if (!value[1])
        u_tb.fail($sformatf("%s: STATUS read %0d after FLUSH_CONN %06h is %08h, FLUSH_BUSY 0 while its write back waits",
                            name, i + 1, victim, value));
    end
    if (!u_tb.axi.write_pending_to(u_tb.ctx_index(victim)) && !hold_address)
      u_tb.fail($sformatf("%s: the write back of %06h is no longer open", name, victim));

    // The write back completes
    u_tb.axi.hold_aw = 0;
    if (hold_address) begin
      while (victim_id < 0) begin
        @(posedge u_tb.clk);
        for (int id = 0; id < 2; id++)
          if (u_tb.axi.write_busy[id] && u_tb.axi.write_index[id] == u_tb.ctx_index(victim))
            victim_id = id;
      end
      u_tb.wait_cycles(100);
      u_tb.reg_expect(REG_STATUS, 32'h2, 32'h2, $sformatf("%s: FLUSH_BUSY with the B response held", name));
    end
    u_tb.axi.hold_b = 0;
    u_tb.reg_poll(REG_STATUS, 32'h2, 32'h0, 200, $sformatf("%s: FLUSH_BUSY after the B response", name));
    if (u_tb.axi.write_pending_to(u_tb.ctx_index(victim)))
      u_tb.fail($sformatf("%s: FLUSH_BUSY read 0 while the write back of %06h waited for B", name, victim));
    if (watching)
      u_tb.fail($sformatf("%s: no B response of the write back of %06h was seen", name, victim));
    watching = 0;
    if (u_tb.write_count(u_tb.ctx_index(victim)) != writes + 1)
      u_tb.fail($sformatf("%s: %06h written %0d times by its eviction and flush, once expected", name, victim,
                          u_tb.write_count(u_tb.ctx_index(victim)) - writes));
    u_tb.watch_conn(victim, low, high);
    $display("flush_conn_writeback %s: connection %06h evicted on write ID %0d, FLUSH_CONN written at cycle %0d",
             name, victim, victim_id, command_at);

    // The next segment of V fetches the written context and evicts another
    // dirty line, through the entry that V used. No flush waits for that
    // write, so FLUSH_BUSY must read 0 while its B response is held.
    u_tb.axi.hold_b = 1;
    u_tb.send(u_tb.untagged_segment(victim));
    u_tb.wait_results();
    if (u_tb.axi.writes_open != 1)
      u_tb.fail($sformatf("%s: %0d write backs open after V's refill, one expected", name, u_tb.axi.writes_open));
    u_tb.reg_expect(REG_STATUS, 32'h2, 32'h0, $sformatf("%s: FLUSH_BUSY with an eviction that no flush waits for", name));
    u_tb.axi.hold_b = 0;
    u_tb.wait_quiet();
  endtask

  initial begin
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 64, 16, 8, 16, 8);
    u_tb.power_on();
    u_tb.cycle_limit = CYCLE_LIMIT;
    u_tb.configure(0);
    u_tb.warm_hot();

    evicted_flush("case 1, B held", 8'h64, 0);
    evicted_flush("case 2, awready and B held", 8'h65, 1);

    // Traffic after the cases, so that the run has timed hits
    case_name = "end of run";
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
