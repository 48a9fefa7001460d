# ===========================================================================
# finish.tcl : netlist, parasitics and timing of the ECO database
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func shift capture}
set stage_input $result_dir/6_final.odb
source flow/setup.tcl

write_verilog -remove_cells [concat $tap_master $fill_cells] $result_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
report_stage 6_final
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $report_dir/final_setup_ends.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format end > $report_dir/final_hold_ends.txt

# Paths through the new logic
set wrap_pins {}
foreach net {eco_wrap_d eco_wrap_n eco_wrap_or_wr_bad eco_wrap_and_wr_ok} {
    lappend wrap_pins {*}[get_pins -of_objects [get_nets $net] -filter "direction == input"]
}
set report [open $report_dir/eco_paths.txt w]
foreach scene [get_scenes] {
    set name [$scene name]
    set delay [expr {[string match *SS $name] ? "max" : "min"}]
    with_output_to_variable paths {
        report_checks -path_delay $delay -scenes $name -through $wrap_pins -group_path_count 2 -fields {fanout capacitance}
    }
    puts $report "== $name $delay, through the wrap logic\n$paths"
}
close $report
