# ===========================================================================
# hold_trace.tcl : hold-repaired endpoints timed on one saved stage
# ===========================================================================
# HOLD_TRACE_VIEW picks the database and the parasitics:
#   final  6_final.odb: lists the endpoints behind hold cells, then times
#          them on placement estimates, global routes and the final SPEF,
#          and times the worst setup path into each macro at SS
#   route  4_cts.odb on placement estimates and on global routes
#   tree   4_1_tree.odb on placement estimates
# Each timing is a JSON report of the worst hold path through every
# endpoint, one file per scene, read by hold_trace.py.

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func shift capture}
set result_dir $::env(HOLD_TRACE_BUILD)
set view       $::env(HOLD_TRACE_VIEW)
set trace_dir  $result_dir/reports/hold_trace
set databases  {final 6_final route 4_cts tree 4_1_tree}
if {![dict exists $databases $view]} {
    error "hold trace: no view $view"
}
set stage_input $result_dir/[dict get $databases $view].odb
if {![file exists $stage_input]} {
    error "hold trace: no database $stage_input"
}
set report_dir $trace_dir/scratch
source flow/setup.tcl
file mkdir $trace_dir

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set hold_scenes {FF shift_FF SS shift_SS}

proc sta_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold_cell {inst} {
    string match hold* [$inst getName]
}

proc endpoint_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    if {[$master isSequential]} {
        return register
    }
    return logic
}

# Hold cells between an input pin and the first driver that is not one
proc hold_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![is_hold_cell $driver]} break
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# ---------------------------------------------------------------------------
# Endpoint list, from the final database
# ---------------------------------------------------------------------------
set endpoint_file $trace_dir/endpoints.txt
if {$view eq "final"} {
    set seen {}
    set output [open $endpoint_file w]
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} continue
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_hold_cell $load]} {
                    lappend nets [[$load findITerm Y] getNet]
                    continue
                }
                set name [sta_pin_name $iterm]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                puts $output "$name [endpoint_kind $iterm] [join [hold_chain $iterm] ,]"
            }
        }
    }
    close $output
    if {[dict size $seen] == 0} {
        error "hold trace: no hold cells in $stage_input"
    }
}

if {![file exists $endpoint_file]} {
    error "hold trace: no endpoint list $endpoint_file, run the final view first"
}
set endpoints {}
set input [open $endpoint_file]
while {[gets $input line] >= 0} {
    lappend endpoints [lindex $line 0]
}
close $input

# Hold cells standing on the tree stage's database
if {$view eq "route"} {
    set output [open $trace_dir/tree_cells.txt w]
    foreach inst [$block getInsts] {
        if {[is_hold_cell $inst]} {
            puts $output [$inst getName]
        }
    }
    close $output
}

# ---------------------------------------------------------------------------
# Worst hold path through each endpoint
# ---------------------------------------------------------------------------
# An endpoint that the stage lacks (logic rebuilt by a later repair) is
# listed in missing_*.txt, so that the tables count it.
proc trace_paths {label scenes check} {
    global trace_dir endpoints
    set missing [open $trace_dir/missing_${label}.txt w]
    foreach scene $scenes {
        set file $trace_dir/${label}_${scene}.json
        file delete $file
        foreach name $endpoints {
            set pin [get_pins -quiet [string map {\\ \\\\} $name]]
            if {[llength $pin] == 0} {
                puts $missing "$scene $name"
                continue
            }
            report_checks -path_delay $check -scenes $scene -through $pin \
                -format json >> $file
        }
    }
    close $missing
}

if {$view eq "tree"} {
    estimate_parasitics -placement
    trace_paths tree_place $hold_scenes min
}

if {$view eq "route"} {
    estimate_parasitics -placement
    trace_paths route_place $hold_scenes min
    foreach {layer adjustment} $route_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $report_dir/route_congestion.rpt
    estimate_parasitics -global_routing
    trace_paths route_global $hold_scenes min
}

if {$view eq "final"} {
    estimate_parasitics -placement
    trace_paths final_place $hold_scenes min
    foreach {layer adjustment} $route_adjust {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $report_dir/route_congestion.rpt
    estimate_parasitics -global_routing
    trace_paths final_global $hold_scenes min
    read_spef $result_dir/6_final.spef
    trace_paths final_spef $hold_scenes min

    # Worst setup path into each macro at SS, which bounds a macro clock advance
    set file $trace_dir/final_spef_macro_setup_SS.json
    file delete $file
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pins [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]] -filter "direction == input"]
        report_checks -path_delay max -scenes SS -to $pins -format json >> $file
    }
}
puts "hold trace: $view, [llength $endpoints] endpoints"
