# ===========================================================================
# check_timing_model.tcl : port slacks of the flat block or its model
# ===========================================================================
# CHECK_SIDE is flat or model, CHECK_CORNER SS, TT or FF, CHECK_MODE func
# or shift. CHECK_VIEWS names the views folder, CHECK_MODEL the Liberty model
# (model side) and CHECK_TABLE the table to write. CHECK_EDIT, if set,
# names a script that runs before the table is written.

source flow/settings.tcl
set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set mode      $::env(CHECK_MODE)
set view_dir  $::env(CHECK_VIEWS)
set table     $::env(CHECK_TABLE)
set work_dir  [file dirname $table]
file mkdir $work_dir

foreach file [list $view_dir/$design.v $view_dir/$design.lef $view_dir/${design}_$mode.sdc $view_dir/${design}_$corner.spef] {
    if {![file exists $file]} {
        puts "FAIL timing_model $file is missing"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Port constraints
# ---------------------------------------------------------------------------
# The mode's constraints as written for the NIC, with every port delay at
# 0 and without its reference pin, so that each slack counts from the
# clock edge at the block's clock pin. The model side keeps only the lines
# on ports and clocks, since the block's inner pins and cells are not in
# it. The model's arcs carry the block's derates, so the model side keeps
# the global derates, as the NIC has them, and sets the instance's own
# derates to 1, as the integration notes ask of the NIC.
set input [open $view_dir/${design}_$mode.sdc]
set text [read $input]
close $input
regsub -all {\\\n\s*} $text { } text

set port_lines {}
set flat_lines {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        regsub {^(set_(input|output)_delay) [-0-9.]+ } $line {\1 0 } line
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    }
    lappend flat_lines $line
    if {![regexp {get_pins|get_cells|get_lib_cells|-through} $line]} {
        lappend port_lines $line
    }
}
set port_sdc $work_dir/${mode}_${corner}_$side.sdc
set output [open $port_sdc w]
puts $output [join [expr {$side eq "flat" ? $flat_lines : $port_lines}] \n]
close $output

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
if {$side eq "flat"} {
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
    read_db $result_dir/6_final.odb
    read_spef $view_dir/${design}_$corner.spef
    read_sdc $port_sdc
    read_spef $view_dir/${design}_$corner.spef
} else {
    set model $::env(CHECK_MODEL)
    if {![file exists $model]} {
        puts "FAIL timing_model $model is missing"
        exit 1
    }
    read_liberty $model

    # A top that holds one instance of the block, with the block's ports
    set input [open $view_dir/$design.v]
    set ports {}
    set declarations {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range $name;"
        } elseif {[regexp {^\s*wire } $line]} {
            break
        }
    }
    close $input
    set wrapper $work_dir/${design}_model_top.v
    set output [open $wrapper w]
    puts $output "module ${design}_model_top ([join $ports {, }]);"
    puts $output [join $declarations \n]
    puts $output "  $design u_block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
    puts $output "endmodule"
    close $output

    read_lef $tech_lef
    read_lef $view_dir/$design.lef
    read_verilog $wrapper
    link_design ${design}_model_top
    read_sdc $port_sdc
    foreach bound {early late} {
        foreach kind {cell_delay cell_check} {
            set_timing_derate -$bound -$kind 1.0 [get_cells u_block]
        }
    }
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------------------
# Slack at every port
# ---------------------------------------------------------------------------
# Setup is read at SS, hold at FF and both at TT. For an input the slack
# holds the model's setup or hold arc, for an output its clock to output
# delay.
array set corner_checks {SS max TT {max min} FF min}
set checks $corner_checks($corner)
set output [open $table w]
puts $output "# port direction check slack_ps, $side, $mode at $corner"
set count 0
set named [lmap object [get_ports *] { list [get_full_name $object] $object }]
foreach check $checks {
    foreach entry [lsort -dictionary -index 0 $named] {
        lassign $entry port object
        set direction [get_property $object direction]
        if {$port in {clk pclk} || $direction ni {input output}} continue
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $object -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $object -path_delay $check -group_path_count 1 -endpoint_path_count 1]
        }
        set slack none
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            set slack [format %.2f $slack]
        }
        puts $output "$port $direction $check $slack"
        incr count
    }
}
close $output
puts "wrote $table, $count slacks"
