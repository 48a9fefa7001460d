# ===========================================================================
# eco.mk : commands of the team's tools for the ECO's new cells
# ===========================================================================
# Kept apart from tools.mk, whose content is an input of every released
# stage, so that the released databases are not rebuilt for it.

# Synthesis of the new cells: netlist, reports, threads, top module, RTL
SYNTH_ECO_RUN = gatesyn tools/synth_eco.tcl
