# ===========================================================================
# timing.tcl : every sign-off mode at SS and FF on a saved stage
# ===========================================================================
# TIMING_STAGE names the stage, as 3_place or 5_route.

source flow/settings.tcl
set stage $::env(TIMING_STAGE)
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
set ::scan_enable_free 0
set stage_modes {func mbist shift capture}
set stage_input $result_dir/$stage.odb
source flow/setup.tcl

if {[string match 5_* $stage] || [string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $report_dir/${stage}_timing.spef
    read_spef $report_dir/${stage}_timing.spef
} else {
    estimate_parasitics -placement
}
report_stage ${stage}_modes

foreach scene {SS mbist_SS} {
    report_checks -path_delay max -scenes $scene -group_path_count 200 -format end \
        > $report_dir/${stage}_${scene}_ends.txt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {fanout capacitance} \
        > $report_dir/${stage}_${scene}_paths.txt
}

# ---------------------------------------------------------------------------
# Paths into and out of the macros
# ---------------------------------------------------------------------------
# The functional paths at every macro pin keep 60 ps of setup slack after
# routing. The SRAM views are typical only, so these are estimates.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [$inst getName]
    }
}
set macros [get_cells $macro_names]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
        lappend macro_inputs $pin
    }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

set report [open $report_dir/${stage}_macro_paths.txt w]
foreach scene {SS mbist_SS} {
    with_output_to_variable into { report_checks -path_delay max -scenes $scene -to $macro_inputs -format end }
    with_output_to_variable from { report_checks -path_delay max -scenes $scene -through $macro_outputs -format end }
    puts $report "== $scene, into the macros\n$into\n== $scene, out of the macros\n$from"
}
close $report
