// ===========================================================================
// fpdu_no_crc.sv : next FPDU start with the CRC not in use
// ===========================================================================
// An FPDU keeps its 4-octet CRC field when CRC_EN is 0. One connection
// without markers or CRC takes the fault report's segments (SEQ 0xfd7ff9f5,
// FPDU_OFFSET 0, ULPDU_LEN 0, 1, 2, 100 and 1000), then random starts and
// lengths, some of which wrap the sequence space. A second connection with
// markers and no CRC takes FPDUs for which (o + size - 4) / 508 markers
// equals (o + size - 4) / 512, so that a wrong start there comes from the
// CRC field alone. Each NEXT_FPDU is checked against a sum, or with markers
// a walk over the stream, in this file, and a segment without an FPDU start
// behind each one reads FPDU_PTR back. A flush of each connection checks
// its context in memory at the end.
// ===========================================================================

`timescale 1ns / 1ps

module fpdu_no_crc;
  import ccc_ref_pkg::*;

  localparam longint CYCLE_BOUND = 40000;

  ccc_tb u_tb ();

  int          plain_conn;
  int          marker_conn;
  logic [8:0]  marker_phase;
  logic [31:0] expected [int][$];
  string       cases    [int][$];
  logic [31:0] last_next [int];
  int          checked = 0;
  int          differ  = 0;
  int          section_start = 0;
  int          section_differ = 0;

  // Shown past the testbench's limit of 60 messages
  function automatic void test_fail(input string text);
    $display("ERROR cycle %0d: %s", u_tb.cycle, text);
    u_tb.errors++;
  endfunction

  // Length field, ULPDU, pad and CRC field
  function automatic int fpdu_size(input int ulpdu_len);
    return 2 + ulpdu_len + (3 - (ulpdu_len + 1) % 4) + 4;
  endfunction

  // Next FPDU start by walking the stream from marker to marker
  function automatic logic [31:0] walk_next(input logic [31:0] start, input int size);
    int at;
    int left;
    int marker;
    int take;
    at     = 0;
    left   = size;
    marker = 512 - int'((start - 32'(marker_phase)) & 32'd511);
    forever begin
      take  = (left < marker - at) ? left : marker - at;
      at   += take;
      left -= take;
      if (at != marker)
        break;
      at     += 4;
      marker += 512;
      if (left == 0)
        break;
    end
    return start + 32'(at);
  endfunction

  // An FPDU start and a segment behind it
  task automatic fpdu_pair(input int conn, input logic [31:0] seq, input logic [15:0] len,
                           input logic [15:0] offset, input logic [15:0] ulpdu_len, input logic [31:0] next);
    string text;
    text = $sformatf("connection %06h SEQ %08h FPDU_OFFSET %0d ULPDU_LEN %0d", conn, seq, offset, ulpdu_len);
    u_tb.send(desc_untagged(24'(conn), seq, len, 1'b1, 1'b0, u_tb.random32(), u_tb.random32(),
                            16'(u_tb.random32()), ulpdu_len, offset));
    expected[conn].push_back(next);
    cases[conn].push_back({"NEXT_FPDU of ", text});
    u_tb.send(desc_untagged(24'(conn), next, 16'(u_tb.random_range(1, 1460)), 1'b0, 1'b0,
                            u_tb.random32(), u_tb.random32(), 16'(u_tb.random32()),
                            16'(u_tb.random32()), 16'(u_tb.random32())));
    expected[conn].push_back(next);
    cases[conn].push_back({"FPDU_PTR after ", text});
    last_next[conn] = next;
  endtask

  // Results of both connections, each in order
  always @(posedge u_tb.clk) begin
    logic [255:0] r;
    int           conn;
    r    = u_tb.res_data;
    conn = int'(r[23:0]);
    if (u_tb.rst_n && u_tb.res_valid && u_tb.res_ready && expected.exists(conn) && expected[conn].size() > 0) begin
      if (r[27:24] != ST_PLACED)
        u_tb.fail($sformatf("fpdu_no_crc: status %0d, expected 0, %s", r[27:24], cases[conn][0]));
      else if (r[151:120] != expected[conn][0]) begin
        differ++;
        u_tb.fail($sformatf("fpdu_no_crc: NEXT_FPDU %08h, expected %08h, %s",
                            r[151:120], expected[conn][0], cases[conn][0]));
      end
      void'(expected[conn].pop_front());
      void'(cases[conn].pop_front());
      checked++;
    end
  end

  function automatic int add_context(input logic [8:0] phase, input bit markers_en);
    int           conn;
    logic [127:0] c;
    conn = u_tb.population.new_conn_id(8'h60 + 32'(markers_en));
    c    = ctx_word(u_tb.random32(), phase, markers_en, 1'b0, 14'(u_tb.random32()), u_tb.random32(),
                    u_tb.population.pd_values[0], 8'(u_tb.random32()), 1'b1);
    u_tb.population.add_conn(conn, 1, c);
    u_tb.store_context(conn, c);
    expected[conn] = {};
    cases[conn]    = {};
    return conn;
  endfunction

  // Checks and differences of one part, once its results are in
  task automatic section_done(input string part);
    u_tb.wait_quiet();
    $display("fpdu_no_crc: %s, %0d results checked, %0d with another NEXT_FPDU", part, checked - section_start,
             differ - section_differ);
    section_start = checked;
    section_differ = differ;
  endtask

  initial begin
    automatic int lengths [5] = '{0, 1, 2, 100, 1000};
    logic [31:0]  seq;
    logic [15:0]  len;
    logic [15:0]  offset;
    int           ulpdu_len;
    int           size;
    int           phase;
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.cycle_limit = CYCLE_BOUND;

    marker_phase = 9'(u_tb.random32());
    plain_conn   = add_context(9'(u_tb.random32()), 1'b0);
    marker_conn  = add_context(marker_phase, 1'b1);
    u_tb.power_on();
    u_tb.configure(0);
    u_tb.warm_hot();

    // The fault report's segments
    u_tb.phase("fpdu_no_crc: segments of the fault report");
    if (32'hFD7F_F9F5 + 32'(fpdu_size(0)) != 32'hFD7F_F9FD)
      test_fail("fpdu_no_crc: the size of this test disagrees with the fault report");
    foreach (lengths[i])
      fpdu_pair(plain_conn, 32'hFD7F_F9F5, 16'd1460, 16'd0, 16'(lengths[i]),
                32'hFD7F_F9F5 + 32'(fpdu_size(lengths[i])));
    section_done("segments of the fault report");

    // Random starts and lengths, without markers
    u_tb.phase("fpdu_no_crc: random starts and lengths");
    repeat (200) begin
      len       = 16'(u_tb.random_range(1, 65535));
      offset    = 16'(u_tb.random_range(0, int'(len) - 1));
      seq       = u_tb.chance(20) ? 32'hFFFF_0000 | u_tb.random32() : u_tb.random32();
      ulpdu_len = u_tb.chance(10) ? 65535 - u_tb.random_range(0, 3) : u_tb.random_range(0, 9000);
      fpdu_pair(plain_conn, seq, len, offset, 16'(ulpdu_len), seq + 32'(offset) + 32'(fpdu_size(ulpdu_len)));
    end
    section_done("random starts and lengths");

    // Markers in use, with the phase plus the size less 4 below 508 or from
    // 512 to 1,015, where dividing it by 508 and by 512 gives one count
    u_tb.phase("fpdu_no_crc: markers without CRC");
    repeat (200) begin
      do begin
        phase = u_tb.random_range(0, 511);
        size  = 4 * u_tb.random_range(2, 253);
      end while (size - 4 + phase >= 508 && !(size - 4 + phase >= 512 && size - 4 + phase < 1016));
      ulpdu_len = size - 6 - u_tb.random_range(0, 3);
      ulpdu_len = ulpdu_len < 0 ? 0 : ulpdu_len;
      len       = 16'(u_tb.random_range(64, 1460));
      offset    = 16'(u_tb.random_range(0, int'(len) - 1));
      seq       = 32'(marker_phase) + 32'(phase) - 32'(offset) + (u_tb.random32() << 9);
      fpdu_pair(marker_conn, seq, len, offset, 16'(ulpdu_len), walk_next(seq + 32'(offset), fpdu_size(ulpdu_len)));
    end
    section_done("markers without CRC");

    // FPDU_PTR in memory after a flush
    foreach (last_next[conn]) begin
      u_tb.flush_conn(conn, 1);
      u_tb.wait_quiet();
      if (u_tb.axi.mem[u_tb.ctx_index(conn)][31:0] != last_next[conn])
        test_fail($sformatf("fpdu_no_crc: FPDU_PTR %08h of connection %06h in memory after the flush, expected %08h",
                            u_tb.axi.mem[u_tb.ctx_index(conn)][31:0], conn, last_next[conn]));
    end

    foreach (expected[conn])
      if (expected[conn].size() != 0)
        test_fail($sformatf("fpdu_no_crc: %0d results of connection %06h missing", expected[conn].size(), conn));
    $display("fpdu_no_crc: %0d results checked, %0d with another NEXT_FPDU", checked, differ);
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
