# ===========================================================================
# place.tcl : ECO stage 2, new cells into free sites
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func}
set stage_input $::env(ECO_DIR)/7_1_patch.odb
source flow/setup.tcl
source eco/common.tcl
load_touched
load_new_cells

# ---------------------------------------------------------------------------
# Start points
# ---------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it shares a net
# with, new cells already started included. Clock, reset, scan enable and
# other nets of more than 40 pins would pull every cell to one spot, so
# they are left out.
set start {}
set pinned {}

# A tap buffer starts on the driver of the net that it taps
set channel [open $eco_dir/eco_pinned.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} continue
    lassign $line name net_name
    set driver [net_driver [$block findNet $net_name]]
    if {$driver eq "NULL"} {
        error "eco place: the tapped net $net_name has no driving cell"
    }
    dict set start $name [list [inst_x $driver] [inst_y $driver]]
    dict set pinned $name 1
}
close $channel

set rounds 8
for {set round 0} {$round < $rounds} {incr round} {
    dict for {name inst} $eco_new {
        if {[dict exists $pinned $name]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set other_name [$neighbour getName]
                if {[dict exists $eco_new $other_name]} {
                    if {![dict exists $start $other_name]} continue
                    lassign [dict get $start $other_name] x y
                } else {
                    set x [inst_x $neighbour]
                    set y [inst_y $neighbour]
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set start $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
if {[dict size $start] != [dict size $eco_new]} {
    error "eco place: [expr {[dict size $eco_new] - [dict size $start]}] new cells share no net with a placed cell"
}

dict for {name inst} $eco_new {
    lassign [dict get $start $name] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Legal sites
# ---------------------------------------------------------------------------
# Filler is taken out everywhere and put back after routing. Released cells
# stay locked while the new ones are legalized.
remove_fillers
place_new_cells

set moved_um 0.0
set worst_um 0.0
dict for {name inst} $eco_new {
    lassign [dict get $start $name] x y
    set distance [expr {abs([inst_x $inst] - $x) + abs([inst_y $inst] - $y)}]
    set moved_um [expr {$moved_um + $distance}]
    set worst_um [expr {max($worst_um, $distance)}]
}
puts [format "eco place: %d cells legalized, %.1f um from their start on average, %.1f um at most" \
    [dict size $eco_new] [expr {$moved_um / [dict size $eco_new]}] $worst_um]

write_db $eco_dir/7_2_place.odb
