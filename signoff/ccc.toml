# ===========================================================================
# ccc.toml : sign-off configuration of ccc
# ===========================================================================
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ccc/1_synth.v"
def   = "build/ccc/6_final.def"
gds   = "build/ccc/6_final.gds"


# Power and drop at the functional workload
[power]
mode = "func"

# ---------------------------------------------------------------------------
# Goals of release 1.2: power and area at the targets of release 1.0
# ---------------------------------------------------------------------------
# Power at the functional workload, TT (release 1.0: 114.99 mW, run r12)
[[goal]]
figure = "power_mw"
max = 95.0

# Standard-cell power, macros left out (release 1.0: 8.3 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.5

# Standard-cell area no larger than release 1.0's, the clock gates in
[[goal]]
figure = "cell_area_um2"
max = 9498.6
