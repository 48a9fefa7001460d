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
