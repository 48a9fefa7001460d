# ===========================================================================
# timing_model_bad.tcl : timing models that the check must fail
# ===========================================================================
# CHECK_CORNER names the corner, CHECK_MODE the mode and CHECK_MODEL the
# model to write.

source flow/settings.tcl
source flow/model_derates.tcl
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set model  $::env(CHECK_MODEL)

foreach lib $corner_libs($corner) {
    read_liberty $lib
}
set ::clock_tree_built 1
set ::scan_enable_free 0

# func: the database after the clock tree with placement parasitics, as a
# model written early for the NIC's first floorplan would be, with the
# derates of the views. shift: the routed database, with its delay arcs
# left as the writer gives them, without derates.
if {$mode eq "func"} {
    read_db $result_dir/4_cts.odb
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    read_sdc $result_dir/view_constraints/${design}_func.sdc
} else {
    set spef $result_dir/views/${design}_$corner.spef
    read_db $result_dir/6_final.odb
    read_spef $spef
    read_sdc $result_dir/view_constraints/${design}_shift.sdc
    read_spef $spef
}
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $design $model

if {$mode eq "func"} {
    lassign [sdc_global_derates $result_dir/view_constraints/${design}_electrical.sdc] late early
    derate_timing_model $model $late $early
}
