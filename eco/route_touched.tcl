# ===========================================================================
# route_touched.tcl : route the touched nets with every other wire held
# ===========================================================================
# The router rips up neighbours of a changed net, even fixed ones. Here
# every untouched net becomes a special net, its wires special wires, so
# they stand as obstructions, and only the touched nets are routed. The
# touched nets stay on M2 to M4, so that the masks from M5 up keep the
# 1.0 layout's shapes.

source flow/settings.tcl

set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/eco_edit.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set touched {}
set list [open $eco_dir/eco_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    dict set touched $name 1
}
close $list

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
proc hold_wire {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # The via's origin lies its own box's corner away from the
            # shape's corner.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    hold_wire $net
    incr held
}
puts "eco: $held nets held as special wires"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
set routed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco: touched net $name is missing or still has wires"
    }
}

set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "eco: touched net $name was not routed"
    }
}
write_def $eco_dir/eco_routed.def
