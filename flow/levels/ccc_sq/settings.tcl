# ===========================================================================
# settings.tcl : outline, macro plan and pins of the level ccc_sq
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# A square of 178.2 um gives 60.0% starting utilization of release 1.3's
# synthesized cells (7,606 um2) and the macros (10,533.6 um2) on a core of
# 173.88 um, 322 row pairs and 3,220 sites.
set core_utilization 0.60
set die_aspect       1.0
set frozen_die       {178.2 178.2}

# Macro plan: rows3_north, rows3_south or rows2_north
set macro_plan rows2_north
if {[info exists ::env(MACRO_PLAN)]} {
    set macro_plan $::env(MACRO_PLAN)
}

# Rows of standard cells between the macros and an edge that carries
# pins, and between stacked macro rows, in um (whole row heights)
set edge_strip 8.64
set row_gap    4.32

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# At an offset of 2.0 um the last VSS straps of M8 and M9 stood 1 um past
# the core's north and east edges, and the M9 straps of the two nets ended
# at different heights. At 1.0 um both nets end inside the core.
set strap_m8    {width 2.000 spacing 1.125 pitch 6.25 offset 1.000}
set strap_m9    {width 2.000 spacing 1.125 pitch 6.25 offset 1.000}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The placer places with its timing aim, the port nets and the scan_en
# tree held from its repair (run r26).
set place_timing_aim 1

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Each macro clock gate takes its clock from a buffer of its own at the
# tree buffer that gives its advance. The wire to the gate beside its
# macro then hangs on that buffer, and the leaf net stays short: hung on
# the leaf, it put the leaf's other gates above 60 ps at TT.
set macro_gate_buffer       BUFx12_ASAP7_75t_L
set macro_gate_buffer_place tree
