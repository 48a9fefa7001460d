# ===========================================================================
# ccc_eco.toml : sign-off of release 1.1, the wrap-status ECO of ccc
# ===========================================================================
# The 1.0 layout with one spare cluster rewired in metal. The RTL and bench
# are the 1.0 sources with the patches in eco/, the synthesized netlist is
# theirs, and everything else is the 1.0 configuration.
include = ["signoff/ccc.limits.toml", "signoff/ccc_common.toml"]
name    = "ccc-eco"
design  = "eco/design.json"
patience = 3

[files]
synth = "build/ccc_eco/1_synth.v"
def   = "build/ccc_eco/6_final.def"
gds   = "build/ccc_eco/6_final.gds"

# ---------------------------------------------------------------------------
# What the change may touch
# ---------------------------------------------------------------------------
# Every cell, fill included, stays where the 1.0 layout has it, and the
# touched nets are routed on M2 to M4 with every other wire held, so M5 to
# M9 and the vias between them keep the 1.0 shapes.
[frozen]
start  = "build/ccc/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells rewired on M1 to M4 and their vias"

# ---------------------------------------------------------------------------
# Targets of the change
# ---------------------------------------------------------------------------
# Nine nets: the four new ones of the wrap register and gate, the three
# nets that gain a spare input (carry flop output, C1 clock leaf, bounds
# gate output), the C1 wr_bad flag that moves from the check gate to the
# spare gate, and the cluster's tie net that lets go of seven inputs.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 9
