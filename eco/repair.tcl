# ===========================================================================
# repair.tcl : ECO stage 4, timing of the new paths
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $::env(ECO_DIR)/7_3_scan.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_3_scan
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The released nets keep their extracted parasitics and the new ones get
# estimates from placement. A released net that gained pins keeps its old
# wires here, which the route stage rebuilds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
read_constraints_again
report_stage 7_3_scan

# ---------------------------------------------------------------------------
# Repair of the new nets alone
# ---------------------------------------------------------------------------
# Released cells keep their sizes. Repair may buffer the new nets and the
# released nets that gained or lost a pin, but not the clock, reset and
# scan enable trees.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $eco_new [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held {}
foreach name [read_names $eco_dir/eco_held.txt] {
    dict set held $name 1
}
set free_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $eco_touched $name] && ![dict exists $held $name]} {
        incr free_nets
    } else {
        $net setDoNotTouch 1
    }
}
puts "eco repair: $free_nets nets open to repair"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        add_new_cell $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touched [$iterm getNet]
            }
        }
        incr added
    }
}
puts "eco repair: $added cells added"
place_new_cells

# The hold on released cells and nets is for this stage alone
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
read_constraints_again
report_stage 7_4_repair
report_checks -path_delay max -scenes SS -through [get_pins -of_objects [get_cells u_regs.u_reject.*]] \
    -group_path_count 10 -format end > $report_dir/eco_setup_new.txt
report_checks -path_delay min -scenes FF -through [get_pins -of_objects [get_cells u_regs.u_reject.*]] \
    -group_path_count 10 -format end > $report_dir/eco_hold_new.txt

save_lists 7_4_repair
write_db $eco_dir/7_4_repair.odb
