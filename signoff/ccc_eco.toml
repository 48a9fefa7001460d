# ===========================================================================
# ccc_eco.toml : sign-off of the release 1.5 ECO of ccc
# ===========================================================================
# The release 1.3 layout of ccc with the rejected-result count and log added by
# the ECO stages. The RTL and bench are the released sources with the
# patches in eco/, and the synthesized netlist is that of the patched RTL.
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml", "signoff/ccc_bumps.toml"]
name    = "ccc-eco"
design  = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def   = "build/ccc_eco/6_final.def"
gds   = "build/ccc_eco/6_final.gds"

# Power and drop at the functional workload
[power]
mode = "func"

# ---------------------------------------------------------------------------
# What the change may touch
# ---------------------------------------------------------------------------
# Every released cell stays where it is, and the outline and pins are the
# released ones. Filler is taken out for the new cells and put back after
# routing, which the comparison does not count as a change. The clock tree
# gains the three new clock gates (u_regs.u_reject.*_gate) on a free leaf
# of the register file and the 74 new flops below them and on that leaf;
# they are listed under except for that reason. One new scan link of this
# level passes through a lockup latch on its launching leaf
# (eco_scan_lockup_0), which joins the tree too.
[frozen]
start  = "build/ccc/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_reject.*", "eco_scan_lockup_*"]
reason = "the new clock gates and flops of the count and log, and the lockup latch of a new scan link, join the clock tree"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["eco_scan_lockup_*"]
reason = "the scan lockup latch of a new scan link, open while the launching clock is low, as the released lockup latches are"

# ---------------------------------------------------------------------------
# Goals of the released level (release 1.3, the 1.0 GHz speed grade)
# ---------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 8.82

[[goal]]
figure = "cell_area_um2"
max = 9950.0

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
