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
# Every pin is placed by script, in bit order, on a track of its edge's
# layer. A pin stands only where logic reaches the edge, so that its wire
# runs straight in and never along the margin under a macro row.
set pin_tracks {}
foreach {layer axis} [list $pin_layer_vertical X $pin_layer_horizontal Y] {
    set lines [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGrid$axis]
    dict set pin_tracks $layer [list [expr {[lindex $lines 0] / double($dbu)}] \
        [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]]
}

proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
        if {[llength $found] == 0} {
            error "pin plan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Places the ports from start along the edge, one every pitch um, rising
# in x or y, notes the run for the pin report and returns the coordinate
# after the last pin.
proc place_pin_run {group names edge start pitch} {
    set layer [expr {$edge in {south north} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
    lassign [dict get $::pin_tracks $layer] origin step
    if {abs($pitch / $step - round($pitch / $step)) > 1e-6} {
        error "pin plan: pitch $pitch um is not a whole number of $layer tracks"
    }
    set position [expr {$origin + round(($start - $origin) / $step) * $step}]
    set first $position
    foreach name $names {
        switch $edge {
            south { set location [list $position 0.0] }
            north { set location [list $position $::die_height] }
            west  { set location [list 0.0 $position] }
            east  { set location [list $::die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    lappend ::pin_runs [format "%-12s %-6s %-5s %9.3f %9.3f %6.3f %5d  %s .. %s" $group $edge $layer \
        $first [expr {$position - $pitch}] $pitch [llength $names] [lindex $names 0] [lindex $names end]]
    return $position
}
set pin_runs {}

# Pin groups in edge order, each port list in bit order
set axi_write [ordered_ports {
    m_axi_awvalid m_axi_awready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
    m_axi_wvalid m_axi_wready m_axi_wdata* m_axi_wstrb* m_axi_wlast
}]
set axi_read [ordered_ports {
    m_axi_bvalid m_axi_bready m_axi_bid* m_axi_bresp*
    m_axi_arvalid m_axi_arready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst*
    m_axi_rvalid m_axi_rready m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata*
}]
set descriptor [ordered_ports {desc_valid desc_ready desc_data*}]
set result     [ordered_ports {res_valid res_ready res_data*}]
set north_pins [ordered_ports {
    scan_in* scan_out* scan_en test_mode test_bist_start test_bist_done test_bist_fail
    presetn pclk rst_n clk
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
}]

# Pitches in um, whole multiples of the M4 and M5 track pitch
set south_pitch 0.192
set side_pitch  0.240
set north_pitch 0.480

# South: the write address and data in the four pin channels of the
# context data row, which the eviction buffer reads, a quarter in each and
# centred on the channel. Write response, read address and read data east
# of the row, in the miss unit's column under the STag data macros that
# the fills also write.
set channels {}
foreach {west east} $members(ctx_data) {
    set x0 [expr {[[[$block findInst $west] getBBox] xMax] / double($dbu)}]
    set x1 [expr {[[[$block findInst $east] getBBox] xMin] / double($dbu)}]
    lappend channels [list $x0 $x1]
}
set per_channel [expr {int(ceil([llength $axi_write] / double([llength $channels])))}]
set first 0
foreach channel $channels {
    set names [lrange $axi_write $first [expr {$first + $per_channel - 1}]]
    set span [expr {([llength $names] - 1) * $south_pitch}]
    if {$span > [lindex $channel 1] - [lindex $channel 0]} {
        error "pin plan: [llength $names] pins do not fit the channel at [lindex $channel 0] um"
    }
    place_pin_run axi_write $names south [expr {([lindex $channel 0] + [lindex $channel 1] - $span) / 2.0}] $south_pitch
    incr first $per_channel
}
set row_east [expr {[[[$block findInst [lindex $members(ctx_data) end]] getBBox] xMax] / double($dbu) + $row_keepout}]
set south_end [place_pin_run axi_read $axi_read south $row_east $south_pitch]
if {$south_end > $core_x1 - $row_keepout} {
    error "pin plan: read pins run past the south-east corner to $south_end um"
}

# West: the descriptor, handshake first and then the E0 register from bit
# 0, southwards from the north end, centred on the band between the rows.
# East: the result, the same way, ending at the north row's keep-out.
set band_y0 [expr {$south_y + $macro_height + $row_keepout}]
set band_y1 [expr {$north_y - $row_keepout}]
set span [expr {([llength $descriptor] - 1) * $side_pitch}]
place_pin_run descriptor [lreverse $descriptor] west [expr {($band_y0 + $band_y1 - $span) / 2.0}] $side_pitch
set span [expr {([llength $result] - 1) * $side_pitch}]
place_pin_run result [lreverse $result] east [expr {$band_y1 - $span}] $side_pitch

# North: scan and test, resets and clocks, then APB, ending at the north
# row's keep-out above the APB bridge.
set span [expr {([llength $north_pins] - 1) * $north_pitch}]
place_pin_run north $north_pins north [expr {$north_x - $row_keepout - $span}] $north_pitch

# Every signal port must now have its pin.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pin plan: [llength $unplaced] ports without a pin: [lrange $unplaced 0 4]"
}

set pin_report [open $report_dir/floorplan_pins.txt w]
puts $pin_report [format "%-12s %-6s %-5s %9s %9s %6s %5s  %s" group edge layer from_um to_um pitch pins ports]
puts $pin_report [join $pin_runs \n]
close $pin_report

# ---------------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------------
# Rows are cut back around every macro, and the cut is the keep-out.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_keepout -halo_width_y $row_keepout

# ---------------------------------------------------------------------------
# Macro clock gates
# ---------------------------------------------------------------------------
# Each macro's clock comes through the clock gate of its collar, which
# drives that one clock pin and nothing else. The gate stands beside the
# pin, in the pair's pin channel just clear of the row keep-out. Clock
# gates are barred from synthesis and repair, so none is resized. The tree
# reaches each as a sink, and flow/macro_clock.tcl then moves it up the tree.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

set macro_gates {}
foreach {west east} [concat $north_names $members(ctx_data)] {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    set channel_x0 [expr {[[$west_inst getBBox] xMax] + round($row_keepout * $dbu)}]
    set channel_x1 [expr {[[$east_inst getBBox] xMin] - round($row_keepout * $dbu)}]
    foreach inst [list $west_inst $east_inst] side {west east} {
        set clock [$inst findITerm clk]
        set gate [net_driver [$clock getNet]]
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]]} {
            error "the clock pin of [$inst getName] is driven by [$gate getName] ([$master getName]), not a clock gate"
        }
        if {$side eq "west"} {
            set x $channel_x0
        } else {
            set x [expr {$channel_x1 - [$master getWidth]}]
        }
        set y [lindex [$clock getAvgXY] 2]
        set y [expr {min($y, round(($core_y1 - $row_height) * $dbu))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend macro_gates [$gate getName]
    }
}
puts "macro clock gates placed: [llength $macro_gates]"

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
