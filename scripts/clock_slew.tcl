# ===========================================================================
# clock_slew.tcl : worst clock pin slews at TT and their drivers
# ===========================================================================
# SLEW_DB names a routed database, SLEW_SPEF its extracted parasitics and
# SLEW_OUT the table written. The worst clock pin of each kind is traced,
# and the pins that SLEW_PINS names. With SLEW_LIMIT (ps) every clock pin
# is judged against it, and SLEW_ALL takes the slew of each pin.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0

foreach name {SLEW_DB SLEW_SPEF SLEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock_slew $name is not set"
        exit 1
    }
}
foreach file [list $::env(SLEW_DB) $::env(SLEW_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL clock_slew $file is missing"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Design at TT
# ---------------------------------------------------------------------------
# One corner only, as in check_timing_model.tcl. The constraints set port
# loads, so the parasitics are read again after them.
foreach lib $corner_libs(TT) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
read_sdc $sdc_file
read_spef $::env(SLEW_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock pins by kind
# ---------------------------------------------------------------------------
proc slew_ps {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set kinds {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set kinds [get_full_name $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set kinds [get_full_name $pin] latch
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        dict set kinds [$inst getName]/CLK gate
    } elseif {[$master isBlock]} {
        dict set kinds [$inst getName]/clk macro
    }
}

# A clock pin held by a tie cell (the spare flops) is not in the tree
proc tied {name} {
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set ranked {}
set unclocked {}
set tied_pins 0
dict for {name kind} $kinds {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "FAIL clock_slew no pin $name"
        exit 1
    }
    if {[llength [get_property $pin clocks]] == 0} {
        if {[tied $name]} {
            incr tied_pins
            continue
        }
        lappend unclocked $name
    }
    lappend ranked [list $name $kind [slew_ps $pin]]
}
set ranked [lsort -real -decreasing -index 2 $ranked]

# The worst pin of each kind, then the named ones
set traced {}
foreach kind {flop latch gate macro} {
    set pins [lsearch -all -inline -index 1 $ranked $kind]
    if {[llength $pins] == 0} {
        puts "FAIL clock_slew no $kind clock pins"
        exit 1
    }
    lassign [lindex $pins 0] name - slew
    puts [format "%-6s %6d pins, worst %5.1f ps at %s" $kind [llength $pins] $slew $name]
    lappend traced $name
}
puts "clock pins tied off: $tied_pins, without a clock: [llength $unclocked]"
if {[info exists ::env(SLEW_PINS)]} {
    foreach name $::env(SLEW_PINS) {
        if {![dict exists $kinds $name]} {
            puts "FAIL clock_slew $name is not a clock pin"
            exit 1
        }
        if {$name ni $traced} {
            lappend traced $name
        }
    }
}
puts "clock pins: [llength $ranked]"

# ---------------------------------------------------------------------------
# Trace each pin back to its clock port
# ---------------------------------------------------------------------------
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

proc place_um {inst} {
    lassign [$inst getLocation] x y
    return [format "%.1f\t%.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc fanout {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The input of a clock cell that carries the clock onward
proc clock_input {inst} {
    foreach name {CLK A A1 A2 B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/$name]
        if {[llength [get_property $pin clocks]] > 0} {
            return $iterm
        }
    }
    return "NULL"
}

set output [open $::env(SLEW_OUT) w]
puts $output "# sink\tslew_ps\tstep\tnet\tdriver\tdriver_master\tdriver_slew_ps\tfanout\twire_um\tx_um\ty_um"
foreach sink $traced {
    set slew [slew_ps [get_pins $sink]]
    set iterm [$block findITerm $sink]
    if {$iterm eq "NULL"} {
        puts "FAIL clock_slew $sink is not in the database"
        exit 1
    }
    puts "$sink at [join [place_um [$iterm getInst]] {, }] um: [format %.1f $slew] ps"
    set step 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "FAIL clock_slew [$iterm getInst] has no clock net"
            exit 1
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set row [list $sink [format %.1f $slew] $step [$net getName]]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]] == 0} {
                puts "FAIL clock_slew net [$net getName] has no driver"
                exit 1
            }
            lappend row port - - [fanout $net] [format %.1f [wire_um $net]] - -
            puts $output [join $row \t]
            break
        }
        set inst [$driver getInst]
        set out [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend row [$inst getName] [[$inst getMaster] getName] \
            [format %.1f [slew_ps $out]] [fanout $net] [format %.1f [wire_um $net]] [place_um $inst]
        puts $output [join $row \t]
        set iterm [clock_input $inst]
        if {$iterm eq "NULL"} {
            puts "FAIL clock_slew the trace of $sink stops at [$inst getName]"
            exit 1
        }
        incr step
    }
}
close $output
puts "clock slew trace written to $::env(SLEW_OUT)"

# ---------------------------------------------------------------------------
# Every pin against the limit
# ---------------------------------------------------------------------------
if {[info exists ::env(SLEW_ALL)] && $::env(SLEW_ALL) ne ""} {
    set output [open $::env(SLEW_ALL) w]
    puts $output "# pin\tkind\tslew_ps"
    foreach entry $ranked {
        puts $output [format "%s\t%s\t%.1f" {*}$entry]
    }
    close $output
}
if {![info exists ::env(SLEW_LIMIT)] || $::env(SLEW_LIMIT) eq ""} {
    exit 0
}
set limit $::env(SLEW_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
    puts "FAIL clock_pins the limit '$limit' is not a slew in ps"
    exit 1
}

set over {}
foreach entry $ranked {
    if {[lindex $entry 2] > $limit} {
        lappend over $entry
    }
}
foreach kind {flop latch gate macro} {
    set count [llength [lsearch -all -index 1 $over $kind]]
    puts [format "%-6s %6d pins above %g ps" $kind $count $limit]
}
foreach entry $over {
    lassign $entry name kind slew
    puts [format "above %-6s %5.1f ps at %s" $kind $slew $name]
}

# A pin that no clock reaches has no slew to judge
foreach name $unclocked {
    puts "no clock at $name"
}
if {[llength $unclocked] > 0} {
    puts "FAIL clock_pins [llength $unclocked] clock pins carry no clock"
    exit 1
}
if {[llength $over] > 0} {
    puts [format "FAIL clock_pins %d of %d clock pins above %g ps at TT" [llength $over] [llength $ranked] $limit]
    exit 1
}
lassign [lindex $ranked 0] name kind slew
puts [format "PASS clock_pins %d clock pins at most %g ps at TT, worst %.1f ps at %s %s" \
    [llength $ranked] $limit $slew $kind $name]
