// ===========================================================================
// flush_busy_wait.sv : FLUSH_BUSY while a flush waits behind another
// ===========================================================================
// WAY_DISABLE and BIST_CTRL start with a whole-cache flush, and
// STATUS.FLUSH_BUSY must read 1 from the command until the last B response
// of that flush, also while the flush waits. Case a writes WAY_DISABLE while
// March C- runs. Case b writes a second command during the set walk of the
// flush of a first one. STATUS is polled over APB, and the register file's
// FLUSH_BUSY input is checked on every cycle too, because the gap between
// two flushes can be a single cycle, shorter than one APB read.
// ===========================================================================

`timescale 1ns / 1ps

module flush_busy_wait;
  import ccc_ref_pkg::*;

  localparam int CYCLE_LIMIT = 150000;

  ccc_tb u_tb ();

  // ---------------------------------------------------------------------------
  // FLUSH_BUSY on every cycle
  // ---------------------------------------------------------------------------

  // A window opens on the edge after a command and closes when READY rises
  // or March C- starts. FLUSH_BUSY must be 1 on every cycle inside it, and
  // no write back may still wait for its B response when it closes.
  wire command = u_tb.dut.cmd_flush_all | u_tb.dut.cmd_way_disable | (|u_tb.dut.cmd_bist_start);
  wire closing = u_tb.dut.st_ready | (|u_tb.dut.bist_start);

  string  case_name    = "";
  bit     window_open  = 0;
  bit     window_low   = 0;
  longint window_start = 0;
  int     windows      = 0;
  int     low_cycles   = 0;

  always @(posedge u_tb.clk) begin
    if (u_tb.rst_n) begin
      if (window_open && closing) begin
        window_open = 0;
        windows++;
        if (u_tb.axi.writes_open != 0)
          u_tb.fail($sformatf("%s: flush ended %0d cycles after the command with %0d write backs waiting for B",
                              case_name, u_tb.cycle - window_start, u_tb.axi.writes_open));
      end else if (window_open && !u_tb.dut.st_flush_busy) begin
        low_cycles++;
        if (!window_low)
          u_tb.fail($sformatf("%s: FLUSH_BUSY 0 on cycle %0d after the command, before the last B response of its flush (READY %0d, BIST_BUSY %0d)",
                              case_name, u_tb.cycle - window_start, u_tb.dut.st_ready, |u_tb.dut.st_bist_busy));
        window_low = 1;
      end
      if (!window_open && command) begin
        window_open  = 1;
        window_low   = 0;
        window_start = u_tb.cycle;
      end
    end
  end

  // Second commands that reached the mode block during a set walk
  bit second_sent   = 0;
  int second_in_walk = 0;

  always @(posedge u_tb.clk)
    if (second_sent && command) begin
      second_sent = 0;
      if (u_tb.dut.walk_busy)
        second_in_walk++;
      else
        u_tb.fail($sformatf("%s: the second command came outside the set walk of the first flush", case_name));
    end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  // Dirty lines, so that the flush has write backs whose B responses wait
  task automatic dirty_lines();
    u_tb.measure_hits = 0;
    u_tb.run_traffic(300);
    u_tb.wait_quiet();
  endtask

  // A command over APB, with the model told that every line leaves
  task automatic command_write(input logic [11:0] address, input logic [31:0] value);
    longint start;
    start = u_tb.cycle;
    u_tb.reg_write(address, value);
    u_tb.cool_all();
    u_tb.arm_refill_all(start, u_tb.cycle);
  endtask

  // STATUS over APB until FLUSH_BUSY reads 0, which may happen only once the
  // window has closed. A second command goes in when 'second_at' cycles have
  // passed since 'start'.
  task automatic poll_flush(input longint start, input int second_at, input logic [11:0] second_address,
                            input logic [31:0] second_value);
    logic [31:0] value;
    int          reads;
    bit          second_done;
    second_done = second_at < 0;
    reads       = 0;
    wait (window_open);
    forever begin
      if (!second_done && u_tb.cycle - start >= second_at) begin
        second_sent = 1;
        command_write(second_address, second_value);
        second_done = 1;
      end
      u_tb.reg_read(REG_STATUS, value);
      reads++;
      if (!value[1] && second_done) begin
        if (window_open) begin
          u_tb.fail($sformatf("%s: STATUS %08h over APB, FLUSH_BUSY 0 while the flush waited, read %0d after the command",
                              case_name, value, reads));
          wait (!window_open);
        end
        break;
      end
    end
    $display("flush_busy_wait %s: %0d STATUS reads, flush ended %0d cycles after the command",
             case_name, reads, u_tb.cycle - start);
  endtask

  task automatic expect_ready(input string what);
    u_tb.reg_poll(REG_STATUS, 32'h9, 32'h1, 3000, what);
    u_tb.reg_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: BIST_FAIL", what));
  endtask

  // A first command, the second 'offset' cycles after its write starts
  task automatic walk_case(input string name, input logic [11:0] first_address, input logic [31:0] first_value,
                           input int offset, input logic [11:0] second_address, input logic [31:0] second_value);
    longint start;
    case_name = name;
    dirty_lines();
    start = u_tb.cycle;
    command_write(first_address, first_value);
    poll_flush(start, offset, second_address, second_value);
    expect_ready(name);
  endtask

  initial begin
    logic [31:0] value;
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.populate(16, 96, 16, 8, 24, 8);
    u_tb.axi.write_delay_min = 20;
    u_tb.axi.write_delay_max = 60;
    u_tb.power_on();
    u_tb.cycle_limit = CYCLE_LIMIT;
    u_tb.configure(0);
    u_tb.warm_hot();

    // Case a: WAY_DISABLE during March C-
    case_name = "a, WAY_DISABLE during BIST";
    dirty_lines();
    command_write(REG_BIST_CTRL, 32'hF);
    for (int i = 0; i < 3000; i++) begin
      u_tb.reg_read(REG_STATUS, value);
      if ((value & 32'hA) == 32'h8)
        break;
    end
    if ((value & 32'hA) != 32'h8)
      u_tb.fail($sformatf("%s: STATUS %08h, BIST_BUSY never read 1 with FLUSH_BUSY 0", case_name, value));
    begin
      longint start;
      start = u_tb.cycle;
      command_write(REG_WAY_DISABLE, 32'h02);
      poll_flush(start, -1, REG_WAY_DISABLE, 32'h0);
    end
    expect_ready(case_name);
    u_tb.reg_expect(REG_WAY_DISABLE, 32'h3F, 32'h02, "WAY_DISABLE after case a");

    // Case b: a second command during the set walk
    walk_case("b1, FLUSH_ALL then WAY_DISABLE",  REG_CTRL,        32'h3,  600, REG_WAY_DISABLE, 32'h00);
    walk_case("b2, FLUSH_ALL then BIST_CTRL",    REG_CTRL,        32'h3,  700, REG_BIST_CTRL,   32'hF);
    walk_case("b3, WAY_DISABLE then WAY_DISABLE", REG_WAY_DISABLE, 32'h04, 800, REG_WAY_DISABLE, 32'h10);
    walk_case("b4, WAY_DISABLE then BIST_CTRL",  REG_WAY_DISABLE, 32'h00, 900, REG_BIST_CTRL,   32'h1);
    u_tb.reg_expect(REG_WAY_DISABLE, 32'h3F, 32'h00, "WAY_DISABLE after case b");

    $display("flush_busy_wait: %0d flush windows closed, %0d cycles of FLUSH_BUSY 0 inside them, %0d of 4 second commands in a set walk",
             windows, low_cycles, second_in_walk);
    if (windows != 6)
      u_tb.fail($sformatf("%0d flush windows closed, 6 expected", windows));
    if (second_in_walk != 4)
      u_tb.fail($sformatf("%0d of 4 second commands came during a set walk", second_in_walk));

    // Traffic after the flushes, so that the run has timed hits
    case_name = "end of run";
    u_tb.measure_hits = 1;
    u_tb.warm_hot();
    u_tb.run_traffic(300);
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
