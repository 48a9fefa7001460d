# ===========================================================================
# ccc_electrical.sdc : uncertainty, port drive and load, derates
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock uncertainty and propagation
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry twice
# the derate, and their setup and hold times grow by 10% at every corner.
# Each level reads the views of its own macros: ccc and ccc_sq have no
# fakeram_256x128, and ccc_m14 no fakeram_256x64.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views] == 0} {
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late  1.10 -cell_delay $views
    set_timing_derate -early 1.10 -cell_check $views
    set_timing_derate -late  1.10 -cell_check $views
}
