# ===========================================================================
# settings.tcl : outline, macro plan and clocks of the level ccc_m14
# ===========================================================================

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The context data of a way is one 256x128 macro, so the level has 14
# macros in place of 18.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_counts  {ctx_tag 4 ctx_data 4 stag_tag 2 stag_data 4}

set macro_lefs [lmap master $macro_masters { string cat $kit_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
foreach corner {SS TT FF} {
    set corner_libs($corner) [lsearch -all -inline -not -glob $corner_libs($corner) */fakeram*]
    lappend corner_libs($corner) {*}$macro_libs
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline, pins and M9 straps are those of ccc's released layout, so
# that the level takes ccc's slot in the NIC's floorplan.
set core_utilization 0.56
set die_aspect       2.0
set frozen_die       {261.36 130.68}

# Macro plan: north_block, north_block_ctx_west, north_block_read_down or
# south_row
set macro_plan north_block_ctx_west
if {[info exists ::env(MACRO_PLAN)]} {
    set macro_plan $::env(MACRO_PLAN)
}

# ---------------------------------------------------------------------------
# Placement and clock
# ---------------------------------------------------------------------------
# The placer places with its timing aim, as on ccc_sq (run r26).
set place_timing_aim 1

# Each macro clock gate takes its clock from a buffer of its own beside
# it, so that the wire to the tree net that gives the advance is driven
# by a buffer and not by the gate's clock pin load alone.
set macro_gate_buffer BUFx4_ASAP7_75t_L

# Channels between facing columns, in um: 540 pins face each other across
# a channel of the context data, 300 across the tags' channel.
set pin_channel 10.0
set tag_channel 8.0

# Macros back to back, and stacked, stand this far apart, since their
# pins and obstructions at a shared edge broke M1 to M4 spacing (run r34).
# The east strip carries the result pins above the block down to the logic.
set column_gap     0.54
set stack_gap      0.96
set east_strip_min 4.0
