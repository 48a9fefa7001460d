# ===========================================================================
# ccc_common.toml : modes, macros and crossings of both levels
# ===========================================================================
# Shared by the sign-off of both levels (ccc.toml, ccc_sq.toml) and the
# power and drop of their BIST runs. Each names its own power mode, and
# each level's feed points stand in a file of their own.

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ccc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccc_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ccc_mbist.sdc"]

# Scan capture: test_mode 1 puts both domains on clk, so the paths between
# the core and the APB bridge are timed here and nowhere else, and so is
# scan_en, left free, to every SE pin.
[[mode]]
name = "capture"
sdc  = ["constraints/ccc_capture.sdc"]

[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name       = ["apb_*"]
modes      = ["capture"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["*"]
modes      = ["capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Scan inserted in layout
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "mbist"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["test_bist_start"]
reason = "an outside pin, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request*", "u_regs.ack*", "u_core_reset_sync.*"]
reason = "request and acknowledge of the APB handshake, and the core's reset state seen by the bridge"

# No scan chain of this layout ends on an APB bridge register
# (reports/scan_chains.txt), so no pclk register drives scan_out.

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.write*", "u_apb_bridge.address*", "u_apb_bridge.write_data*", "u_regs.response_data*", "u_regs.response_error*"]
reason = "held while the handshake is in flight, and captured only on the synchronized request or acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every transfer is a single 16-byte INCR beat with all strobes, as the interface specification fixes"

[[allow]]
what   = "constant_output"
names  = ["res_data[31]", "res_data[232]", "res_data[233]", "res_data[234]", "res_data[235]", "res_data[236]", "res_data[237]", "res_data[238]", "res_data[239]", "res_data[240]", "res_data[241]", "res_data[242]", "res_data[243]", "res_data[244]", "res_data[245]", "res_data[246]", "res_data[247]", "res_data[248]", "res_data[249]", "res_data[250]", "res_data[251]", "res_data[252]", "res_data[253]", "res_data[254]", "res_data[255]"]
reason = "reserved bits of the result word are 0, as the interface specification fixes"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_wdata[57]", "m_axi_wdata[58]", "m_axi_wdata[59]", "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[121]", "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]"]
reason = "context and STag entries are 16-byte aligned, writes use IDs 0 and 1 and reads IDs 0 to 3, and bits 63:57 and 127:121 of a written beat are 0"

[[allow]]
what   = "unread_input"
names  = ["desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]"]
reason = "reserved descriptor bits"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason = "single-beat reads always end at once; writes use IDs 0 and 1 and reads IDs 0 to 3, so the upper ID bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "bits 63:57 and 127:121 of a context or STag beat are ignored on a read"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, on the links between the APB and core clock branches"
