# ===========================================================================
# cts_repair.tcl : timing and hold repair on the clock tree
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $result_dir/4_1_tree.odb
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Repair at SS and FF in every mode
# ---------------------------------------------------------------------------
# Repair of slew and load runs in every mode, since a net that case
# analysis holds in one mode (a collar select, say) switches in another.
estimate_parasitics -placement
read_constraints_again
report_stage 4_tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $report_dir/cts_setup_ends.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format end > $report_dir/cts_hold_ends.txt
report_checks -path_delay min -scenes shift_FF -group_path_count 20 -format end > $report_dir/cts_shift_hold_ends.txt
source flow/hold_cells.tcl

write_db  $result_dir/4_cts.odb
write_def $result_dir/4_cts.def
