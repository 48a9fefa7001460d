# ===========================================================================
# pictures_eco.tcl : the region of a metal-only change
# ===========================================================================
# The spare cells that the change uses, the cells it joins and the nets it
# rerouted, zoomed to the region around them.

load_layout $result_dir/6_final.def
set block [ord::get_db_block]

set nets {}
set list [open $result_dir/eco/eco_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    lappend nets $name
}
close $list

set used {}
set joined {}
set report [open $result_dir/eco/eco_edits.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^spare (\S+)} $line -> name]} {
        lappend used $name
    } elseif {[regexp {^joined (\S+)} $line -> name]} {
        lappend joined $name
    }
}
close $report
if {[llength $used] == 0 || [llength $joined] == 0} {
    error "the ECO report names no spare or joined cell"
}

# Other wires are hidden, so that the rerouted ones stand out.
show_layout
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# The frame holds every used and joined cell with 6 um all round.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name [concat $used $joined] {
    set inst [$block findInst [string map {\\ ""} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    gui::highlight_inst [$inst getName] [expr {$name in $used ? 0 : 3}]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && $name ni $used} {
        gui::highlight_inst $name 1
    }
}
foreach name $nets {
    gui::highlight_net $name 4
}

set margin 6.0
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
add_label -position [list [expr {($x0 + $x1) / 2.0}] [expr {$y1 + $margin - 1.0}]] -color white -size 14 \
    "used spares green, joined cells magenta, free spares yellow, rerouted nets red"
save_image -area $area -width 1000 $picture_dir/ccc_eco_region.png
