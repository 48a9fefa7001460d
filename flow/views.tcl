# ===========================================================================
# views.tcl : hand-off views, one corner and mode a session
# ===========================================================================
# VIEW_CORNER is SS, TT or FF and VIEW_MODE func, shift, mbist or capture.

source flow/settings.tcl
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $result_dir/views
set sdc_dir  $result_dir/view_constraints
file mkdir $view_dir $sdc_dir

# ---------------------------------------------------------------------------
# Constraints without the port drivers
# ---------------------------------------------------------------------------
# A timing model would count the driving cell into every arc, and the NIC
# drives the pins with its own cells, so the views are timed from a copy of
# the constraints without it.
foreach source [glob constraints/*.sdc] {
    set input [open $source]
    set text [read $input]
    close $input
    set output [open $sdc_dir/[file tail $source] w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell *" $line]} {
            puts $output $line
        }
    }
    close $output
}

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $result_dir/6_final.odb

# The func session of a corner extracts, and the other modes read its SPEF.
set spef $view_dir/${design}_$corner.spef
if {$mode eq "func"} {
    source $kit_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# The port budgets count from the mean clock arrival, which needs the
# extracted clock tree. The loads of the SDC are timed right only once the
# parasitics are read again after it.
set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $sdc_dir/${design}_$mode.sdc
read_spef $spef

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# Both modes describe the same cell, so the NIC loads the shift model in
# place of the functional one where it times scan.
#
# The NIC times its two instances against these models, so they carry the
# OCV derates of sign-off, which the SDC read above sets. The writer folds
# them into the check arcs only, so the delay arcs are scaled by the global
# factors after it. That holds only while no SRAM, whose delays take 10%,
# launches a path to an output.
if {$mode in {func shift}} {
    source flow/model_derates.tcl
    lassign [sdc_global_derates $sdc_dir/${design}_electrical.sdc] late_derate early_derate

    foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
        if {[get_full_name $cell] ne "" && [get_property $cell ref_name] in $macro_masters} {
            error "views: [get_full_name $cell] drives an output, and its delays take a derate of their own"
        }
    }

    set library [expr {$mode eq "shift" ? "${design}_shift_$corner" : "${design}_$corner"}]
    write_timing_model -library_name $library -cell_name $design $view_dir/$library.lib
    set tables [derate_timing_model $view_dir/$library.lib $late_derate $early_derate]
    puts "views: $library.lib, $tables delay tables derated by $late_derate late and $early_derate early"
}

# ---------------------------------------------------------------------------
# Constraints as read
# ---------------------------------------------------------------------------
# Every variable and helper of the constraints is resolved here, so the
# written file stands alone. Reference pins are those of the SS timing.
if {$corner eq "SS"} {
    set sdc $view_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $sdc

    # The writer lists the library files in a comment, which would name
    # files outside the views.
    set input [open $sdc]
    set lines [split [read $input] \n]
    close $input
    set output [open $sdc w]
    puts -nonewline $output [join [lsearch -all -inline -not -glob $lines "# libraries:*"] \n]
    close $output
}

if {$corner ne "SS" || $mode ne "func"} {
    exit
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
write_verilog -remove_cells [concat $tap_master $fill_cells] $view_dir/$design.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The block uses every signal layer over the whole die and its grid fills
# M8, so M1 to M8 are closed. On M9 only the supply straps are open, as
# pins where the NIC's grid lands, and the rest of the layer is closed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set lef [open $view_dir/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $lef "  SYMMETRY X ;"

set supply_boxes {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        set direction INOUT
    } else {
        set direction [string map {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $type ;"
    puts $lef "    PORT"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $lef "      LAYER $layer ;"
            puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
            if {$type in {POWER GROUND}} {
                if {$layer ne "M9"} {
                    error "views: supply pin $name has a shape on $layer, the abstract opens only M9"
                }
                lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

# M9 closed around the straps, which all run the height of the grid
set supply_boxes [lsort -integer -index 0 $supply_boxes]
set strap_bottom [lindex $supply_boxes 0 1]
set strap_top    [lindex $supply_boxes 0 3]
set m9_closed [list [list 0 0 [$die xMax] $strap_bottom] [list 0 $strap_top [$die xMax] [$die yMax]]]
set left 0
foreach box $supply_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 != $strap_bottom || $y2 != $strap_top} {
        error "views: an M9 strap runs from $y1 to $y2, the others from $strap_bottom to $strap_top"
    }
    if {$x1 > $left} {
        lappend m9_closed [list $left $strap_bottom $x1 $strap_top]
    }
    set left [expr {max($left, $x2)}]
}
if {$left < [$die xMax]} {
    lappend m9_closed [list $left $strap_bottom [$die xMax] $strap_top]
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
}
puts $lef "    LAYER M9 ;"
foreach box $m9_closed {
    puts $lef "      RECT [join [lmap value $box { microns $value }]] ;"
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
