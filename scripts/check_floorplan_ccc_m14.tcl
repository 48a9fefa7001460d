# ===========================================================================
# check_floorplan_ccc_m14.tcl : macro block of the level ccc_m14
# ===========================================================================

# Every macro's M4 pins on the M4 track grid, and its enable, address and
# clock pins toward the logic: at the macro's south end for a block under
# the north edge, at its north end for one on the south edge.
set track_origin 0.012
set track_pitch  0.048
foreach inst $macros {
    set box [$inst getBBox]
    set off_grid 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        set phase [expr {fmod([um $y] - $track_origin + 1e-4, $track_pitch)}]
        if {$phase > 2e-4} {
            incr off_grid
        }
    }
    set clock_y [um [lindex [[$inst findITerm clk] getAvgXY] 2]]
    set to_south [expr {$clock_y - [um [$box yMin]]}]
    set to_north [expr {[um [$box yMax]] - $clock_y}]
    if {[string match north_block* $macro_plan] || 2 * [$box yMin] > [$core yMin] + [$core yMax]} {
        set facing [expr {$to_south < 6.0}]
    } else {
        set facing [expr {$to_north < 6.0}]
    }
    if {$macro_plan eq "north_block_read_down"} {
        set facing [expr {!$facing}]
    }
    verdict macro_pins [expr {$off_grid == 0 && $facing}] [format "%s %s, %d pins off the M4 tracks, clock pin %.2f um from the south end" \
        [$inst getName] [$inst getOrient] $off_grid $to_south]
}

# The block of the north_block plans under the north edge and east of the
# north pins, with a clear channel at every pin side
if {[string match north_block* $macro_plan]} {
    set west_end 1e9
    foreach inst $macros {
        set box [$inst getBBox]
        set west_end [expr {min($west_end, [um [$box xMin]])}]
        # A macro of half the height may stand under another one
        set top [um [$core yMax]]
        set under [expr {abs([um [$box yMax]] - $top) < $row_keepout ||
            ([um [$box dy]] < 43.0 && abs([um [$box yMax]] + [um [$box dy]] - $top) < $row_keepout)}]
        verdict macro_block $under [format "%s y %.2f-%.2f" [$inst getName] [um [$box yMin]] [um [$box yMax]]]
    }
    set north_end 0.0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMax] == [$die yMax]} {
                    set north_end [expr {max($north_end, [um [$box xMax]])}]
                }
            }
        }
    }
    verdict block_east_of_pins [expr {$west_end >= $north_end + $row_keepout}] \
        [format "block from %.2f um, north pins to %.2f um" $west_end $north_end]
}

# A channel of at least tag_channel um beside every pin side
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$pins_east && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
        }
        if {!$pins_east && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
    }
    # A column that faces the core's edge has the strip to it, at least
    # east_strip_min um
    set limit $tag_channel
    if {$pins_east} {
        set edge_gap [um [expr {[$core xMax] - [$box xMax]}]]
    } else {
        set edge_gap [um [expr {[$box xMin] - [$core xMin]}]]
    }
    if {$edge_gap < $gap} {
        set gap $edge_gap
        set limit $east_strip_min
    }
    verdict pin_channel [expr {$gap >= $limit - 0.01}] [format "%s pins %s, %.2f um clear" \
        [$inst getName] [expr {$pins_east ? "east" : "west"}] $gap]
}
