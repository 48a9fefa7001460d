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
# gains the three new clock gates (u_regs.u_reject.*_gate), each beside a
# leaf buffer of the free tree and fed by that buffer's input net, the 74
# new flops below them and the take flop on a free leaf; they are listed
# under except for that reason. The clock gates of the STag data macros
# read 67 ps of clock slew at TT at the end of a 161 um tree net, above
# the 60 ps limit, and each takes its clock through a buffer of its own
# beside it (eco_clock_buffer_*). The new scan links of this level need no
# lockup latch since the new gates stand in the tree.
[frozen]
start  = "build/ccc/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_reject.*", "eco_gate_buffer_*", "eco_clock_buffer_*",
          "u_mem_array.u_stag_data0.u_macro_gate.u_icg", "u_mem_array.u_stag_data1.u_macro_gate.u_icg"]
reason = "the new clock gates and flops of the count and log join the clock tree; the STag data macro gates, above 60 ps of clock slew at TT, take their clock through buffers of their own"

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
