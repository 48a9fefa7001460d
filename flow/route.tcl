# ===========================================================================
# route.tcl : global and detailed routing
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $result_dir/4_cts.odb
source flow/setup.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals stay on M2 to M7. M8 and M9 hold the power grid alone.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints_again
report_stage 5_global
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_route {*}[hold_repair_options]
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 0
check_antennas -report_file $report_dir/route_antenna.rpt

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------
write_db  $result_dir/5_route.odb
write_def $result_dir/5_route.def

estimate_parasitics -global_routing
report_stage 5_route
