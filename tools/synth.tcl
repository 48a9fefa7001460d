# ===========================================================================
# synth.tcl : gatesyn synthesis of ccc at the slow corner
# ===========================================================================
# gatesyn tools/synth.tcl NETLIST STAGES REPORTS THREADS RTL...

lassign $argv netlist stages reports threads
set rtl_files [lrange $argv 4 end]

source flow/settings.tcl
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries at SS
# ---------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macros come last.
read_liberty {*}$corner_libs(SS)
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use -quiet $dont_use_cells
set_dont_use -unless_named {ICG* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $threads

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their polarity and stay one for one with the RTL, so that
# the reference flow and the equivalence proof pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Macro definitions of the level's design list, if it gives any
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach definition $::env(SYNTH_DEFINES) {
        lappend define_args -define $definition
    }
}
read_rtl -top $design -language 1800-2017 {*}$define_args {*}$rtl_files
link_design $design

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/ccc_func.sdc

# Synthesis margin: placement adds 150 to 300 ps to the adders and compare
# chains that synthesis sizes to its own wire estimate, so synthesis maps
# against 200 ps more setup uncertainty than the specification's 35 ps.
set_clock_uncertainty -setup 235 [get_clocks clk]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort medium -stages $stages

report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt

write_netlist $netlist
