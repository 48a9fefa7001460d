# ===========================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ===========================================================================
# VIEW_CORNER is SS, TT or FF. The SS session also writes the abstract,
# the netlist, the parasitics and the constraints.

source flow/settings.tcl
set corner   $::env(VIEW_CORNER)
set view_dir $result_dir/views
file mkdir $view_dir $view_dir/constraints

# ---------------------------------------------------------------------------
# Constraints without the port drivers
# ---------------------------------------------------------------------------
# The timing model would count the driving cell into every arc, so the
# views are timed from a copy of the constraints without it.
foreach source [glob constraints/*.sdc] {
    set input [open $source]
    set text [read $input]
    close $input
    set output [open $view_dir/constraints/[file tail $source] w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $output $line
        }
    }
    close $output
}

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $view_dir/constraints/[file tail $sdc_file]
source $kit_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [concat $tap_master $fill_cells] $view_dir/$design.v
    write_sdc -no_timestamp $view_dir/$design.sdc
}
