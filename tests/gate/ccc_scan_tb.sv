// ===========================================================================
// ccc_scan_tb.sv : scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module ccc_scan_tb;

  localparam CHAINS = 12;
  localparam MAX_CYCLES = 8192;

  // Shift at 100 MHz
  localparam real HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // The edge before the first sample shifts in an unknown, so that the
  // count below sees it as one more unknown flop.
  reg  [CHAINS-1:0] scan_in = 'x;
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

  // Functional inputs rest at 0 and both resets are held, as a tester
  // does during shift.
  ccc dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .pclk            (pclk),
    .presetn         (1'b0),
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
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_bist_start (1'b0),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets its own pseudo-random sequence, so that a link crossed
  // between two chains shows as wrong data.
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] sampled [0:MAX_CYCLES-1];

  function automatic [31:0] xorshift(input [31:0] state);
    reg [31:0] next;
    begin
      next = state ^ (state << 13);
      next = next ^ (next >> 17);
      next = next ^ (next << 5);
      xorshift = next;
    end
  endfunction

  integer cycles;
  integer cycle;
  integer chain;
  reg [31:0] state [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 2600;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      state[chain] = 32'h9E3779B9 * (chain + 1);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = xorshift(state[chain]);
        pattern[cycle][chain] = state[chain][0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_out is sampled on the falling edge before scan_in changes, so a
  // chain of N flops returns bit t of its pattern at sample t + N. Every
  // flop starts unknown, and the count of unknown samples before the first
  // known one is the chain's length.
  integer length;
  integer inverted;
  integer compared;
  integer mismatches;
  integer unknown;
  reg     expected;

  initial begin
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      sampled[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = 0;
      while (length < cycles && sampled[length][chain] !== 1'b0 && sampled[length][chain] !== 1'b1)
        length = length + 1;
      inverted = 0;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      if (length < cycles)
        inverted = (sampled[length][chain] !== pattern[0][chain]);
      for (cycle = length; cycle < cycles; cycle = cycle + 1) begin
        expected = pattern[cycle - length][chain] ^ inverted[0];
        compared = compared + 1;
        if (sampled[cycle][chain] !== 1'b0 && sampled[cycle][chain] !== 1'b1)
          unknown = unknown + 1;
        else if (sampled[cycle][chain] !== expected)
          mismatches = mismatches + 1;
      end
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d",
               chain, length, inverted, compared, mismatches, unknown);
    end
    $display("SCAN done %0d cycles", cycles);
    $finish;
  end

endmodule
