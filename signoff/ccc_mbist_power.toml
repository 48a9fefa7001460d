# ===========================================================================
# ccc_mbist_power.toml : power and static drop of ccc in memory BIST
# ===========================================================================
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml"]
design  = "design.json"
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
# test_bist_start. The bench prints the start at cycle 36,366 and done
# 6,592 cycles later, and March C- is the last 5,126 of them, so it runs
# from about cycle 37,832 to 42,958 at 1.176 ns a cycle. The window keeps a
# few cycles inside both ends. Check it against the bench log after any
# change to the run or to the BIST.
from_ns  = 44520
to_ns    = 50500
