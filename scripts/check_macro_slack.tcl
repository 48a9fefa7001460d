# ===========================================================================
# check_macro_slack.tcl : setup slack of the functional macro paths
# ===========================================================================
# CHECK_DB names the routed database and CHECK_SPEF its extracted
# parasitics. CHECK_EDIT, if set, names a script that edits the design
# before the check.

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
    set parasitics "extracted, $::env(CHECK_SPEF)"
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
# Paths at every macro pin
# ---------------------------------------------------------------------------
# One path per input pin, the worst at SS in function, the worst path
# through each read data pin, and the worst path into the enable of the
# macro's clock gate. A pin without a timed path fails, as its slack is
# unknown.
set scene SS
set pin_groups {addr_in wd_in we_in ce_in rd_out gate_en}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]

set untimed {}
foreach macro $macros {
    foreach group $pin_groups {
        set worst($macro,$group) {}
    }
    set inputs {}
    foreach group {addr_in wd_in we_in ce_in} {
        lappend inputs {*}[get_pins $macro/$group*]
    }
    set timed {}
    foreach path [find_timing_paths -to $inputs -scenes $scene -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set group [lindex [split [lindex [split $pin /] end] {[}] 0]
        set slack [get_property $path slack]
        dict set timed $pin 1
        if {$worst($macro,$group) eq {} || $slack < [lindex $worst($macro,$group) 0]} {
            set worst($macro,$group) [list $slack [get_full_name [get_property $path startpoint]] $pin]
        }
    }
    foreach pin $inputs {
        if {![dict exists $timed [get_full_name $pin]]} {
            lappend untimed [get_full_name $pin]
        }
    }
    # The clock gate in front of the macro, through any buffer
    set driver [[ord::get_db_block] findInst $macro]
    set gate {}
    while {$gate eq {}} {
        set net [[$driver findITerm [expr {[[$driver getMaster] isBlock] ? "clk" : "A"}]] getNet]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq {} || [string match ICG* [[$driver getMaster] getName]]} {
            set gate $driver
            break
        }
        if {![string match BUF* [[$driver getMaster] getName]]} break
    }
    if {$gate eq {}} {
        lappend untimed "$macro/clk (no clock gate)"
    } else {
        set enable [get_pins [$gate getName]/ENA]
        set path [lindex [find_timing_paths -to $enable -scenes $scene -path_delay max] 0]
        if {$path eq {}} {
            lappend untimed [get_full_name $enable]
        } else {
            set worst($macro,gate_en) [list [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name $enable]]
        }
        # The enable's two sources: a macro read (the tag compare, for the
        # data ways) and registers alone, which stands for an enable known
        # a cycle earlier.
        foreach kind {macro register} {
            set worst($macro,en_$kind) {}
        }
        foreach path [find_timing_paths -to $enable -scenes $scene -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
            set start [get_property $path startpoint]
            set start_inst [[ord::get_db_block] findInst [get_full_name [get_property $start instance]]]
            set kind [expr {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock] ? "macro" : "register"}]
            set slack [get_property $path slack]
            if {$worst($macro,en_$kind) eq {} || $slack < $worst($macro,en_$kind)} {
                set worst($macro,en_$kind) $slack
            }
        }
    }
    foreach pin [get_pins $macro/rd_out*] {
        set path [lindex [find_timing_paths -through $pin -scenes $scene -path_delay max] 0]
        if {$path eq {}} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set slack [get_property $path slack]
        if {$worst($macro,rd_out) eq {} || $slack < [lindex $worst($macro,rd_out) 0]} {
            set worst($macro,rd_out) [list $slack [get_full_name $pin] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "Worst setup slack in ps, func mode at $scene, parasitics $parasitics"
puts [format "%-52s %9s %9s %9s %9s %9s %9s" macro {*}$pin_groups]
foreach macro $macros {
    set row {}
    foreach group $pin_groups {
        lappend row [expr {$worst($macro,$group) eq {} ? "none" : [format %.1f [lindex $worst($macro,$group) 0]]}]
    }
    puts [format "%-52s %9s %9s %9s %9s %9s %9s" $macro {*}$row]
}
puts ""
puts "Clock gate enables by source: from a macro read (the tag compare) and from registers alone"
puts [format "%-52s %12s %12s" macro from_macro from_register]
foreach macro $macros {
    set row {}
    foreach kind {macro register} {
        set value [expr {[info exists worst($macro,en_$kind)] ? $worst($macro,en_$kind) : {}}]
        lappend row [expr {$value eq {} ? "none" : [format %.1f $value]}]
    }
    puts [format "%-52s %12s %12s" $macro {*}$row]
}

set overall {}
foreach group $pin_groups {
    set group_worst {}
    foreach macro $macros {
        set entry $worst($macro,$group)
        if {$entry ne {} && ($group_worst eq {} || [lindex $entry 0] < [lindex $group_worst 0])} {
            set group_worst $entry
        }
    }
    if {$group_worst eq {}} {
        puts [format "%-8s no timed path" $group]
        continue
    }
    lassign $group_worst slack from to
    puts [format "%-8s worst %8.1f ps  from %s  to %s" $group $slack $from $to]
    if {$overall eq {} || $slack < [lindex $overall 0]} {
        set overall [list $slack $group]
    }
}
puts "note: the SRAM views are typical only and serve every corner, so these slacks are estimates"

if {[llength $untimed] > 0} {
    puts "FAIL macro_slack [llength $untimed] macro pins have no timed path: [lrange $untimed 0 4]"
    exit 1
}
if {$overall eq {}} {
    puts "FAIL macro_slack no macro path was timed"
    exit 1
}
lassign $overall slack group
set limit 60.0
set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
puts [format "%s macro_slack worst %.1f ps at %s of %d macros (limit %.0f ps, func at %s, %s parasitics, estimate)" \
    $verdict $slack $group [llength $macros] $limit $scene [lindex [split $parasitics ,] 0]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
