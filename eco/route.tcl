# ===========================================================================
# route.tcl : ECO stage 5, routing of the touched nets
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $::env(ECO_DIR)/7_4_repair.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_4_repair

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route of the touched nets
# ---------------------------------------------------------------------------
# A net is routed again when a pin joined or left it. Its old wires go,
# and one pin is joined anew so that the incremental router sees it.
global_route -start_incremental
set rerouted 0
dict for {name dummy} $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco route: $rerouted nets routed again"

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 0
check_antennas -report_file $report_dir/eco_antenna.rpt

save_lists 7_5_route
write_db $eco_dir/7_5_route.odb
