# ===========================================================================
# detach_macro_gates.tcl : macro clock branches taken off the tree
# ===========================================================================
# An edit for clock_tree_trace.tcl. Each macro clock branch (the collar's
# gate, or in release 1.0 the buffer of a macro pair with the tree's
# buffers below it) is cut from the tree net that feeds it, so the
# registers are timed as if the tree carried no macro clock load. Timing
# is then on placement estimates.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

# A net that reaches macro clock pins alone, through buffers
proc macros_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set output [net_driver_of_inst $inst]
        if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || ![macros_only [$output getNet]]} {
            return 0
        }
    }
    return 1
}

proc net_driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set branch [[net_driver [[$inst findITerm clk] getNet]] getInst]
    while {[string match BUF* [[$branch getMaster] getName]]} {
        set input_net [[clock_input $branch] getNet]
        if {$input_net eq "NULL"} break
        set above [net_driver $input_net]
        if {$above eq "NULL" || ![macros_only $input_net]} break
        set branch [$above getInst]
    }
    if {[[clock_input $branch] getNet] eq "NULL"} continue
    # Release 1.0 kept the pair buffers from repair with dont_touch.
    $branch setDoNotTouch 0
    [clock_input $branch] disconnect
    lappend detached [$branch getName]
}
puts "macro clock branches detached: [llength $detached] ([lrange $detached 0 2] ...)"
estimate_parasitics -placement
