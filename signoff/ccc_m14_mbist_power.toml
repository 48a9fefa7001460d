# ===========================================================================
# ccc_m14_mbist_power.toml : power and static drop of ccc_m14 in memory BIST
# ===========================================================================
include = ["signoff/ccc_m14.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/ccc_m14/1_synth.v"
def   = "build/ccc_m14/6_final.def"
gds   = "build/ccc_m14/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Power and drop while all four BIST groups run together
[power]
mode     = "mbist"
workload = "test=mbist,seed=1"
# The window is March C- of all four groups after their start from
# test_bist_start. At 1.0 ns the sign-off bench prints the start at cycle
# 45,346 and done 6,622 cycles later, and March C- is the last 5,126 of
# them, so it runs from about cycle 46,840 to 51,968 at 1.0 ns a cycle.
# The window keeps a few cycles inside both ends. Check it against the
# bench log after any change to the run, to the BIST or to the clock.
from_ns  = 46890
to_ns    = 51940
