# ===========================================================================
# ccc.toml : sign-off configuration of ccc
# ===========================================================================
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_bumps.toml"]
design  = "design_ccc.json"
patience = 3

[files]
synth = "build/ccc/1_synth.v"
def   = "build/ccc/6_final.def"
gds   = "build/ccc/6_final.gds"


# Power and drop at the functional workload
[power]
mode = "func"

# ---------------------------------------------------------------------------
# Goals of release 1.3: the 1.0 GHz speed grade
# ---------------------------------------------------------------------------
# Main clock in function (the specification's longest is 1.176 ns)
[[goal]]
figure = "period_ns"
max = 1.0

# Power at the functional workload, TT, at the signed-off period
[[goal]]
figure = "power_mw"
max = 95.0

# Standard-cell energy per cycle: release 1.2's 7.5 mW at 1.176 ns
[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 8.82

# Standard-cell area: release 1.2's 9,478.1 um2 plus 5%
[[goal]]
figure = "cell_area_um2"
max = 9950.0
