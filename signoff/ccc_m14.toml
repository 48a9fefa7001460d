# ===========================================================================
# ccc_m14.toml : sign-off configuration of ccc_m14
# ===========================================================================
include = ["signoff/ccc_m14.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ccc_m14/1_synth.v"
def   = "build/ccc_m14/6_final.def"
gds   = "build/ccc_m14/6_final.gds"

# Power and drop at the functional workload
[power]
mode = "func"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ---------------------------------------------------------------------------
# The slot of ccc
# ---------------------------------------------------------------------------
# The derivative drops into the NIC's floorplan in place of ccc, so its
# outline, pins and M9 supply straps are those of ccc's released layout.
[frozen]
start  = "build/ccc/6_final.def"
keep   = ["pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the derivative takes the slot of ccc in the NIC's floorplan, with its pins and the M9 straps that the NIC's bumps land on"

# ---------------------------------------------------------------------------
# Goals of release 1.3 of ccc, beside the limits
# ---------------------------------------------------------------------------
# Standard-cell energy per cycle: release 1.2's 7.5 mW at 1.176 ns
[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 8.82
