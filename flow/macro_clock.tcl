# ===========================================================================
# macro_clock.tcl : macro clocks taken from the tree ahead of the registers
# ===========================================================================
# Sourced by cts.tcl once the tree stands, whose builder may have put a
# buffer between a gate and its macro. Every macro input needs 55 ps of
# hold after the macro's clock (50 ps in the macro views, 10% check
# derate), while the registers that drive it change 20 to 40 ps after
# theirs at FF. With the macro clocked with the registers, nearly every
# macro input took a hold cell in release 1.0 (906 cells for 1,158 pins).
# The macro's clock gate is therefore moved from its leaf to the free
# (ungated) tree net whose arrival puts the macro clock pin
# macro_clock_advance ps ahead of the registers at FF. That costs the
# macro inputs and the gate enables the same time in setup, which they
# have, and gives it to the read paths, which are the block's longest.

proc macro_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "macro clocks: net [$net getName] has no driver"
}

set clock_port_net [[$block findBTerm clk] getNet]
set block_dbu [$block getDbUnitsPerMicron]

# Buffers of the free tree: reached from the clock port through buffers
# alone, so that no gated clock is ever taken.
set free_buffers {}
set frontier [list $clock_port_net]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[lsearch -exact $clock_buffers $master_name] < 0 && $master_name ne $clock_root} continue
            lappend free_buffers $inst
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}
if {[llength $free_buffers] == 0} {
    error "macro clocks: no buffer found on the free clock tree"
}

# Mean FF clock arrival over the flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match *DFF* $cell] && ![string match SDF* $cell]} continue
    # Flops of pclk, and those with no clock in this mode, are left out.
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set clocks [get_full_name [get_property $pin clocks]]
    if {$clocks ne "clk"} continue
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0} {
    error "macro clocks: no flop clock pins"
}
set register_mean [expr {$total / $count}]

# The gates and their delay from the clock pin to the macro pin at FF
set gates {}
set removed 0
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
foreach inst $macro_insts {
    # The tree may have put buffers between the gate and the macro. The
    # gate drives the one pin, so they only delay it, and they go.
    set macro_clock [$inst findITerm clk]
    set gate [macro_clock_driver [$macro_clock getNet]]
    set between {}
    while {[lsearch -exact $clock_buffers [[$gate getMaster] getName]] >= 0} {
        lappend between $gate
        set gate [macro_clock_driver [[$gate findITerm A] getNet]]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "macro clocks: [$inst getName] is not clocked through a gate"
    }
    if {[llength $between] > 0} {
        set gate_net [[$gate findITerm GCLK] getNet]
        $macro_clock disconnect
        foreach buffer $between {
            set out_net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$out_net getITerms]] == 0} {
                odb::dbNet_destroy $out_net
            }
        }
        $macro_clock connect $gate_net
        incr removed [llength $between]
    }
    lappend gates [list $gate $inst]
}
if {$removed > 0} {
    estimate_parasitics -placement
}

set gate_buffer_delay [expr {[info exists macro_gate_buffer] ? 10.0 : 0.0}]
set moved {}
set report [open $report_dir/macro_clocks.txt w]
puts $report [format "# macro clock gates moved up the free tree; register mean at FF %.1f ps, advance %.1f ps" \
    $register_mean $macro_clock_advance]
puts $report [format "%-50s %-26s %8s %8s %8s %8s" macro "tree net" distance gate_in delay offset]
foreach pair $gates {
    lassign $pair gate macro
    set gate_clock [$gate findITerm CLK]
    set macro_pin [get_pins [$macro getName]/clk]
    set gate_pin [get_pins [$gate getName]/CLK]
    set delay [expr {[get_property $macro_pin arrival_min_rise] - [get_property $gate_pin arrival_min_rise]}]
    set target [expr {$register_mean - $macro_clock_advance - $delay}]
    lassign [$gate_clock getAvgXY] found gx gy
    set best {}
    set best_cost 1e9
    foreach buffer $free_buffers {
        set out {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set out $iterm }
        }
        lassign [$out getAvgXY] found bx by
        set distance [expr {(abs($bx - $gx) + abs($by - $gy)) / double($block_dbu)}]
        if {$distance > $macro_clock_reach} continue
        set arrival [get_property [get_pins [$buffer getName]/[[$out getMTerm] getName]] arrival_min_rise]
        # 0.1 ps per um stands for the wire to the gate, and 10 ps for the
        # gate's own buffer where it has one.
        set cost [expr {abs($arrival + 0.1 * $distance + $gate_buffer_delay - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list [$out getNet] $distance $bx $by]
        }
    }
    if {$best eq {}} {
        error "macro clocks: no free tree buffer within $macro_clock_reach um of [$gate getName]"
    }
    lassign $best net distance tree_x tree_y
    $gate_clock disconnect
    if {[info exists macro_gate_buffer]} {
        # The gate's own buffer drives its clock pin alone. Beside the gate
        # the wire from the tree net is driven by a buffer. Beside the tree
        # buffer (macro_gate_buffer_place tree) the long wire hangs on the
        # gate's own buffer, and the tree's leaf net stays short for its
        # other sinks.
        set name [$gate getName]_clock_buffer
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_gate_buffer] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        $gate_clock connect $buffer_net
        set gate_box [$gate getBBox]
        if {[info exists macro_gate_buffer_place] && $macro_gate_buffer_place eq "tree"} {
            $buffer setLocation $tree_x $tree_y
        } else {
            $buffer setLocation [$gate_box xMax] [$gate_box yMin]
        }
        $buffer setPlacementStatus PLACED
    } else {
        $gate_clock connect $net
    }
    lappend moved [list $macro $net $distance $delay]
}

estimate_parasitics -placement
foreach entry $moved {
    lassign $entry macro net distance delay
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_min_rise]
    puts $report [format "%-50s %-26s %8.1f %8.1f %8.1f %8.1f" [$macro getName] [$net getName] $distance \
        [expr {$arrival - $delay}] $delay [expr {$arrival - $register_mean}]]
}
close $report
puts "macro clocks: $removed buffers between gates and macros removed, [llength $moved] gates moved,\
    report in $report_dir/macro_clocks.txt"
