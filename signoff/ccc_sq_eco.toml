# ===========================================================================
# ccc_sq_eco.toml : sign-off of the release 1.5 ECO of ccc_sq
# ===========================================================================
# The release 1.4 layout of ccc_sq with the rejected-result count and log added by
# the ECO stages. The RTL and bench are the released sources with the
# patches in eco/, and the synthesized netlist is that of the patched RTL.
include = ["signoff/ccc_sq.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_sq_bumps.toml"]
name    = "ccc_sq-eco"
design  = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def   = "build/ccc_sq_eco/6_final.def"
gds   = "build/ccc_sq_eco/6_final.gds"

# Power and drop at the functional workload
[power]
mode = "func"

# ---------------------------------------------------------------------------
# What the change may touch
# ---------------------------------------------------------------------------
# Every released cell stays where it is, and the outline and pins are the
# released ones. Filler is taken out for the new cells and put back after
# routing, which the comparison does not count as a change. The clock tree
# gains the three new clock gates (u_regs.u_reject.*_gate), each beside a
# leaf buffer of the free tree and fed by that buffer's input net, the 74
# new flops below them and the take flop on a free leaf; they are listed
# under except for that reason. The new scan links of this
# level need no lockup latch.
[frozen]
start  = "build/ccc_sq/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_reject.*", "eco_gate_buffer_*"]
reason = "the new clock gates and flops of the count and log join the clock tree"

# ---------------------------------------------------------------------------
# Goals of the released level (release 1.4), beside its limits
# ---------------------------------------------------------------------------
[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 8.82

# ---------------------------------------------------------------------------
# Figures of the change
# ---------------------------------------------------------------------------
# No released cell moves or changes size. The cells added and the nets
# routed again are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
