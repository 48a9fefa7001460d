// ===========================================================================
// ccc_macro_gate_tb.sv : macro clock gates of a netlist in every mode
// ===========================================================================
// The macro clock pins (18, or 14 with the 256x128 context data) are
// watched through four phases that follow one
// another without a reset between shift and capture:
//
//   shift    test_mode 1, scan_en 1: random data is shifted into every
//            chain, resets released and then held, and each macro clock
//            pin must rise in every cycle.
//   capture  test_mode 1, scan_en 0, from the loaded state.
//   func     test_mode 0, after both resets: the initialization walk.
//   mbist    test_mode 0, March C- of all four groups from test_bist_start,
//            to test_bist_done, or for the first +mbist_window=N cycles.
//
// In capture, func and mbist a macro clock pin must rise in exactly the
// cycles whose edge finds the macro's ce_in at 1. The simulation starts
// from the state that the simulator draws (two states on the design), so
// that the chip enables vary in shift and capture also on a netlist without
// scan chains. The bench only counts: one MACRO line for each macro and
// phase, which a script judges.

`timescale 1ns/1ps

`ifndef CCC_CTX_DATA_BITS
`define CCC_CTX_DATA_BITS 64
`endif

module ccc_macro_gate_tb;

  localparam CHAINS = 12;
  localparam DATA_MACROS = (`CCC_CTX_DATA_BITS == 128) ? 4 : 8;
  localparam MACROS = DATA_MACROS + 10;

  // Shift and capture at 100 MHz. The simulation has no delays, so func
  // and mbist run at the same period.
  localparam real HALF_PERIOD = 5.0;
  // The chip enable is sampled this long before each rising edge of clk.
  localparam real SAMPLE_AHEAD = 1.0;

  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #1.3;
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  reg              rst_n = 1'b1;
  reg              presetn = 1'b1;
  reg              test_mode = 1'b1;
  reg              scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  reg              test_bist_start = 1'b0;

  wire [CHAINS-1:0] scan_out;
  wire         desc_ready;
  wire         res_valid;
  wire [255:0] res_data;
  wire         m_axi_awvalid;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_wvalid;
  wire [127:0] m_axi_wdata;
  wire [15:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_bready;
  wire         m_axi_arvalid;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         test_bist_done;
  wire         test_bist_fail;

  // Functional inputs rest at 0: no descriptor, no APB access, and an AXI
  // slave that never answers, so that the flush of the BIST sequence has
  // no dirty line to write back once the resets have cleared the caches.
  ccc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (192'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b0),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b0),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (4'd0),
    .m_axi_bresp     (2'd0),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b0),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (4'd0),
    .m_axi_rdata     (128'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_bist_start (test_bist_start),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  // The clock and chip enable pins of each macro instance of the flat
  // netlist, in the order of the names below. A netlist that lacks one of
  // these instances does not elaborate.
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_ce;

`define CCC_MACRO(INDEX, PATH) \
  assign macro_clk[INDEX] = dut.PATH.clk; \
  assign macro_ce[INDEX]  = dut.PATH.ce_in;

  `CCC_MACRO(0, \u_mem_array.u_ctx_data0.g_macro.u_sram.u_macro )
  `CCC_MACRO(1, \u_mem_array.u_ctx_data1.g_macro.u_sram.u_macro )
  `CCC_MACRO(2, \u_mem_array.u_ctx_data2.g_macro.u_sram.u_macro )
  `CCC_MACRO(3, \u_mem_array.u_ctx_data3.g_macro.u_sram.u_macro )

  generate
    if (DATA_MACROS == 8) begin : g_data_pairs
      `CCC_MACRO(4, \u_mem_array.g_narrow.u_ctx_data4.g_macro.u_sram.u_macro )
      `CCC_MACRO(5, \u_mem_array.g_narrow.u_ctx_data5.g_macro.u_sram.u_macro )
      `CCC_MACRO(6, \u_mem_array.g_narrow.u_ctx_data6.g_macro.u_sram.u_macro )
      `CCC_MACRO(7, \u_mem_array.g_narrow.u_ctx_data7.g_macro.u_sram.u_macro )
    end
  endgenerate

  `CCC_MACRO(DATA_MACROS + 0, \u_mem_array.u_ctx_tag0.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 1, \u_mem_array.u_ctx_tag1.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 2, \u_mem_array.u_ctx_tag2.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 3, \u_mem_array.u_ctx_tag3.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 4, \u_mem_array.u_stag_data0.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 5, \u_mem_array.u_stag_data1.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 6, \u_mem_array.u_stag_data2.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 7, \u_mem_array.u_stag_data3.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 8, \u_mem_array.u_stag_tag0.g_macro.u_sram.u_macro )
  `CCC_MACRO(DATA_MACROS + 9, \u_mem_array.u_stag_tag1.g_macro.u_sram.u_macro )

`undef CCC_MACRO

  function automatic string macro_name(input integer index);
    string others [0:9];
    others = '{"ctx_tag0", "ctx_tag1", "ctx_tag2", "ctx_tag3", "stag_data0", "stag_data1", "stag_data2",
               "stag_data3", "stag_tag0", "stag_tag1"};
    if (index < 0 || index >= MACROS)
      macro_name = "none";
    else if (index < 4)
      macro_name = $sformatf("u_mem_array.u_ctx_data%0d.g_macro.u_sram.u_macro", index);
    else if (index < DATA_MACROS)
      macro_name = $sformatf("u_mem_array.g_narrow.u_ctx_data%0d.g_macro.u_sram.u_macro", index);
    else
      macro_name = $sformatf("u_mem_array.u_%s.g_macro.u_sram.u_macro", others[index - DATA_MACROS]);
  endfunction

  // Rising edges of each macro clock pin, counted at any time
  integer rises [0:MACROS-1];

  genvar pin;
  generate
    for (pin = 0; pin < MACROS; pin = pin + 1) begin : g_count
      initial rises[pin] = 0;
      always @(posedge macro_clk[pin])
        rises[pin] = rises[pin] + 1;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Judged cycles
  // ---------------------------------------------------------------------------
  // A cycle runs from one sample point, SAMPLE_AHEAD before a rising edge
  // of clk, to the next, so it holds that one edge. Its expected count of
  // macro clock edges is 1 in shift and the sampled ce_in otherwise; any
  // other count is a fault. A cycle is judged when the next one is sampled.
  localparam PHASES = 4;
  localparam [1:0] P_SHIFT   = 2'd0;
  localparam [1:0] P_CAPTURE = 2'd1;
  localparam [1:0] P_FUNC    = 2'd2;
  localparam [1:0] P_MBIST   = 2'd3;

  function automatic string phase_name(input integer index);
    case (index)
      P_SHIFT:   phase_name = "shift";
      P_CAPTURE: phase_name = "capture";
      P_FUNC:    phase_name = "func";
      P_MBIST:   phase_name = "mbist";
      default:   phase_name = "none";
    endcase
  endfunction

  integer cycles   [0:PHASES-1];
  integer ce_high  [0:PHASES-1][0:MACROS-1];
  integer edges    [0:PHASES-1][0:MACROS-1];
  integer missing  [0:PHASES-1][0:MACROS-1];
  integer extra    [0:PHASES-1][0:MACROS-1];
  integer unknown  [0:PHASES-1][0:MACROS-1];
  integer first_fault [0:PHASES-1][0:MACROS-1];

  reg               judging = 1'b0;
  reg   [1:0]       phase = P_SHIFT;
  reg   [1:0]       held_phase;
  reg               held_valid = 1'b0;
  integer           held_cycle;
  reg   [MACROS-1:0] held_expected;
  reg   [MACROS-1:0] held_unknown;
  integer           held_rises [0:MACROS-1];

  integer p;
  integer m;
  integer delta;

  initial begin
    for (p = 0; p < PHASES; p = p + 1) begin
      cycles[p] = 0;
      for (m = 0; m < MACROS; m = m + 1) begin
        ce_high[p][m] = 0;
        edges[p][m] = 0;
        missing[p][m] = 0;
        extra[p][m] = 0;
        unknown[p][m] = 0;
        first_fault[p][m] = -1;
      end
    end
  end

  // Sample points, from the second rising edge on
  initial begin
    @(posedge clk);
    forever begin
      @(posedge clk);
      #(2.0 * HALF_PERIOD - SAMPLE_AHEAD);
      // Judge the cycle that ends here
      if (held_valid) begin
        for (m = 0; m < MACROS; m = m + 1) begin
          delta = rises[m] - held_rises[m];
          edges[held_phase][m] = edges[held_phase][m] + delta;
          if (held_unknown[m]) begin
            unknown[held_phase][m] = unknown[held_phase][m] + 1;
          end else if (delta < held_expected[m]) begin
            missing[held_phase][m] = missing[held_phase][m] + 1;
          end else if (delta > held_expected[m]) begin
            extra[held_phase][m] = extra[held_phase][m] + 1;
          end
          if ((held_unknown[m] || delta != held_expected[m]) && first_fault[held_phase][m] < 0)
            first_fault[held_phase][m] = held_cycle;
        end
      end
      // Sample the cycle that starts here
      held_valid = judging;
      if (judging) begin
        held_phase = phase;
        held_cycle = cycles[phase];
        cycles[phase] = cycles[phase] + 1;
        for (m = 0; m < MACROS; m = m + 1) begin
          held_rises[m] = rises[m];
          held_unknown[m] = (macro_ce[m] !== 1'b0 && macro_ce[m] !== 1'b1)
                            || (macro_clk[m] !== 1'b0 && macro_clk[m] !== 1'b1)
                            || (scan_en !== 1'b0 && scan_en !== 1'b1);
          if (macro_ce[m] === 1'b1)
            ce_high[phase][m] = ce_high[phase][m] + 1;
          held_expected[m] = (phase == P_SHIFT) ? 1'b1 : (macro_ce[m] === 1'b1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge of clk, between sample points.
  integer shift_cycles;
  integer capture_cycles;
  integer func_cycles;
  integer mbist_limit;
  integer mbist_window;
  integer cycle;
  integer chain;
  integer mbist_cycles;
  reg     done_low_seen;
  reg     mbist_done;
  reg [31:0] state [0:CHAINS-1];

  function automatic [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      next = next ^ (next << 5);
      xorshift = next;
    end
  endfunction

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 1600;
    if (!$value$plusargs("capture_cycles=%d", capture_cycles))
      capture_cycles = 1000;
    if (!$value$plusargs("func_cycles=%d", func_cycles))
      func_cycles = 600;
    if (!$value$plusargs("mbist_limit=%d", mbist_limit))
      mbist_limit = 20000;
    if (!$value$plusargs("mbist_window=%d", mbist_window))
      mbist_window = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      state[chain] = 32'h9E3779B9 * (chain + 1);

    // Shift: every chain takes its own pseudo-random sequence. The resets
    // are released in the first half and held in the second, as a tester
    // holds them. A netlist without chains runs its logic in shift, from
    // the drawn state and then in reset, which idles the macros.
    @(negedge clk);
    judging = 1'b1;
    phase = P_SHIFT;
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      if (cycle == shift_cycles / 2) begin
        rst_n = 1'b0;
        presetn = 1'b0;
      end
      @(negedge clk);
    end

    // Capture from the loaded state, resets released
    scan_en = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    phase = P_CAPTURE;
    repeat (capture_cycles) @(negedge clk);

    // Function: both resets asserted while test_mode falls, as the clock
    // mux of the APB domain needs, then released for the initialization
    // walk. The reset cycles before test_mode falls are judged as capture,
    // those after it as func.
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge clk);
    test_mode = 1'b0;
    phase = P_FUNC;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (func_cycles) @(negedge clk);

    // Memory BIST of all four groups from the pin, held high to the end,
    // until test_bist_done rises after it was seen low and for a few
    // cycles of function after it. With +mbist_window=N only the first N
    // cycles from the pin are judged.
    test_bist_start = 1'b1;
    phase = P_MBIST;
    done_low_seen = 1'b0;
    mbist_done = 1'b0;
    mbist_cycles = 0;
    while (mbist_window > 0 ? mbist_cycles < mbist_window : mbist_cycles < mbist_limit && !mbist_done) begin
      @(negedge clk);
      mbist_cycles = mbist_cycles + 1;
      if (test_bist_done === 1'b0)
        done_low_seen = 1'b1;
      else if (test_bist_done === 1'b1 && done_low_seen)
        mbist_done = 1'b1;
    end
    if (mbist_window == 0)
      repeat (64) @(negedge clk);
    judging = 1'b0;
    repeat (2) @(negedge clk);

    for (p = 0; p < PHASES; p = p + 1) begin
      for (m = 0; m < MACROS; m = m + 1) begin
        $display("MACRO phase %s macro %s cycles %0d ce_high %0d edges %0d missing %0d extra %0d unknown %0d first_fault %0d",
                 phase_name(p), macro_name(m), cycles[p], ce_high[p][m], edges[p][m],
                 missing[p][m], extra[p][m], unknown[p][m], first_fault[p][m]);
      end
    end
    $display("MACRO bist done %0d fail %0d after %0d cycles window %0d",
             mbist_done, test_bist_fail === 1'b1, mbist_cycles, mbist_window);
    $display("MACRO done %0d phases %0d macros", PHASES, MACROS);
    $finish;
  end

endmodule
