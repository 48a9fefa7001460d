// ===========================================================================
// fpdu_markers.sv : next FPDU start across MPA marker positions
// ===========================================================================
// One connection with markers and CRC in use and MARKER_PHASE 0x040. The two
// segments of the fault report come first: an FPDU of 920 octets whose last
// marker stands right after its CRC field, and one of 1,432 octets with three
// markers inside. A sweep then starts FPDUs at phases across the marker
// grid, with sizes on either side of every marker step, the longest sizes
// and some at random.
// Each NEXT_FPDU is checked against a walk over the stream in this file, and
// a segment without an FPDU start behind each one reads FPDU_PTR back. A
// flush of the connection checks the context in memory at the end.
// ===========================================================================

`timescale 1ns / 1ps

module fpdu_markers;
  import ccc_ref_pkg::*;

  localparam logic [8:0] PHASE       = 9'h040;
  localparam longint     CYCLE_BOUND = 60000;

  ccc_tb u_tb ();

  int          conn;
  logic [31:0] expected [$];
  string       cases    [$];
  logic [31:0] last_next;
  int          checked = 0;
  int          differ  = 0;
  int          section_start = 0;
  int          section_differ = 0;
  int          sizes    [$];

  // Shown past the testbench's limit of 60 messages
  function automatic void test_fail(input string text);
    $display("ERROR cycle %0d: %s", u_tb.cycle, text);
    u_tb.errors++;
  endfunction

  // Next FPDU start by walking the stream from marker to marker
  function automatic logic [31:0] walk_next(input logic [31:0] start, input int ulpdu_len);
    int size;
    int at;
    int left;
    int marker;
    int take;
    size   = ((ulpdu_len + 2 + 3) / 4) * 4 + 4;
    at     = 0;
    left   = size;
    marker = 512 - int'((start - 32'(PHASE)) & 32'd511);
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

  // An FPDU start at 'phase' past a marker position, then a segment behind it
  task automatic fpdu_case(input int phase, input int ulpdu_len);
    logic [31:0] seq;
    logic [15:0] offset;
    logic [15:0] len;
    logic [31:0] next;
    len    = 16'(u_tb.random_range(64, 1460));
    offset = 16'(u_tb.random_range(0, int'(len) - 1));
    seq    = 32'(PHASE) + 32'(phase) - 32'(offset) + (u_tb.random32() << 9);
    next   = walk_next(seq + 32'(offset), ulpdu_len);
    fpdu_pair(seq, len, offset, 16'(ulpdu_len), next);
  endtask

  task automatic fpdu_pair(input logic [31:0] seq, input logic [15:0] len, input logic [15:0] offset,
                           input logic [15:0] ulpdu_len, input logic [31:0] next);
    string text;
    text = $sformatf("SEQ %08h FPDU_OFFSET %0d ULPDU_LEN %0d", seq, offset, ulpdu_len);
    u_tb.send(desc_untagged(24'(conn), seq, len, 1'b1, 1'b0, u_tb.random32(), u_tb.random32(),
                            16'(u_tb.random32()), ulpdu_len, offset));
    expected.push_back(next);
    cases.push_back({"NEXT_FPDU of ", text});
    u_tb.send(desc_untagged(24'(conn), next, 16'(u_tb.random_range(1, 1460)), 1'b0, 1'b0,
                            u_tb.random32(), u_tb.random32(), 16'(u_tb.random32()),
                            16'(u_tb.random32()), 16'(u_tb.random32())));
    expected.push_back(next);
    cases.push_back({"FPDU_PTR after ", text});
    last_next = next;
  endtask

  // A ULPDU length with a random pad that gives an FPDU of 'size' octets
  function automatic int ulpdu_of(input int size);
    int length;
    length = size - 6 - u_tb.random_range(0, 3);
    return length < 0 ? 0 : length > 65535 ? 65535 : length;
  endfunction

  // FPDU sizes within 8 octets of each marker step at 'phase'
  function automatic void step_sizes(input int phase);
    int steps [8] = '{1, 2, 3, 4, 10, 64, 128, 129};
    int base;
    sizes.delete();
    foreach (steps[k]) begin
      base = (508 * steps[k] + 4 - phase) & ~3;
      for (int size = base - 8; size <= base + 8; size += 4)
        if (size >= 8 && size <= 65544)
          sizes.push_back(size);
    end
  endfunction

  // Results of the connection, in order
  always @(posedge u_tb.clk) begin
    logic [255:0] r;
    r = u_tb.res_data;
    if (u_tb.rst_n && u_tb.res_valid && u_tb.res_ready && int'(r[23:0]) == conn && expected.size() > 0) begin
      if (r[27:24] != ST_PLACED)
        u_tb.fail($sformatf("fpdu_markers: status %0d, expected 0, %s", r[27:24], cases[0]));
      else if (r[151:120] != expected[0]) begin
        differ++;
        u_tb.fail($sformatf("fpdu_markers: NEXT_FPDU %08h, expected %08h, %s",
                            r[151:120], expected[0], cases[0]));
      end
      void'(expected.pop_front());
      void'(cases.pop_front());
      checked++;
    end
  end

  // Checks and differences of one part, once its results are in
  task automatic section_done(input string part);
    u_tb.wait_quiet();
    $display("fpdu_markers: %s, %0d results checked, %0d with another NEXT_FPDU", part, checked - section_start,
             differ - section_differ);
    section_start = checked;
    section_differ = differ;
  endtask

  initial begin
    logic [127:0] c;
    logic [31:0]  image;
    automatic int phases [16] = '{0, 1, 3, 4, 100, 127, 128, 255, 256, 383, 503, 504, 507, 508, 509, 511};
    force u_tb.selected_run = 0;
    wait (u_tb.clocks_running);
    u_tb.cycle_limit = CYCLE_BOUND;

    conn = u_tb.population.new_conn_id(8'h60);
    c    = ctx_word(u_tb.random32(), PHASE, 1'b1, 1'b1, 14'(u_tb.random32()), u_tb.random32(),
                    u_tb.population.pd_values[0], 8'(u_tb.random32()), 1'b1);
    u_tb.population.add_conn(conn, 1, c);
    u_tb.store_context(conn, c);
    u_tb.power_on();
    u_tb.configure(0);
    u_tb.warm_hot();

    // The fault report's two segments
    u_tb.phase("fpdu_markers: segments of the fault report");
    if (walk_next(32'h0000_1EA4, 914) != 32'h0000_2244 || walk_next(32'h0000_1EA4, 1426) != 32'h0000_2448)
      test_fail("fpdu_markers: the walk of this test disagrees with the fault report");
    fpdu_pair(32'h0000_1E94, 16'd1460, 16'd16, 16'd914, 32'h0000_2244);
    fpdu_pair(32'h0000_1E94, 16'd1460, 16'd16, 16'd1426, 32'h0000_2448);
    section_done("segments of the fault report");

    // Sizes on either side of each marker step
    u_tb.phase("fpdu_markers: sweep of phases and sizes");
    foreach (phases[i]) begin
      step_sizes(phases[i]);
      foreach (sizes[j])
        fpdu_case(phases[i], ulpdu_of(sizes[j]));
    end
    section_done("sweep of phases and sizes");

    // The longest FPDUs, whose count takes two whole steps in R
    u_tb.phase("fpdu_markers: longest FPDUs");
    foreach (phases[i])
      for (int length = 65523; length <= 65535; length++)
        fpdu_case(phases[i], length);
    section_done("longest FPDUs");

    // Random phases and lengths
    u_tb.phase("fpdu_markers: random phases and lengths");
    repeat (200)
      fpdu_case(u_tb.random_range(0, 511), u_tb.random_range(0, 65535));
    section_done("random phases and lengths");

    // FPDU_PTR in memory after a flush
    u_tb.flush_conn(conn, 1);
    u_tb.wait_quiet();
    image = u_tb.axi.mem[u_tb.ctx_index(conn)][31:0];
    if (image != last_next)
      test_fail($sformatf("fpdu_markers: FPDU_PTR %08h in memory after the flush, expected %08h", image, last_next));

    if (expected.size() != 0)
      test_fail($sformatf("fpdu_markers: %0d results of the connection missing", expected.size()));
    $display("fpdu_markers: %0d results of the connection checked, %0d with another NEXT_FPDU", checked, differ);
    u_tb.final_check();
    u_tb.finish_run();
  end

endmodule
