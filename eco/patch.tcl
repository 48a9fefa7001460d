# ===========================================================================
# patch.tcl : ECO stage 1, new cells and nets of the register file
# ===========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
set stage_modes {func}
set stage_input $::env(ECO_START)
source flow/setup.tcl
source eco/common.tcl
source $eco_dir/eco_cells.tcl

load_lists {}

# ---------------------------------------------------------------------------
# Released flops and nets that the change reads or rewires
# ---------------------------------------------------------------------------
set by_plain {}
foreach inst [$block getInsts] {
    dict set by_plain [plain_name [$inst getName]] $inst
}

proc released_flop {name} {
    if {![dict exists $::by_plain $name]} {
        error "eco: no flop $name in the released database"
    }
    set inst [dict get $::by_plain $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco: $name is a [[$inst getMaster] getName], not a scan flop"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# A result port's net inside its port buffer
proc port_inner_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set bterm_io [[$::block findBTerm $port] getIoType]
    if {$bterm_io eq "OUTPUT"} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_buffer $driver]} {
            return [pin_net $driver A]
        }
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# Where the new logic meets the register file: the response and request flops
set anchor_insts {}
foreach name [dict keys $by_plain] {
    if {[regexp {^u_regs\.(access|response_data|response_error)} $name]} {
        lappend anchor_insts [dict get $by_plain $name]
    }
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap inst $anchor_insts { inst_x $inst }]] / [llength $anchor_insts]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap inst $anchor_insts { inst_y $inst }]] / [llength $anchor_insts]}]
puts [format "eco: register file anchor at %.1f %.1f um over %d flops" $anchor_x $anchor_y [llength $anchor_insts]]

proc anchor_distance {inst} {
    expr {abs([inst_x $inst] - $::anchor_x) + abs([inst_y $inst] - $::anchor_y)}
}

# Nets below a driver, through buffers and inverter pairs, that keep its
# polarity. Repair has put inverter pairs into the scan enable tree.
proc buffered_nets {net} {
    set found [list $net]
    set parity [dict create [$net getName] 0]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set flip [dict get $parity [$current getName]]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                set next_flip $flip
            } elseif {[string match INV* $master]} {
                set next_flip [expr {1 - $flip}]
            } else {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && ![dict exists $parity [$next getName]]} {
                dict set parity [$next getName] $next_flip
                lappend queue $next
                if {$next_flip == 0} {
                    lappend found $next
                }
            }
        }
    }
    return $found
}

proc nearest_net {nets} {
    set best NULL
    set best_distance 1e9
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set distance [anchor_distance $driver]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no driven net among [llength $nets]"
    }
    return $best
}

# Core reset: the synchronizer's output and its buffers
set reset_sync [dict get $by_plain u_core_reset_sync.u_bypass]
set reset_net [nearest_net [buffered_nets [pin_net $reset_sync Y]]]

# Scan enable: the port's buffer tree
set scan_enable_net [nearest_net [lrange [buffered_nets [[$block findBTerm scan_en] getNet]] 1 end]]

# Clock: the leaf of the free tree that clocks register file flops nearest
# the anchor. Gated leaves are left out: their root is an ICG. The place
# stage moves each new clock pin to the free leaf nearest its cell.
set leaf_nets {}
dict for {name inst} $by_plain {
    if {[string match u_regs.* $name] && [string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ni $leaf_nets && [free_leaf $net]} {
            lappend leaf_nets $net
        }
    }
}
set clock_net [nearest_net $leaf_nets]
puts "eco: clock leaf [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable_net getName]"

# Nets that repair must leave alone: the clock, reset and scan enable
# trees that the new cells join
set held [open $eco_dir/eco_held.txt w]
foreach net [list $clock_net $reset_net $scan_enable_net] {
    puts $held [$net getName]
}
close $held

# ---------------------------------------------------------------------------
# Port map of the new cells
# ---------------------------------------------------------------------------
# The handshake of the result port drives the output buffer's load and
# clock gate late in the cycle. The new cells take it through a buffer of
# their own beside its driver, so that its wires to them load it with one
# pin alone.
set pinned [open $eco_dir/eco_pinned.txt w]
proc isolated_tap {net name} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] "eco_${name}_buffer"]
    set tap [odb::dbNet_create $::block "eco_${name}_tap"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap
    add_new_cell $buffer
    touched $net $tap
    puts $::pinned "[$buffer getName] [$net getName]"
    return $tap
}

set port_map {}
dict set port_map clk         $clock_net
dict set port_map rst_n       $reset_net
dict set port_map test_enable $scan_enable_net
dict set port_map res_valid   [isolated_tap [port_inner_net res_valid] res_valid]
dict set port_map res_ready   [isolated_tap [port_inner_net res_ready] res_ready]
close $pinned
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_map "res_status\[$bit\]" [port_inner_net "res_data\[[expr {24 + $bit}]\]"]
}
for {set bit 0} {$bit < 24} {incr bit} {
    dict set port_map "res_conn_id\[$bit\]" [port_inner_net "res_data\[$bit\]"]
}
dict set port_map access_n       [pin_net [released_flop u_regs.access] QN]
dict set port_map access_write_n [pin_net [released_flop u_regs.access_write] QN]
for {set bit 0} {$bit < 12} {incr bit} {
    dict set port_map "access_addr_n\[$bit\]" [pin_net [released_flop "u_regs.access_addr\[$bit\]"] QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set port_map "access_wdata_n\[$bit\]" [pin_net [released_flop "u_regs.access_wdata\[$bit\]"] QN]
}

# The response flops take the new next state; their released one feeds it
set rewired {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {[lsearch -exact $eco_passed "response_data $bit"] >= 0} continue
    set flop [released_flop "u_regs.response_data\[$bit\]"]
    dict set port_map "response_data_d\[$bit\]" [pin_net $flop D]
    set next [odb::dbNet_create $block "eco_response_data_next_$bit"]
    dict set port_map "response_data_next\[$bit\]" $next
    lappend rewired $flop $next
}
set flop [released_flop u_regs.response_error]
dict set port_map response_error_d [pin_net $flop D]
set next [odb::dbNet_create $block eco_response_error_next]
dict set port_map response_error_next $next
lappend rewired $flop $next

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
# Flops are made as their scan twins at once. Gates that clock more than
# eight flops are taken at drive 4, as the macro gates are.
set internal {}
set created {}
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        set master [dict get $scan_flop_map DFFHQNx$size]_ASAP7_75t_$flavour
    }
    set master_db [$db findMaster $master]
    if {$master_db eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $master_db [db_name u_regs.$name]]
    if {$inst eq "NULL"} {
        error "eco: u_regs.$name exists already"
    }
    add_new_cell $inst
    lappend created $inst
    foreach {pin net_name} $pins {
        if {[dict exists $port_map $net_name]} {
            set net [dict get $port_map $net_name]
        } elseif {[regexp {^[a-z_]+(\[[0-9]+\])?$} $net_name] && ![string match _* $net_name]} {
            error "eco: port $net_name of $name is not mapped"
        } else {
            if {![dict exists $internal $net_name]} {
                dict set internal $net_name [odb::dbNet_create $block "eco_u_regs_[string map {[ _ ] _ . _} $net_name]"]
            }
            set net [dict get $internal $net_name]
        }
        [$inst findITerm $pin] connect $net
        touched $net
    }
}

foreach {flop next} $rewired {
    set d [$flop findITerm D]
    $d disconnect
    $d connect $next
    touched $next
}

# Drive of the gated clocks
foreach inst $created {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > 8} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    }
    puts "eco: [$inst getName] gates $loads flops as [[$inst getMaster] getName]"
}

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------
set faults 0
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SI SE}} {
            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr faults
        }
    }
}
dict for {name net} $internal {
    if {[net_driver $net] eq "NULL"} {
        puts "eco: net $name has no driver"
        incr faults
    }
}
if {$faults > 0} {
    error "eco: $faults faults in the patch"
}

global_connect
save_lists 7_1_patch
write_db $eco_dir/7_1_patch.odb
puts "eco patch: [llength $created] cells, [dict size $internal] new nets,\
    [expr {[llength $rewired] / 2}] flops rewired, [dict size $eco_touched] nets touched"
