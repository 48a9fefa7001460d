# ===========================================================================
# hold_classes.tcl : worst hold path of every endpoint at FF, each mode
# ===========================================================================
# CHECK_DB names the routed database, CHECK_SPEF sign-off's parasitics of
# it at FF and HOLD_CLASS_LIST the endpoint list to write.
# scripts/hold_classes.py sorts the list into classes.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func shift mbist capture}
set stage_input $::env(CHECK_DB)
set list_file   $::env(HOLD_CLASS_LIST)
file delete $list_file
if {![file exists $stage_input]} {
    puts "FAIL hold_classes no database $stage_input"
    exit 1
}
source flow/setup.tcl

if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL hold_classes no extracted parasitics"
    exit 1
}
read_spef $::env(CHECK_SPEF)
read_constraints_again

# ---------------------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------------------
# The functional mode takes the corner names as its scenes.
set scenes {}
foreach mode $stage_modes {
    set scene [expr {$mode eq "func" ? "FF" : "${mode}_FF"}]
    if {[lsearch -exact [lmap item [get_scenes] {$item name}] $scene] < 0} {
        puts "FAIL hold_classes no scene $scene for mode $mode"
        exit 1
    }
    lappend scenes $mode $scene
}

# ---------------------------------------------------------------------------
# Endpoint list
# ---------------------------------------------------------------------------
# One line per endpoint: its worst hold path with the cell and pin at
# either end. A port has the cell "port" and its direction as the pin.
proc pin_fields {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [list $name port [get_property $pin direction]]
    }
    set cell [get_cells -of_objects $pin]
    return [list $name [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

file mkdir [file dirname $list_file]
set output [open $list_file.part w]
puts $output "# mode scene slack_ps endpoint end_cell end_pin startpoint start_cell start_pin"
set total 0
foreach {mode scene} $scenes {
    set paths [find_timing_paths -path_delay min -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set seen [dict create]
    set line [dict create]
    foreach path $paths {
        set end [pin_fields [get_property $path endpoint]]
        set endpoint [lindex $end 0]
        if {[dict exists $seen $endpoint]} {
            if {[get_property $path slack] >= [dict get $seen $endpoint]} continue
        }
        dict set seen $endpoint [get_property $path slack]
        set start [pin_fields [get_property $path startpoint]]
        dict set line $endpoint [join [list $mode $scene [format %.3f [get_property $path slack]] {*}$end {*}$start] "\t"]
    }
    puts $output "# paths $mode $scene [dict size $seen]"
    dict for {endpoint text} $line {
        puts $output $text
    }
    puts "hold_classes: $mode at $scene, [dict size $seen] endpoints"
    incr total [dict size $seen]
}
puts $output "# end $total"
close $output
file rename -force $list_file.part $list_file
puts "hold_classes: $total endpoint lines in $list_file"
