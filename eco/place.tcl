# ===========================================================================
# place.tcl : ECO stage 2, new cells into free sites
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func}
set stage_input $::env(ECO_DIR)/7_1_patch.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_1_patch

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
# A clock gate starts among the flops that it clocks
dict for {name inst} $eco_new {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne $name && [dict exists $start $load]} {
            lappend points [dict get $start $load]
        }
    }
    if {[llength $points] > 0} {
        dict set start $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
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

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------
# Each new clock pin on the free tree moves to the free leaf whose buffer
# is nearest to it. The take flop hangs on that leaf. A new gate instead
# takes the net that feeds the leaf buffer and stands beside the buffer,
# in its place in the tree. Hung on the leaf itself, up to 52 um away, the
# gates put their flops a buffer and a long wire behind the rest, and the
# clock skew rose by 23 ps on ccc and 28 ps on ccc_sq (run r33). A gate
# whose leaf buffer stands more than gate_reach from it keeps a buffer of
# its own where it was, among its flops, to drive them. Driven from the
# leaf buffer's side, the flops of the capture gate read 67 ps of slew
# (run r36).
set gate_reach 20.0
set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $eco_new [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaf_nets [$net getName]] && [free_leaf $net]} {
        dict set leaf_nets [$net getName] $net
    }
}
set leaves [dict values $leaf_nets]
puts "eco place: [llength $leaves] free clock leaves"
set held_nets $leaves
set moved 0
set gate_buffers 0
dict for {name inst} $eco_new {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![free_leaf [$pin getNet]]} continue
    set best NULL
    set best_distance 1e9
    foreach net $leaves {
        set driver [net_driver $net]
        set distance [expr {abs([inst_x $driver] - [inst_x $inst]) + abs([inst_y $driver] - [inst_y $inst])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set target $best
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend held_nets $gated
        if {$best_distance > $gate_reach} {
            set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 1]] eco_gate_buffer_$gate_buffers]
            set net [odb::dbNet_create $block eco_gate_buffer_${gate_buffers}_in]
            $net setSigType CLOCK
            [$inst findITerm GCLK] disconnect
            [$inst findITerm GCLK] connect $net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $gated
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            add_new_cell $buffer
            touched $net $gated
            lappend held_nets $net
            incr gate_buffers
            puts "eco place: $name drives its flops through [$buffer getName]"
        }
        set leaf_buffer [net_driver $best]
        set target [[$leaf_buffer findITerm A] getNet]
        lassign [$leaf_buffer getLocation] x y
        $inst setLocation [expr {$x + [[$leaf_buffer getMaster] getWidth]}] $y
        lappend held_nets $target
        incr moved
    }
    set old [$pin getNet]
    if {$target ne $old} {
        $pin disconnect
        $pin connect $target
        touched $old $target
    }
    puts [format "eco place: %s clocked from %s, its leaf buffer %.1f um away" $name [$target getName] $best_distance]
}

# ---------------------------------------------------------------------------
# Released clock pins over the limit
# ---------------------------------------------------------------------------
# eco/clock_pins.txt names the released clock pins of this level that read
# above the specification's 60 ps at TT on sign-off's parasitics. Each is
# taken off its long tree wire by a buffer of its own beside it.
set buffered 0
foreach line [read_names eco/clock_pins.txt] {
    if {[string match #* $line] || [lindex $line 0] ne $level} continue
    set pin_name [lindex $line 1]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco place: no clock pin $pin_name"
    }
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] eco_clock_buffer_$buffered]
    set net [odb::dbNet_create $block eco_clock_buffer_${buffered}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    add_new_cell $buffer
    touched $old $net
    lappend held_nets $old $net
    incr buffered
    puts "eco place: $pin_name clocked through [$buffer getName]"
}

if {$moved + $buffered > 0} {
    place_new_cells
}
set held [open $eco_dir/eco_held.txt a]
foreach net $held_nets {
    puts $held [$net getName]
}
close $held

save_lists 7_2_place
write_db $eco_dir/7_2_place.odb
