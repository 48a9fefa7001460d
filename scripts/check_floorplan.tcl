# ===========================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ===========================================================================
# CHECK_DB names the database. CHECK_EDIT, if set, names a script that
# edits the design before the checks.

source flow/settings.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS %-22s %s" $name $detail]
    } else {
        puts [format "FAIL %-22s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
verdict outline_aspect [expr {abs($die_width - $die_aspect * $die_height) < 0.01}] \
    [format "die %.3f x %.3f um" $die_width $die_height]

set start [odb::dbDoubleProperty_find $block starting_utilization]
if {$start eq "NULL"} {
    verdict starting_utilization 0 "no figure recorded by the floorplan"
} else {
    verdict starting_utilization [expr {abs([$start getValue] - 100.0 * $core_utilization) <= 1.0}] \
        [format "%.1f %% of the core" [$start getValue]]
}

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict placed_utilization [expr {$placed >= 100.0 * $core_utilization && $placed <= 75.0}] \
    [format "%.1f %% of the core" $placed]

# SLVT cells at most a quarter of the logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
verdict slvt_share [expr {$slvt_cells <= 0.25 * $logic_cells}] \
    [format "%d of %d cells, %.1f %%" $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macro_total [tcl::mathop::+ {*}[dict values $macro_counts]]
verdict macro_count [expr {[llength $macros] == $macro_total}] "[llength $macros] macros of $macro_total"

foreach {group pattern} $macro_groups {
    set names {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set members($group) [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

# Facing pairs: the west macro mirrored, the east one upright, pins on
# either side of a channel of 10 to 12 um. ccc_m14 checks its own columns.
foreach group [expr {$level eq "ccc_m14" ? {} : {ctx_tag stag_tag stag_data ctx_data}}] {
    foreach {west east} $members($group) {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap >= 10.0 && $gap <= 12.0}]
        verdict macro_pair $ok [format "%s %s / %s %s, channel %.2f um" \
            [$west getName] [$west getOrient] [$east getName] [$east getOrient] $gap]
    }
}

# Arrangement of the level's macros
source scripts/check_floorplan_$level.tcl

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No standard cell within the row keep-out of a macro.
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set margin [expr {round($row_keepout * $dbu) - 1}]
        set macro_box [$macro getBBox]
        if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
            [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in a keep-out [lrange $intruders 0 2]"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each signal pin on its edge and on the layer that crosses that edge.
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    switch -glob $name {
        desc_*  { set edge west }
        res_*   { set edge east }
        m_axi_* { set edge south }
        default { set edge north }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { lappend found west $layer }
            if {[$box xMax] == [$die xMax]} { lappend found east $layer }
            if {[$box yMin] == [$die yMin]} { lappend found south $layer }
            if {[$box yMax] == [$die yMax]} { lappend found north $layer }
        }
    }
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {[llength $found] != 2 || [lindex $found 0] ne $edge || [lindex $found 1] ne $layer} {
        lappend misplaced "$name ($found)"
    }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] \
    "$signal_pins pins, [llength $misplaced] off their edge [lrange $misplaced 0 2]"

# ---------------------------------------------------------------------------
# Routing and supply layers
# ---------------------------------------------------------------------------
set top_signal [lindex $signal_layers end]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
verdict signal_layers [expr {$top_signal eq "M7" && [lindex $clock_layers end] eq "M7"}] \
    "signals [join $signal_layers -], clocks [join $clock_layers -]"

set supply_layers {}
foreach net [list $supply_net $ground_net] {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq "M9"}] "supply pins on $supply_layers"

set above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend above [$net getName]
            break
        }
    }
}
verdict signal_wires [expr {[llength $above] == 0}] "[llength $above] signal nets above $top_signal"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from scan_in through the SI pins to scan_out,
# also through the buffers, delay cells and inverter pairs that repair has
# put on the way.
proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {$pin eq "A" && $depth < 8 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && $depth < 8 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [scan_loads $net 0]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        set next [lindex $next 0]
        if {[dict exists $on_chain [$next getName]]} {
            lappend chain_faults "chain $chain loops at [$next getName]"
            break
        }
        dict set on_chain [$next getName] $chain
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]" 0]} {
        lappend chain_faults "chain $chain does not reach scan_out"
    } else {
        foreach pattern $sync_first_stages {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    "$scan_chains chains [lrange $chain_faults 0 2]"
verdict scan_balance [expr {$longest - $shortest <= 10}] "lengths $shortest to $longest"
verdict scan_coverage [expr {[dict size $on_chain] == [llength $flops]}] \
    "[dict size $on_chain] of [llength $flops] scan flops on a chain"

# scan_en reaches every SE pin through buffers, delay cells and inverter
# pairs alone.
# No net of the tree, the port's own included, drives more than twice
# scan_fanout pins, which leaves room for what repair adds.
set unreached 0
set widest 0
foreach name $flops {
    set net [[[$block findInst $name] findITerm SE] getNet]
    set steps 0
    set inversions 0
    while {$net ne "NULL" && $steps < 16} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        set widest [expr {max($widest, $loads)}]
        if {[llength [$net getBTerms]] > 0} break
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
        incr steps
    }
    if {$net eq "NULL" || [$net getName] ne "scan_en" || $inversions % 2} {
        incr unreached
    }
}
verdict scan_enable_tree [expr {$unreached == 0 && $widest <= 2 * $scan_fanout}] \
    "$unreached SE pins off the tree, widest net $widest pins"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures > 0} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
exit 0
