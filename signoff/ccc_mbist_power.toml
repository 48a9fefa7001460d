# ===========================================================================
# ccc_mbist_power.toml : power and static drop of ccc in memory BIST
# ===========================================================================
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_bumps.toml"]
design  = "design_ccc.json"
patience = 3

[files]
synth = "build/ccc/1_synth.v"
def   = "build/ccc/6_final.def"
gds   = "build/ccc/6_final.gds"


# Power and drop while all four BIST groups run together
[power]
mode     = "mbist"
workload = "test=mbist,seed=1"
# The window is March C- of all four groups after their start from
# test_bist_start. At 1.0 ns the sign-off bench prints the start at cycle
# 36,466 and done 6,664 cycles later, and March C- is the last 5,126 of
# them, so it runs from about cycle 38,004 to 43,130 at 1.0 ns a cycle.
# The window keeps a few cycles inside both ends. Check it against the
# bench log after any change to the run, to the BIST or to the clock.
from_ns  = 38050
to_ns    = 43100
