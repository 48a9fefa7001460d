# ===========================================================================
# settings.tcl : outline of the level ccc
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization 0.56
set die_aspect       2.0

# Die width and height in um, fixed at RTL freeze. Later netlists keep the
# outline and move only the utilization. While empty, the outline follows
# from the synthesized area.
set frozen_die {261.36 130.68}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Each macro clock gate takes its clock from a buffer of its own at the
# tree buffer that gives its advance. The wire to the gate beside its
# macro then hangs on that buffer, and the leaf net stays short: hung on
# the leaf, it put the leaf's other gates above 60 ps at TT.
set macro_gate_buffer       BUFx12_ASAP7_75t_L
set macro_gate_buffer_place tree
