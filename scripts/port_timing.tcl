# ===========================================================================
# port_timing.tcl : worst slack of each port group inside the block
# ===========================================================================
# CHECK_DB names the routed database and CHECK_SPEF its extracted
# parasitics. Setup is read at SS and hold at FF, in func, with the port
# budgets of the constraints.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func}
set stage_input $::env(CHECK_DB)
source flow/setup.tcl
# Extracted parasitics where CHECK_SPEF names them, else the estimate
# from global routing, for layouts of a study that are not finished
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -global_routing
}
read_constraints_again

puts [format "%-11s %-7s %-6s %9s  %s" group dir check "slack ps" "worst path"]
foreach {group pattern} {descriptor desc_* result res_* axi m_axi_* apb apb_* test {test_* scan_*}} {
    foreach dir {input output} {
        set ports [get_ports -quiet -filter "direction == $dir" $pattern]
        if {[llength $ports] == 0} continue
        foreach {check scene} {setup SS hold FF} {
            set kind [expr {$check eq "setup" ? "max" : "min"}]
            if {$dir eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $kind -scenes $scene -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $kind -scenes $scene -group_path_count 1]
            }
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                                   [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$worst eq {}} {
                puts "FAIL port_timing $group $dir has no $check path"
                exit 1
            }
            puts [format "%-11s %-7s %-6s %9.1f  %s -> %s" $group $dir $check {*}$worst]
        }
    }
}
