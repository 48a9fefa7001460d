# ===========================================================================
# macros.tcl : macro block of the level ccc_m14
# ===========================================================================

proc on_site {x} {
    expr {round(($x - $::core_x0) / 0.054) * 0.054 + $::core_x0}
}

# A macro's M4 pins lie on the track grid when its origin is on the grid
# as well, upright, or 0.024 um off it, flipped north to south (every pin
# centre is 0.012 um above a multiple of 0.048 um in the macro).
proc on_pin_grid {y flipped} {
    set offset [expr {$flipped ? 0.024 : 0.0}]
    expr {floor(($y - $offset) / 0.048 + 1e-6) * 0.048 + $offset}
}

# Columns from x eastwards. A column is one macro, or two of half its
# height stacked with the first at the bottom. Each column faces its pins
# to the side that the list gives, and a channel of the given width
# follows it; a width of 0 puts the next column back to back with it,
# column_gap apart. Flipped columns put the enable, address and clock pins
# at the bottom of each macro, toward the logic below.
proc place_columns {columns x y_top flipped} {
    foreach {names facing channel} $columns {
        set width [macro_width [lindex $names 0]]
        set y $y_top
        foreach name [lreverse $names] {
            set y [expr {$y - [macro_height $name]}]
            set y_macro [on_pin_grid $y $flipped]
            if {$flipped} {
                set orientation [expr {$facing eq "east" ? "R180" : "MX"}]
            } else {
                set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
            }
            place_macro -macro_name $name -location [list $x $y_macro] -orientation $orientation
            set y [expr {$y_macro - $::stack_gap}]
        }
        set x [on_site [expr {$x + $width + ($channel > 0.0 ? $channel : $::column_gap)}]]
    }
    return $x
}

proc columns_width {columns} {
    set width 0.0
    foreach {names facing channel} $columns {
        set width [expr {$width + [macro_width [lindex $names 0]] + ($channel > 0.0 ? $channel : $::column_gap)}]
    }
    return $width
}

lassign $members(ctx_data) data0 data1 data2 data3
lassign $members(ctx_tag) tag0 tag1 tag2 tag3
lassign $members(stag_tag) stag_tag0 stag_tag1
lassign $members(stag_data) stag_data0 stag_data1 stag_data2 stag_data3

# North pins (scan, test, resets, clocks, APB) end here
set north_pins_end 85.2

switch $macro_plan {
    north_block -
    north_block_read_down {
        # One block under the north edge, east of the north pins: the STag
        # macros at its west end, the outer STag data column facing the
        # open logic to the west, then the context ways in two facing
        # pairs with their tags stacked between them, the last column
        # against the east strip, which carries the result pins down to
        # the logic. north_block flips every macro so that its enable,
        # address and clock pins face the logic below and its read data
        # lie at the far end; north_block_read_down leaves them upright,
        # read data toward the logic.
        set columns [list \
            [list $stag_data2 $stag_data3] west 0.0 \
            [list $stag_tag0 $stag_tag1] east $pin_channel  [list $stag_data0 $stag_data1] west 0.0 \
            [list $data0] east $pin_channel  [list $data1] west 0.0 \
            [list $tag0 $tag1] east $tag_channel  [list $tag2 $tag3] west 0.0 \
            [list $data2] east $pin_channel  [list $data3] west 0.0]
        set block_x [on_site [expr {$north_pins_end + $row_keepout}]]
        set east_strip [expr {$core_x1 - $block_x - [columns_width $columns] + $column_gap}]
        if {$east_strip < $east_strip_min} {
            error "macro plan $macro_plan: the east strip is $east_strip um, under $east_strip_min um"
        }
        set flipped [expr {$macro_plan eq "north_block"}]
        place_columns $columns $block_x $core_y1 $flipped
        set macro_pairs [list $stag_tag0 $stag_data0 $stag_tag1 $stag_data1 \
            $data0 $data1 $tag0 $tag2 $tag1 $tag3 $data2 $data3]
        set macro_singles [list $stag_data2 west $stag_data3 west]
    }
    north_block_ctx_west {
        # The same block with the context ways at its west end, next to
        # the descriptor and issue logic, and the STag macros at its east
        # end: the STag data pair, then the STag tags facing the east
        # strip, which carries their pins and the result pins down to the
        # logic.
        set columns [list \
            [list $data0] east $pin_channel  [list $data1] west 0.0 \
            [list $tag0 $tag1] east $tag_channel  [list $tag2 $tag3] west 0.0 \
            [list $data2] east $pin_channel  [list $data3] west 0.0 \
            [list $stag_data0 $stag_data1] east $pin_channel  [list $stag_data2 $stag_data3] west 0.0 \
            [list $stag_tag0 $stag_tag1] east 0.0]
        set block_x [on_site [expr {$north_pins_end + $row_keepout}]]
        set east_strip [expr {$core_x1 - $block_x - [columns_width $columns] + $column_gap}]
        if {$east_strip < $east_strip_min} {
            error "macro plan $macro_plan: the east strip is $east_strip um, under $east_strip_min um"
        }
        place_columns $columns $block_x $core_y1 1
        set macro_pairs [list $data0 $data1 $tag0 $tag2 $tag1 $tag3 $data2 $data3 \
            $stag_data0 $stag_data2 $stag_data1 $stag_data3]
        set macro_singles [list $stag_tag0 east $stag_tag1 east]
    }
    south_row {
        # The ways along the south edge under the AXI pins, as ccc's
        # context data row, with their tags stacked between the pairs,
        # and the STag macros in one row under the north edge at its
        # east end, as in ccc's north row.
        set columns [list \
            [list $data0] east $pin_channel  [list $data1] west 0.0 \
            [list $tag0 $tag1] east $tag_channel  [list $tag2 $tag3] west 0.0 \
            [list $data2] east $pin_channel  [list $data3] west 0.0]
        set south_x [on_site [expr {$core_x0 + 20.0}]]
        place_columns $columns $south_x [expr {$core_y0 + [macro_height $data0] + $stack_gap}] 0
        set north_columns [list \
            [list $stag_tag0] east $pin_channel  [list $stag_tag1] west 0.0 \
            [list $stag_data0] east $pin_channel  [list $stag_data1] west 0.0 \
            [list $stag_data2] east $pin_channel  [list $stag_data3] west 0.0]
        set north_x [on_site [expr {$core_x1 - [columns_width $north_columns] - 0.1}]]
        place_columns $north_columns $north_x $core_y1 1
        set macro_pairs [list $data0 $data1 $tag0 $tag2 $tag1 $tag3 $data2 $data3 \
            $stag_tag0 $stag_tag1 $stag_data0 $stag_data1 $stag_data2 $stag_data3]
        set macro_singles {}
    }
    default {
        error "macro plan $macro_plan is not known"
    }
}

# Clock gates of the single columns, beside their clock pins on the pin
# side. Those of the pairs are placed by the flow.
foreach {name facing} $macro_singles {
    set inst [$block findInst $name]
    set clock [$inst findITerm clk]
    set gate {}
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set gate_width [[$gate getMaster] getWidth]
    if {$facing eq "west"} {
        set x [expr {[[$inst getBBox] xMin] - round($row_keepout * $dbu) - $gate_width}]
    } else {
        set x [expr {[[$inst getBBox] xMax] + round($row_keepout * $dbu)}]
    }
    set y [lindex [$clock getAvgXY] 2]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
