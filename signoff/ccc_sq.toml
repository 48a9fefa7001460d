# ===========================================================================
# ccc_sq.toml : sign-off configuration of ccc_sq
# ===========================================================================
include = ["signoff/ccc_sq.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_sq_bumps.toml"]
design  = "design_ccc.json"
patience = 3

[files]
synth = "build/ccc_sq/1_synth.v"
def   = "build/ccc_sq/6_final.def"
gds   = "build/ccc_sq/6_final.gds"

# Power and drop at the functional workload
[power]
mode = "func"

# ---------------------------------------------------------------------------
# Goals of the square derivative, beside the limits
# ---------------------------------------------------------------------------
# Standard-cell energy per cycle, as for release 1.3 of ccc
[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 8.82
