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
# The window is the start of every group from test_bist_start, flush and
# March C-, cycles 36,366 to 42,958 of the run at 1.176 ns a cycle, less a
# few cycles at each end. The bench prints the cycle of each phase, so check these two
# times against its log after any change to the run or to the BIST.
from_ns  = 42800
to_ns    = 50500
