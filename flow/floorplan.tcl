# ===========================================================================
# floorplan.tcl : outline, macro rows, pins, taps and grid
# ===========================================================================

source flow/settings.tcl
set stage_modes {func}
set stage_input $result_dir/1_synth.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# The die is exactly twice as wide as tall. With a margin m on every side,
# (2H - 2m)(H - 2m) = core area gives the die height H.
set margin $core_margin
set die_height [expr {(6.0 * $margin + sqrt(36.0 * $margin ** 2 - 8.0 * (4.0 * $margin ** 2 - $core_target))) / 4.0}]

# Whole row pairs keep the rails in step with the M1 and M2 grid.
if {[llength $frozen_die] == 2} {
    set die_height [lindex $frozen_die 1]
}
set row_height 0.270
set row_pairs  [expr {int(ceil(($die_height - 2.0 * $margin) / (2.0 * $row_height)))}]
set core_height [expr {2 * $row_pairs * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {2.0 * $die_height}]
set core_width  [expr {$die_width - 2.0 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $site
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set starting_utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
odb::dbDoubleProperty_create $block starting_utilization $starting_utilization

set outline_report [open $report_dir/floorplan_outline.txt w]
puts $outline_report [format "%-22s %10.1f" "cell area um2"  $cell_area]
puts $outline_report [format "%-22s %10.1f" "macro area um2" $macro_area]
puts $outline_report [format "%-22s %10.3f x %.3f" "die um"  $die_width $die_height]
puts $outline_report [format "%-22s %10.3f x %.3f" "core um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $outline_report [format "%-22s %10.1f" "utilization %" $starting_utilization]
close $outline_report

# ---------------------------------------------------------------------------
# Macro groups, found by instance name
# ---------------------------------------------------------------------------
# Each group lists its macros in index order (way, then word), so that
# consecutive macros form the facing pairs.
foreach {group pattern} $macro_groups {
    set members($group) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend members($group) [$inst getName]
        }
    }
    set members($group) [lsort -dictionary $members($group)]
    if {[llength $members($group)] != [dict get $macro_counts $group]} {
        error "macro group $group has [llength $members($group)] macros, expected [dict get $macro_counts $group]"
    }
}

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Width of a run of facing pairs: MY macro, pin channel, R0 macro.
proc row_width {names channel} {
    set width 0.0
    foreach {left right} $names {
        set width [expr {$width + [macro_width $left] + $channel + [macro_width $right]}]
    }
    return $width
}

# Places pairs from x eastwards: the west macro mirrored so that its pins
# face the channel, the east macro upright.
proc place_pairs {names x y channel} {
    set site_width 0.054
    foreach {left right} $names {
        place_macro -macro_name $left -location [list $x $y] -orientation MY
        set x [expr {$x + [macro_width $left] + $channel}]
        set x [expr {round($x / $site_width) * $site_width}]
        place_macro -macro_name $right -location [list $x $y] -orientation R0
        set x [expr {$x + [macro_width $right]}]
    }
    return $x
}

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
# North row, flush with the east end of the core: context tags, then
# STag tags and STag data. South row: context data, one pair per way,
# centred under the context tags so that the tag compare between them
# stays short.
set tag_width   [row_width $members(ctx_tag) $pin_channel]
set north_names [concat $members(ctx_tag) $members(stag_tag) $members(stag_data)]
set north_width [row_width $north_names $pin_channel]
set south_width [row_width $members(ctx_data) $pin_channel]

set north_x [expr {$core_x1 - $north_width}]
set south_x [expr {$north_x + $tag_width / 2.0 - $south_width / 2.0}]
set south_x [expr {max($core_x0, min($south_x, $core_x1 - $south_width))}]
set north_x [expr {round(($north_x - $core_x0) / 0.054) * 0.054 + $core_x0}]
set south_x [expr {round(($south_x - $core_x0) / 0.054) * 0.054 + $core_x0}]

set macro_height [macro_height [lindex $north_names 0]]
set north_y [expr {$core_y1 - $macro_height}]
set north_y [expr {floor(($north_y - $core_y0) / $row_height) * $row_height + $core_y0}]
set south_y $core_y0

place_pairs $north_names $north_x $north_y $pin_channel
place_pairs $members(ctx_data) $south_x $south_y $pin_channel

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------------------
# North pins sit west of the north row, above the APB bridge and the
# registers, so that they reach the band without crossing a macro.
set north_end [expr {$north_x - $core_x0}]
set_io_pin_constraint -pin_names [get_ports desc_*] -region left:*
set_io_pin_constraint -pin_names [get_ports res_*] -region right:*
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {apb_* clk rst_n pclk presetn test_* scan_*}] \
    -region top:[format %.3f $core_x0]-[format %.3f [expr {$core_x0 + $north_end}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4.0

# ---------------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------------
# Rows are cut back around every macro, and the cut is the keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_keepout -halo_width_y $row_keepout

# ---------------------------------------------------------------------------
# Macro clock buffers
# ---------------------------------------------------------------------------
# A macro clock pin loads as much as 50 flops, so each facing pair gets
# its own buffer at the clock end of its channel, a sink of the register
# tree from the start. Nothing else hangs on its net, and it is kept from
# repair and resizing.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach {west east} [concat $north_names $members(ctx_data)] {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    set west_clock [$west_inst findITerm clk]
    set east_clock [$east_inst findITerm clk]
    set root_net [$west_clock getNet]
    set pair [lindex [split $west .] 1]
    set net [odb::dbNet_create $block clk_macro_$pair]
    set buffer [odb::dbInst_create $block $buffer_master clk_macro_buffer_$pair]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $west_clock disconnect
    $east_clock disconnect
    $west_clock connect $net
    $east_clock connect $net

    set channel_x [expr {([[$west_inst getBBox] xMax] + [[$east_inst getBBox] xMin]) / 2 - [$buffer_master getWidth] / 2}]
    set clock_y [lindex [$west_clock getAvgXY] 2]
    set clock_y [expr {min($clock_y, round(($core_y1 - $row_height) * $dbu))}]
    $buffer setLocation $channel_x $clock_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Scan flops and power grid
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl
source flow/pdn.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_design_area
write_db  $result_dir/2_floorplan.odb
write_def $result_dir/2_floorplan.def
