# ===========================================================================
# model_derates.tcl : sign-off derates on a written timing model
# ===========================================================================

# ---------------------------------------------------------------------------
# Global derates of the constraints
# ---------------------------------------------------------------------------
# Returns the late and the early factor that the constraints set on every
# cell and wire. A model arc sums cell and wire delays, so both kinds must
# have the same factor.
proc sdc_global_derates {sdc} {
    set input [open $sdc]
    set text [read $input]
    close $input
    foreach side {late early} {
        foreach kind {cell_delay net_delay} {
            if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s+-$kind\\s*$" $text -> factor($side,$kind)]} {
                error "model derates: $sdc sets no global -$side -$kind derate"
            }
        }
        if {$factor($side,cell_delay) != $factor($side,net_delay)} {
            error "model derates: $sdc derates cells and wires apart ($side)"
        }
    }
    return [list $factor(late,cell_delay) $factor(early,cell_delay)]
}

# ---------------------------------------------------------------------------
# Delay arcs of a model
# ---------------------------------------------------------------------------
# The model writer folds the derates into the check arcs and writes every
# delay arc underated. This scales the delay tables (cell_rise, cell_fall)
# of the delay arcs in place: late groups by the late factor, early groups
# (those with an sdf_cond, and min_clock_tree_path) by the early one.
# Transitions and checks stay as written.
proc derate_timing_model {model late early} {
    set input [open $model]
    set lines [split [read $input] \n]
    close $input

    set output_lines {}
    set group {}
    set depth 0
    set groups 0
    set noted 0
    foreach line $lines {
        if {$depth == 0} {
            if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                set group [list $line]
                set depth 1
            } elseif {[regexp {^(\s*comment\s*:\s*)"";$} $line -> head] && !$noted} {
                lappend output_lines "$head\"arcs carry OCV derates, late $late, early $early\";"
                set noted 1
            } else {
                lappend output_lines $line
            }
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} continue

        set text [join $group \n]
        set type combinational
        regexp {timing_type\s*:\s*(\w+)} $text -> type
        set factor $late
        if {[regexp {sdf_cond\s*:} $text] || $type eq "min_clock_tree_path"} {
            set factor $early
        }
        set in_delay 0
        foreach entry $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $entry]} {
                set in_delay 1
                incr groups
            } elseif {$in_delay && [regexp {^(\s*(?:values\s*\()?")([^"]*)(".*)$} $entry -> head numbers tail]} {
                set scaled [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor}] }]
                set entry $head[join $scaled ,]$tail
            } elseif {[string match "*\}*" $entry]} {
                set in_delay 0
            }
            lappend output_lines $entry
        }
        set group {}
    }
    if {$depth != 0} {
        error "model derates: $model ends inside a timing group"
    }

    set output [open $model w]
    puts -nonewline $output [join $output_lines \n]
    close $output
    return $groups
}
