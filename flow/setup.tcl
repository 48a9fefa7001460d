# ===========================================================================
# setup.tcl : libraries, corners, design and constraints
# ===========================================================================
# The stage script sources the settings and sets stage_input (netlist or
# database) and stage_modes first, and clock_tree_built once the tree
# stands.

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# In layout the functional mode leaves scan_en free, so its hold repair
# covers the shift paths too. The test modes add the paths between the APB
# domain and the core, which are one clock there.
if {![info exists ::scan_enable_free]} {
    set ::scan_enable_free 1
}
set_mode func
read_sdc $sdc_file
foreach mode [lrange $stage_modes 1 end] {
    read_sdc -mode $mode constraints/ccc_$mode.sdc
    foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
}
set_mode func

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick when they are read. Read before any
# parasitics, they picked a register 17 ps ahead of the one that sign-off
# picks, and the descriptor inputs missed hold by 3 ps there (run r20a).
# A stage therefore reads them again once its parasitics stand.
proc read_constraints_again {} {
    global sdc_file stage_modes
    set_mode func
    read_sdc $sdc_file
    foreach mode [lrange $stage_modes 1 end] {
        read_sdc -mode $mode constraints/ccc_$mode.sdc
    }
    set_mode func
}

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Options of the router's own reach the layout scripts through a hook file
# that ROUTER_HOOKS names. Without it they run with OpenROAD's alone.
proc hold_repair_options {} {
    return {}
}
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}

file mkdir $report_dir
source flow/report.tcl
