# ===========================================================================
# path_classes.tcl : every setup endpoint under a slack bound, as JSON
# ===========================================================================
# CLASS_DB names a placed or routed database, CLASS_SPEF its extracted
# parasitics (routed only), CLASS_OUT the folder for the reports and
# CLASS_SLACK the bound in ps. Each mode's SDC is read as committed, so the
# clock period is the one in constraints/. scripts/path_classes.py sorts
# the endpoints into classes.

source flow/settings.tcl
set ::clock_tree_built [expr {![info exists ::env(CLASS_IDEAL)] || !$::env(CLASS_IDEAL)}]
set ::scan_enable_free 0
set stage_modes {func mbist}
set stage_input $::env(CLASS_DB)
set report_dir $::env(CLASS_OUT)
source flow/setup.tcl

if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
    set parasitics "extracted: $::env(CLASS_SPEF)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_constraints_again
set bound $::env(CLASS_SLACK)

set summary [open $report_dir/summary.txt w]
puts $summary "database $::env(CLASS_DB)"
puts $summary "parasitics $parasitics"
puts $summary "bound_ps $bound"
foreach scene {SS mbist_SS} {
    report_checks -path_delay max -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $bound -format json \
        > $report_dir/${scene}_paths.json
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        puts $summary "worst $scene [get_property $path slack] [get_full_name [get_property $path endpoint]]"
    }
}
close $summary
