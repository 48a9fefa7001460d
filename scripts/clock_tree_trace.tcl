# ===========================================================================
# clock_tree_trace.tcl : clock tree cells and sinks with their arrivals
# ===========================================================================
# TRACE_DB names a database after the clock tree, TRACE_SPEF its extracted
# parasitics (placement estimates without it) and TRACE_OUT the table
# written. TRACE_EDIT, if set, names a script that edits the design first.
# Arrivals are the late one at SS and the early one at FF, each with its
# 5% derate, as in check_clock_latency.tcl.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func}
set stage_input $::env(TRACE_DB)
source flow/setup.tcl

if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
    read_spef $::env(TRACE_SPEF)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(TRACE_EDIT)] && $::env(TRACE_EDIT) ne ""} {
    source $::env(TRACE_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Tree reports
# ---------------------------------------------------------------------------
report_clock_skew -setup -clocks clk -digits 1
report_clock_skew -hold -clocks clk -digits 1
report_clock_latency -clocks clk -digits 1

# ---------------------------------------------------------------------------
# Walk from the clock port
# ---------------------------------------------------------------------------
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc arrivals {name} {
    set pin [get_pins $name]
    return [format "%.1f\t%.1f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [format "%.1f" [expr {[$wire getLength] / double($::dbu)}]]
}

set output [open $::env(TRACE_OUT) w]
puts $output "# kind\tlevel\tname\tmaster\tdriver\tgates\tin_SS\tin_FF\tout_SS\tout_FF\tfanout\twire_um\tx_um\ty_um"

# Each entry is a net, the level of the cells it feeds, the cell that
# drives it and the clock gates passed on the way.
set stack [list [list [[$block findBTerm clk] getNet] 1 clk {}]]
while {[llength $stack] > 0} {
    lassign [lindex $stack end] net level driver gates
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        set pin_name $name/[[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        set place [format "%.1f\t%.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set out [output_iterm $inst]
        set cell [get_lib_cells -quiet -of_objects [get_cells $name]]
        set passes [expr {![$master isBlock] && $out ne "NULL" && (
            [string match ICG* [$master getName]] ||
            ($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])))}]
        if {!$passes} {
            puts $output [join [list sink $level $pin_name [$master getName] $driver [join $gates ,] \
                [arrivals $pin_name] - - - - $place] \t]
            continue
        }
        set out_net [$out getNet]
        set out_name $name/[[$out getMTerm] getName]
        set fanout [llength [lsearch -all -inline -not [lmap i [$out_net getITerms] {$i isInputSignal}] 0]]
        set kind [expr {[string match ICG* [$master getName]] ? "gate" : "buffer"}]
        puts $output [join [list $kind $level $name [$master getName] $driver [join $gates ,] \
            [arrivals $pin_name] [arrivals $out_name] $fanout [wire_um $out_net] $place] \t]
        set next_gates $gates
        if {$kind eq "gate"} {
            lappend next_gates $name
        }
        lappend stack [list $out_net [expr {$level + 1}] $name $next_gates]
    }
}
close $output
puts "clock tree trace written to $::env(TRACE_OUT)"
