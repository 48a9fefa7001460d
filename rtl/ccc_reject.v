// ===========================================================================
// ccc_reject.v : count and log of rejected results
// ===========================================================================

module ccc_reject (
  input         clk,
  input         rst_n,
  input         test_enable,

  // Result port
  input         res_valid,
  input         res_ready,
  input  [3:0]  res_status,
  input  [23:0] res_conn_id,

  // Register writes
  input         write_count,
  input         write_log,
  input  [31:0] write_data,

  // Register values
  output [15:0] count,
  output [31:0] log
);

  // res_ready comes late in the cycle, so it only sets the take flop. The
  // count and log follow one cycle later from the captured result.
  wire        taken_clk;
  wire        count_clk;
  wire        log_clk;
  wire        rejected;
  wire [15:0] written;
  wire [16:0] left;
  wire [16:0] sum;

  reg         taken;
  reg  [3:0]  taken_status;
  reg  [23:0] taken_conn_id;
  reg  [15:0] reject_count;
  reg         log_valid;
  reg  [3:0]  log_status;
  reg  [23:0] log_conn_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= res_valid & res_ready;
    end
  end

  ccc_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gclk        (taken_clk)
  );

  always @(posedge taken_clk) begin
    taken_status  <= res_status;
    taken_conn_id <= res_conn_id;
  end

  assign rejected = taken & (taken_status >= 4'd2) & (taken_status <= 4'd7);

  // ---------------------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------------------

  // A write takes back what software read, never below 0, and a rejection
  // of the same cycle is added after it, so that none is lost.
  assign written = write_count ? write_data[15:0] : 16'h0;
  assign left    = {1'b0, reject_count} - {1'b0, written};
  assign sum     = (left[16] ? 17'h0 : left) + {16'h0, rejected};

  ccc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rejected | write_count | ~rst_n),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      reject_count <= 16'h0;
    end else if (sum[16]) begin
      reject_count <= 16'hffff;
    end else begin
      reject_count <= sum[15:0];
    end
  end

  assign count = reject_count;

  // ---------------------------------------------------------------------------
  // Log
  // ---------------------------------------------------------------------------

  // A write clears the log only when it carries what was read, so a
  // rejection logged after the read survives the write-back.
  assign log = {log_valid, 3'h0, log_status, log_conn_id};

  ccc_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (rejected | write_log | ~rst_n),
    .test_enable (test_enable),
    .gclk        (log_clk)
  );

  always @(posedge log_clk) begin
    if (!rst_n) begin
      log_valid   <= 1'b0;
      log_status  <= 4'h0;
      log_conn_id <= 24'h0;
    end else if (rejected) begin
      log_valid   <= 1'b1;
      log_status  <= taken_status;
      log_conn_id <= taken_conn_id;
    end else if (write_data == log) begin
      log_valid   <= 1'b0;
      log_status  <= 4'h0;
      log_conn_id <= 24'h0;
    end
  end

endmodule
