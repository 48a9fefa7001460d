// ===========================================================================
// ccc_reset_tb.sv : control outputs of a netlist through reset from X
// ===========================================================================

`timescale 1ns/1ps

module ccc_reset_tb;

  localparam CONTROLS = 11;
  localparam HANDSHAKES = 7;

  // Cycles of clk in reset, after release before the check, and checked
  localparam RESET_CYCLES = 64;
  localparam SETTLE_CYCLES = 48;
  localparam CHECK_CYCLES = 512;

  // clk at 850 MHz, pclk at 100 MHz, unrelated in phase
  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #0.588 clk = ~clk;
  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  reg        apb_psel = 1'b0;
  reg        apb_penable = 1'b0;
  reg [11:0] apb_paddr = 12'd0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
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
  wire [11:0]  scan_out;
  wire         test_bist_done;
  wire         test_bist_fail;

  // Function mode with every input idle: no descriptor, no AXI response,
  // and no APB access until the registers are read at the end.
  ccc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .desc_valid      (1'b0),
    .desc_ready      (desc_ready),
    .desc_data       (192'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b1),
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
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out),
    .test_bist_start (1'b0),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // The first seven are the handshakes that the core reset holds low.
  // apb_pready is held low by presetn alone, and only from the second
  // pclk edge of the reset, as it is a flop with a synchronous clear.
  // scan_out is left out, since in function it shows chain contents.
  wire [CONTROLS-1:0] control = {
    test_bist_fail, test_bist_done, apb_pslverr, apb_pready,
    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wvalid, m_axi_awvalid,
    res_valid, desc_ready
  };

  string names [CONTROLS] = '{
    "desc_ready", "res_valid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "m_axi_arvalid", "m_axi_rready", "apb_pready", "apb_pslverr",
    "test_bist_done", "test_bist_fail"
  };

  integer reset_samples [CONTROLS];
  integer reset_bad [CONTROLS];
  integer after_samples [CONTROLS];
  integer after_unknown [CONTROLS];
  real    first_unknown [CONTROLS];
  integer pclk_edges = 0;
  integer cycle;
  integer index;

  always @(posedge pclk)
    if (!presetn)
      pclk_edges = pclk_edges + 1;

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  // The count and log of release 1.5 must read known after a reset. On a
  // release without them the reads end in an error, with known data too.
  localparam REGISTERS = 2;
  reg [11:0] register_address [REGISTERS] = '{12'h038, 12'h03c};

  task automatic apb_read(input [11:0] address, output [31:0] data, output error, output done);
    integer wait_cycles;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    done = 1'b0;
    for (wait_cycles = 0; wait_cycles < 200 && !done; wait_cycles = wait_cycles + 1) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        done = 1'b1;
    end
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  reg [31:0] read_data;
  reg        read_error;
  reg        read_done;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      reset_samples[index] = 0;
      reset_bad[index] = 0;
      after_samples[index] = 0;
      after_unknown[index] = 0;
      first_unknown[index] = -1.0;
    end

    // Both resets asserted from the start with the clocks running. A
    // handshake must be low, never unknown, on every sample.
    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < HANDSHAKES; index = index + 1) begin
        reset_samples[index] = reset_samples[index] + 1;
        if (control[index] !== 1'b0)
          reset_bad[index] = reset_bad[index] + 1;
      end
      if (pclk_edges >= 2) begin
        reset_samples[7] = reset_samples[7] + 1;
        if (control[7] !== 1'b0)
          reset_bad[7] = reset_bad[7] + 1;
      end
    end

    // Release away from either clock edge
    #0.21;
    rst_n = 1'b1;
    #3.7;
    presetn = 1'b1;

    for (cycle = 0; cycle < SETTLE_CYCLES; cycle = cycle + 1)
      @(negedge clk);

    // Every control output known on every sample
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < CONTROLS; index = index + 1) begin
        after_samples[index] = after_samples[index] + 1;
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          after_unknown[index] = after_unknown[index] + 1;
          if (first_unknown[index] < 0.0)
            first_unknown[index] = $realtime;
        end
      end
    end

    for (index = 0; index < CONTROLS; index = index + 1)
      $display("RESET output %s reset_samples %0d reset_bad %0d after_samples %0d after_unknown %0d first_unknown_ns %0.3f last %b",
               names[index], reset_samples[index], reset_bad[index], after_samples[index],
               after_unknown[index], first_unknown[index], control[index]);
    for (index = 0; index < REGISTERS; index = index + 1) begin
      apb_read(register_address[index], read_data, read_error, read_done);
      $display("RESET register %03x done %b data %08x error %b", register_address[index], read_done,
               read_data, read_error);
    end
    $display("RESET done reset %0d settle %0d checked %0d clk cycles", RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);
    $finish;
  end

endmodule
