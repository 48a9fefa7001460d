# ===========================================================================
# finish.tcl : ECO stage 6, fill, final netlist and parasitics
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set stage_input $::env(ECO_DIR)/7_5_route.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_5_route

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
save_lists 6_final
write_db  $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $result_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
read_constraints_again
report_stage 6_final
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $report_dir/final_setup_ends.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format end > $report_dir/final_hold_ends.txt
report_checks -path_delay max -scenes SS -through [get_pins -of_objects [get_cells u_regs.u_reject.*]] \
    -group_path_count 10 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -scenes FF -through [get_pins -of_objects [get_cells u_regs.u_reject.*]] \
    -group_path_count 10 > $report_dir/eco_hold_paths.txt
