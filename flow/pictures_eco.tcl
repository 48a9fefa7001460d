# ===========================================================================
# pictures_eco.tcl : the region of the release 1.5 ECO
# ===========================================================================
# The cells that the ECO added, the released register file and result
# buffer around them, and the nets routed again, zoomed to their region.

load_layout $result_dir/6_final.def
set block [ord::get_db_block]

proc read_list {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}
set new_cells [read_list $result_dir/eco/cells_6_final.txt]
set nets [read_list $result_dir/eco/nets_6_final.txt]
if {[llength $new_cells] == 0} {
    error "the ECO lists no new cell"
}

show_layout
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true

# Register file and result buffer in two colours, the new cells in red,
# which nothing else in the picture has, and the rerouted nets in magenta.
# Highlight green is too close to the macros' own colour. The GUI draws the
# higher highlight group on top, so the cells take a higher group than the
# nets, which would otherwise cover them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_regs.* $name] && $name ni $new_cells} {
        gui::highlight_inst $name 1
    } elseif {[string match u_result.* $name]} {
        gui::highlight_inst $name 2
    }
}

# The frame holds the new logic of the register file with 10 um all round.
# Tap buffers, hold cells of far scan links and the like may lie outside.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    gui::highlight_inst $name 4
    if {![string match u_regs.* $name]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
}
foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
        gui::highlight_net $name 3
    }
}

set margin 10.0
set area [list [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] \
    [expr {min($die_width, $x1 + $margin)}] [expr {min($die_height, $y1 + $margin)}]]
add_label -position [list [expr {($x0 + $x1) / 2.0}] [expr {min($die_height, $y1 + $margin) - 2.0}]] -color white -size 14 \
    "new cells red, register file yellow, result buffer cyan, rerouted nets magenta"
save_image -area $area -width 1000 $picture_dir/${level}_eco_region.png
