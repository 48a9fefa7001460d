# ===========================================================================
# pins.tcl : pins of the level ccc_m14, at ccc's places
# ===========================================================================

# Every signal pin stands where ccc's released layout has it. The table is
# written by scripts/pin_table.py from that layout's floorplan.
set pin_table [open $level_dir/pins.tsv]
set placed 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line \t] name layer edge position
    switch $edge {
        south { set location [list $position 0.0] }
        north { set location [list $position $die_height] }
        west  { set location [list 0.0 $position] }
        east  { set location [list $die_width $position] }
        default { error "pin plan: pin $name has no edge" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
}
close $pin_table
lappend pin_runs [format "%-12s %-6s %-5s %9s %9s %6s %5d  %s" table all - - - - $placed "ccc's places"]
