# ===========================================================================
# eco.tcl : scripted change on the routed database
# ===========================================================================
# ECO_SCRIPT names the edit, which lists the nets it touches in eco_nets.

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $result_dir/6_final.odb
source flow/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Edit between incremental global routes
# ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set eco_nets {}
source $::env(ECO_SCRIPT)
detailed_placement

# Wires of every touched net are rebuilt from new guides.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 0

# ---------------------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db  $result_dir/7_eco.odb
write_def $result_dir/7_eco.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $result_dir/7_eco.v

estimate_parasitics -global_routing
report_stage 7_eco
