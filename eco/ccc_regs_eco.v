// ===========================================================================
// ccc_regs_eco.v : release 1.5 cells added to the register file
// ===========================================================================

// The ECO's new logic, with ports on the nets of the routed database. The
// register file's flops drive only their inverted outputs there, so those
// inputs come inverted. The response flops take their released next state
// and the register file's new read data folded into it.
module ccc_regs_eco (
  input         clk,
  input         rst_n,
  input         test_enable,

  // Result port
  input         res_valid,
  input         res_ready,
  input  [3:0]  res_status,
  input  [23:0] res_conn_id,

  // Register file flops, inverted
  input         access_n,
  input         access_write_n,
  input  [11:0] access_addr_n,
  input  [31:0] access_wdata_n,

  // Response flops, next state before and after the change
  input  [31:0] response_data_d,
  input         response_error_d,
  output [31:0] response_data_next,
  output        response_error_next
);

  wire        access;
  wire        access_write;
  wire [11:0] access_addr;
  wire [31:0] access_wdata;
  wire        select_count;
  wire        select_log;
  wire        write_strobe;
  wire        reading;
  wire [15:0] reject_count;
  wire [31:0] reject_log;

  assign access       = ~access_n;
  assign access_write = ~access_write_n;
  assign access_addr  = ~access_addr_n;
  assign access_wdata = ~access_wdata_n;

  // Decode of the two new offsets
  assign select_count = access_addr == 12'h038;
  assign select_log   = access_addr == 12'h03c;
  assign write_strobe = access & access_write;
  assign reading      = access & ~access_write;

  ccc_reject u_reject (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_status  (res_status),
    .res_conn_id (res_conn_id),
    .write_count (write_strobe & select_count),
    .write_log   (write_strobe & select_log),
    .write_data  (access_wdata),
    .count       (reject_count),
    .log         (reject_log)
  );

  // The released read mux gives 0 and an error at both offsets, so the new
  // read data are ORed in and the error is cleared there.
  assign response_data_next  = response_data_d
                             | ({32{reading & select_count}} & {16'h0, reject_count})
                             | ({32{reading & select_log}} & reject_log);
  assign response_error_next = response_error_d & ~(access & (select_count | select_log));

endmodule
