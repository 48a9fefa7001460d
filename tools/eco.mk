# ===========================================================================
# eco.mk : commands of the team's tools for the ECO's new cells
# ===========================================================================
# The Makefile of commit 81b13a8 includes this file, and eco/eco.mk holds
# the targets of that Makefile that use it.

# Synthesis of the new cells: netlist, reports, threads, top module, RTL
SYNTH_ECO_RUN = gatesyn tools/synth_eco.tcl
