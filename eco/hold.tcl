# ===========================================================================
# hold.tcl : ECO stage 6, hold repair on the routed database
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $::env(ECO_DIR)/7_5_route.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_5_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
# The repair stage timed the new nets on placement estimates, and a few
# scan links and capture inputs miss hold once they are routed.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/7_5_route.spef
read_spef $eco_dir/7_5_route.spef
read_constraints_again
report_stage 7_5_route

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------
# Released cells keep their sizes, and the clock, reset and scan enable
# trees stay as they are. A hold cell may go on any other net that misses.
foreach inst [$block getInsts] {
    if {![dict exists $eco_new [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach name [read_names $eco_dir/eco_held.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_route {*}[hold_repair_options]
set_dont_use $hold_cells

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        add_new_cell $inst
        lappend added $inst
    }
}
puts "eco hold: [llength $added] hold cells added"
place_new_cells

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Routing of the nets that the hold cells split
# ---------------------------------------------------------------------------
global_route -start_incremental
set rerouted 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        touched $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $iterm disconnect
        $iterm connect $net
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_hold_congestion.rpt
puts "eco hold: $rerouted pins on nets routed again"
detailed_route -output_drc $report_dir/eco_hold_drc.rpt -droute_end_iter $route_iterations -verbose 0
check_antennas -report_file $report_dir/eco_hold_antenna.rpt

save_lists 7_6_hold
write_db $eco_dir/7_6_hold.odb
