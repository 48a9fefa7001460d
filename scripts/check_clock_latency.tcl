# ===========================================================================
# check_clock_latency.tcl : clock latency at port registers and macros
# ===========================================================================
# CHECK_DB names the database after the clock tree and CHECK_SPEF its
# extracted parasitics. CHECK_EDIT, if set, names a script that edits the
# design before the check.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func}
set stage_input $::env(CHECK_DB)
source flow/setup.tcl

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from global routing"
} else {
    # A database from before routing holds no global routes.
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------
# The timer keeps one arrival per pin over both corners, so the late
# arrival is the one at SS and the early arrival the one at FF, each with
# its 5% derate.
set clock_pin {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin [get_full_name [get_property $pin instance]] $pin
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]

proc latency {pin scene} {
    if {$scene eq "SS"} {
        return [get_property $pin arrival_max_rise]
    }
    return [get_property $pin arrival_min_rise]
}

# Registers whose clock pins start paths into the pins, macros left out
proc launching_registers {pins} {
    set found {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        set inst [get_full_name [get_property $pin instance]]
        if {[dict exists $::clock_pin $inst] && $inst ni $::macros} {
            dict set found $inst 1
        }
    }
    return [dict keys $found]
}

# Registers that capture paths from the pins, macros left out
proc capturing_registers {pins} {
    set found {}
    foreach pin [get_fanout -from $pins -endpoints_only] {
        set inst [get_full_name [get_property $pin instance]]
        if {[dict exists $::clock_pin $inst] && $inst ni $::macros
            && [get_full_name $pin] ne [get_full_name [dict get $::clock_pin $inst]]} {
            dict set found $inst 1
        }
    }
    return [dict keys $found]
}

proc statistics {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    return [list $low $high $mean [expr {$high - $low}] $spread]
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Printed for reference only. The sign-off clocks check holds these groups
# to 5% of the period or 30 ps of their mean arrival.
set port_groups {
    descriptor {clk  {desc_valid desc_data[*]} {desc_ready}}
    result     {clk  {res_ready} {res_valid res_data[*]}}
    axi        {clk  {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
                      m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}
                     {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_wvalid m_axi_wdata[*]
                      m_axi_bready m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_rready}}
    apb        {pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
                     {apb_prdata[*] apb_pready apb_pslverr}}
    test       {clk  {test_bist_start} {test_bist_done test_bist_fail}}
}

set failures {}
puts "Clock latency in ps, func mode, $parasitics parasitics"
puts "Port registers, for reference: the sign-off limit is 5% of the period or 30 ps from the mean"
puts [format "%-12s %-5s %-5s %6s %8s %8s %8s %7s %9s %8s" \
    group clock scene regs min max mean skew from_mean limit]
foreach {group spec} $port_groups {
    lassign $spec clock inputs outputs
    set registers [lsort -unique [concat \
        [capturing_registers [get_ports $inputs]] \
        [launching_registers [get_ports $outputs]]]]
    if {[llength $registers] == 0} {
        lappend failures "$group has no port registers"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    foreach scene {SS FF} {
        set values [lmap inst $registers { latency [dict get $clock_pin $inst] $scene }]
        lassign [statistics $values] low high mean skew spread
        puts [format "%-12s %-5s %-5s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %8.1f" \
            $group $clock $scene [llength $registers] $low $high $mean $skew $spread $window]
    }
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# Each macro's clock gate hangs on the free tree where the macro clock pin
# comes macro_clock_advance ps ahead of the registers at FF
# (flow/macro_clock.tcl). Each pin must lie in the window from that advance
# plus the tree's skew target ahead of the mean arrival at its registers to
# the skew target behind it. At SS the window scales with the tree's
# latency, the ratio of the registers' mean arrivals at SS and FF.
set bound $clock_max_skew
puts ""
puts "Macro clock pins against the mean of the registers on their paths"
puts [format "%-48s %-5s %8s %6s %8s %8s %8s %8s" macro scene latency regs "reg mean" offset low high]
set worst {}
foreach macro $macros {
    set inputs {}
    foreach group {addr_in wd_in we_in ce_in} {
        lappend inputs {*}[get_pins $macro/$group*]
    }
    set registers [lsort -unique [concat \
        [launching_registers $inputs] \
        [capturing_registers [get_pins $macro/rd_out*]]]]
    if {[llength $registers] == 0} {
        lappend failures "$macro has no registers on its paths"
        continue
    }
    set macro_clock [get_pins $macro/clk]
    foreach scene {SS FF} {
        set values [lmap inst $registers { latency [dict get $clock_pin $inst] $scene }]
        set reg_mean($scene) [lindex [statistics $values] 2]
    }
    set ratio [expr {$reg_mean(SS) / $reg_mean(FF)}]
    foreach scene {SS FF} {
        set scale [expr {$scene eq "SS" ? $ratio : 1.0}]
        set low  [expr {-($macro_clock_advance + $bound) * $scale}]
        set high [expr {$bound * $scale}]
        set arrival [latency $macro_clock $scene]
        set offset [expr {$arrival - $reg_mean($scene)}]
        puts [format "%-48s %-5s %8.1f %6d %8.1f %+8.1f %+8.1f %+8.1f" $macro $scene $arrival [llength $values] \
            $reg_mean($scene) $offset $low $high]
        # The worst is the pin nearest an edge of its window, by its share.
        set margin [expr {min($offset - $low, $high - $offset) / $scale}]
        if {$worst eq {} || $margin < [lindex $worst 0]} {
            set worst [list $margin $offset $macro $scene $low $high]
        }
        if {$offset < $low || $offset > $high} {
            lappend failures [format "%s at %s %+.1f ps" $macro $scene $offset]
        }
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$worst eq {}} {
    puts "FAIL clock_latency no macro clock pin was measured: [lrange $failures 0 3]"
    exit 1
}
lassign $worst margin offset macro scene low high
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts [format "%s clock_latency macro clock offset nearest its window %+.1f ps, %s at %s (window %+.1f to %+.1f ps)%s" \
    $verdict $offset $macro $scene $low $high \
    [expr {[llength $failures] ? ", outside: [lrange $failures 0 3]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
