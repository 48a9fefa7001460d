# ===========================================================================
# scan.tcl : ECO stage 3, new flops into the twelve chains
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func}
set stage_input $::env(ECO_DIR)/7_2_place.odb
source flow/setup.tcl
source eco/common.tcl
load_lists 7_2_place

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_lockup {inst} { string match DLL* [[$inst getMaster] getName] }
proc sta_pin {inst pin} {
    get_pins [string map {\\ \\\\} [$inst getName]]/$pin
}

# ---------------------------------------------------------------------------
# Released chains
# ---------------------------------------------------------------------------
# From a net, the scan path runs through buffers, hold cells, inverter
# pairs of repair and lockup latches to the next SI pin or to a scan_out
# port.
proc next_on_chain {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {$current in $seen} continue
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $current]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst $current]
            } elseif {([regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]] && $pin eq "A") || ([is_lockup $inst] && $pin eq "D")} {
                set output [expr {[is_lockup $inst] ? "Q" : "Y"}]
                lappend queue [[$inst findITerm $output] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco scan: [llength $found] chain successors of net [$net getName]"
    }
    return [lindex $found 0]
}

set chains {}
set links {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set chain_links {}
    set launch "scan_in\[$chain\]"
    set step [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[lindex $step 0] eq "flop"} {
        lassign $step kind flop si_net
        lappend order $flop
        lappend chain_links [list $launch $flop $si_net]
        set launch $flop
        set step [next_on_chain [[$flop findITerm QN] getNet]]
        if {[llength $order] > 5000} {
            error "eco scan: chain $chain does not end"
        }
    }
    if {[lindex $step 1] ne "scan_out\[$chain\]"} {
        error "eco scan: chain $chain ends on [lindex $step 1]"
    }
    lappend chains $order
    lappend links $chain_links
}
set lengths [lmap order $chains { llength $order }]
puts "eco scan: released chains of $lengths flops"

# ---------------------------------------------------------------------------
# Share of each chain
# ---------------------------------------------------------------------------
# Each new flop goes to the chain that is shortest at that moment, so the
# lengths even out.
set new_flops {}
dict for {name inst} $eco_new {
    if {[is_scan_flop $inst]} {
        lappend new_flops $inst
    }
}
set share [lrepeat $scan_chains 0]
set grown $lengths
foreach flop $new_flops {
    set shortest 0
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        if {[lindex $grown $chain] < [lindex $grown $shortest]} {
            set shortest $chain
        }
    }
    lset grown $shortest [expr {[lindex $grown $shortest] + 1}]
    lset share $shortest [expr {[lindex $share $shortest] + 1}]
}
puts "eco scan: shares $share, new lengths $grown"

# ---------------------------------------------------------------------------
# Insertion points
# ---------------------------------------------------------------------------
# Clock latencies as the tree stage's scan order takes them
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency {inst} {
    get_property [sta_pin $inst CLK] arrival_min_rise
}
proc clock_names {inst} {
    lsort [lmap clock [get_property [sta_pin $inst CLK] clocks] { get_property $clock name }]
}

set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { inst_x $flop }]] / [llength $new_flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { inst_y $flop }]] / [llength $new_flops]}]

proc distance {a b} {
    expr {abs([inst_x $a] - [inst_x $b]) + abs([inst_y $a] - [inst_y $b])}
}
proc centre_distance {inst} {
    expr {abs([inst_x $inst] - $::centre_x) + abs([inst_y $inst] - $::centre_y)}
}

# The detour of a link through the new flops' centre. Links into an APB
# flop, a synchronizer stage or a lockup latch are kept as they are.
set chosen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set best -1
    set best_cost 1e9
    set index 0
    foreach link [lindex $links $chain] {
        lassign $link launch flop si_net
        if {![string match scan_in* $launch] && [clock_names $flop] eq "clk" && [clock_names $launch] eq "clk"
            && ![string match *stage* [$flop getName]] && ![string match *stage* [$launch getName]]
            && ![is_lockup [net_driver $si_net]]} {
            set cost [expr {[centre_distance $launch] + [centre_distance $flop] - [distance $launch $flop]}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best < 0} {
        error "eco scan: chain $chain has no link to open"
    }
    lappend chosen $best
}

# Chains whose opening lies nearest take their new flops first, each the
# flops nearest to its opening, in a path from the launching flop.
set free $new_flops
set groups [lrepeat $scan_chains {}]
set by_cost [lsort -real -index 1 [lmap chain [lsearch -all [lrepeat $scan_chains x] x] {
    lassign [lindex $links $chain [lindex $chosen $chain]] launch flop
    list $chain [expr {[centre_distance $launch] + [centre_distance $flop]}]
}]]
foreach entry $by_cost {
    set chain [lindex $entry 0]
    lassign [lindex $links $chain [lindex $chosen $chain]] launch flop
    set group {}
    set here $launch
    for {set taken 0} {$taken < [lindex $share $chain]} {incr taken} {
        set free [lsort -command [list apply {{here a b} {
            set d [expr {[distance $here $a] - [distance $here $b]}]
            expr {$d < 0 ? -1 : ($d > 0 ? 1 : [string compare [$a getName] [$b getName]])}
        }} $here] $free]
        set free [lassign $free next]
        lappend group $next
        set here $next
    }
    lset groups $chain $group
}

# ---------------------------------------------------------------------------
# New links
# ---------------------------------------------------------------------------
# A link into a flop whose clock arrives more than lockup_skew after the
# launching flop's passes through a latch on the launching clock, as in
# the released chains.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set se_pins {}
set link_report {}

proc new_link {launch flop net} {
    global lockup_master lockups lockup_skew block
    set skew [expr {[latency $flop] - [latency $launch]}]
    if {[clock_names $flop] ne [clock_names $launch] || $skew > $lockup_skew} {
        set name "eco_scan_lockup_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $latch setLocation [expr {round(($::dbu * ([inst_x $launch] + [inst_x $flop])) / 2)}] \
            [expr {round(($::dbu * ([inst_y $launch] + [inst_y $flop])) / 2)}]
        $latch setPlacementStatus PLACED
        add_new_cell $latch
        touched $net $latch_net [[$launch findITerm CLK] getNet]
        incr lockups
        set net $latch_net
    }
    [$flop findITerm SI] connect $net
    touched $net
    lappend ::link_report [format "%-40s %-40s %7.1f" [$launch getName] [$flop getName] $skew]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set group [lindex $groups $chain]
    if {[llength $group] == 0} continue
    lassign [lindex $links $chain [lindex $chosen $chain]] launch flop si_net
    set si [$flop findITerm SI]
    $si disconnect

    # The first new flop takes the released link, latch and hold cells
    # included, since its clock is that of the leaf it was placed on.
    set first [lindex $group 0]
    [$first findITerm SI] connect $si_net
    touched $si_net
    set previous $first
    foreach next [lrange $group 1 end] {
        new_link $previous $next [[$previous findITerm QN] getNet]
        set previous $next
    }
    new_link $previous $flop [[$previous findITerm QN] getNet]
    set chains [lreplace $chains $chain $chain [linsert [lindex $chains $chain] \
        [lsearch -exact [lindex $chains $chain] $flop] {*}$group]]
}

# ---------------------------------------------------------------------------
# Scan enable of the new flops
# ---------------------------------------------------------------------------
# Buffers of scan_fanout pins each, fed from the scan enable net that the
# patch stage chose for the new clock gates.
set gate_se NULL
dict for {name inst} $eco_new {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_se [[$inst findITerm SE] getNet]
    }
}
set se_flops [lsort -command {apply {{a b} { expr {[inst_x $a] < [inst_x $b] ? -1 : ([inst_x $a] > [inst_x $b] ? 1 : 0)} }}} $new_flops]
set buffer_master [$db findMaster $scan_buffer]
set buffers 0
while {[llength $se_flops] > 0} {
    set group [lrange $se_flops 0 [expr {$scan_fanout - 1}]]
    set se_flops [lrange $se_flops $scan_fanout end]
    set buffer [odb::dbInst_create $block $buffer_master "eco_scan_en_buffer_$buffers"]
    set net [odb::dbNet_create $block "eco_scan_en_$buffers"]
    [$buffer findITerm A] connect $gate_se
    [$buffer findITerm Y] connect $net
    foreach flop $group {
        [$flop findITerm SE] connect $net
    }
    $buffer setLocation [expr {round($dbu * [tcl::mathop::+ {*}[lmap flop $group { inst_x $flop }]] / [llength $group])}] \
        [expr {round($dbu * [tcl::mathop::+ {*}[lmap flop $group { inst_y $flop }]] / [llength $group])}]
    $buffer setPlacementStatus PLACED
    add_new_cell $buffer
    touched $net $gate_se
    incr buffers
}

place_new_cells

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
set faults 0
foreach flop $new_flops {
    foreach pin {SI SE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            puts "eco scan: [$flop getName]/$pin is open"
            incr faults
        }
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count 0
    set step [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[lindex $step 0] eq "flop"} {
        incr count
        set step [next_on_chain [[[lindex $step 1] findITerm QN] getNet]]
    }
    if {$count != [lindex $grown $chain] || [lindex $step 1] ne "scan_out\[$chain\]"} {
        puts "eco scan: chain $chain holds $count flops, [lindex $grown $chain] expected"
        incr faults
    }
}
if {$faults > 0} {
    error "eco scan: $faults faults in the new links"
}

file mkdir $report_dir
set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    puts $chain_report [format "chain %2d %6d flops  first %s  last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

set order_report [open $report_dir/eco_scan.txt w]
puts $order_report [format "%-6s %9s %6s %9s" chain released added length]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $order_report [format "%-6d %9d %6d %9d" $chain [lindex $lengths $chain] [lindex $share $chain] [lindex $grown $chain]]
}
puts $order_report ""
puts $order_report "lockup latches $lockups, scan enable buffers $buffers"
puts $order_report ""
puts $order_report [format "%-40s %-40s %7s" launch capture "skew ps"]
puts $order_report [join $link_report \n]
close $order_report

save_lists 7_3_scan
write_db $eco_dir/7_3_scan.odb
puts "eco scan: [llength $new_flops] flops in $scan_chains chains of $grown, $lockups lockup latches, $buffers scan enable buffers"
