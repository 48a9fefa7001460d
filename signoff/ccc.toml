# ===========================================================================
# ccc.toml : sign-off configuration of ccc
# ===========================================================================
include = "signoff/ccc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ccc/1_synth.v"
def   = "build/ccc/6_final.def"
gds   = "build/ccc/6_final.gds"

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

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.write*", "u_apb_bridge.address*", "u_apb_bridge.write_data*", "u_regs.response_data*", "u_regs.response_error*"]
reason = "held while the handshake is in flight, and captured only on the synchronized request or acknowledge"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
mode = "func"
