# ===========================================================================
# buffer_macro_gates.tcl : macro gates moved behind buffers of their own
# ===========================================================================
# An edit for clock_tree_trace.tcl that tries the proposed fix. On each
# tree net that carries macro clock gates, the gates move to the output of
# a new BUFx4 placed at the net's driver, so the net takes one buffer pin
# instead. The gates keep their nets' choice, so the macro advance falls
# by the buffer's delay. Timing is then on placement estimates.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set gates_by_net {}
foreach inst [$block getInsts] {
    if {![string match *.u_macro_gate.* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net ne "NULL"} {
        dict lappend gates_by_net [$net getName] $clock
    }
}

set count 0
dict for {net_name clocks} $gates_by_net {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_gate_buffer_$count]
    set out_net [odb::dbNet_create $block macro_gate_clock_$count]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach clock $clocks {
        $clock disconnect
        $clock connect $out_net
    }
    incr count
}
puts "macro gate buffers added: $count"
estimate_parasitics -placement
