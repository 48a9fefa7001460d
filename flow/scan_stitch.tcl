# ===========================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ===========================================================================

set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $scan_chains} {
    error "scan stitch: only [llength $flops] scan flops"
}

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Returns the net on an output pin, made if the pin drives nothing yet.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The flops are cut into equal stripes from west to east. Each chain runs
# down the west half of its stripe and back up the east half, so both of
# its ends lie at the north edge with the scan pins.
set flops [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down [lsort -decreasing -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} \
        [lrange $stripe 0 [expr {$middle - 1}]]]
    set up [lsort -command {apply {{a b} { expr {[inst_y $a] - [inst_y $b]} }}} \
        [lrange $stripe $middle end]]
    set order [concat $down $up]

    # A chain must not end on the first stage of a synchronizer, whose
    # capture of scan_out would then cross clock domains.
    if {[is_sync_first_stage [lindex $order end]]} {
        set index [expr {[llength $order] - 2}]
        while {$index > 0 && [is_sync_first_stage [lindex $order $index]]} {
            incr index -1
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains $order
}

set chain_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    # scan_out leaves its tie cell for the last flop of the chain.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts $chain_report [format "chain %2d %6d flops  first %s  last %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
# Every SE pin of the chains and the clock gates' test enables hang on a
# tree of buffers built by location: each level joins neighbours in the
# order of the chains, scan_fanout at a time, under a buffer at their
# centre.
set scan_en_net [port_net scan_en]
set loads {}
foreach iterm [$scan_en_net getITerms] {
    lappend loads $iterm
    $iterm disconnect
}
foreach flop [concat {*}$chains] {
    lappend loads [$flop findITerm SE]
}

set buffer_master [$db findMaster $scan_buffer]
set level 0
while {[llength $loads] > $scan_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_fanout - 1}]]
        set name "scan_en_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_en_${level}_[llength $drivers]"]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm connect $net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_en_net
}
global_connect
puts "scan stitch: $scan_chains chains over $count flops, scan_en tree of $level levels"
