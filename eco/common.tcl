# ===========================================================================
# common.tcl : queries shared by the ECO stages
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

# Instance names of the released database keep the escapes of its DEF
proc plain_name {name} {
    regsub {\$.*$} [string map {\\ ""} $name] ""
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc inst_x {inst} { expr {[lindex [$inst getLocation] 0] / double($::dbu)} }
proc inst_y {inst} { expr {[lindex [$inst getLocation] 1] / double($::dbu)} }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# Nets touched by the ECO, kept across its stages for the router
proc touched {args} {
    foreach net $args {
        dict set ::eco_touched [$net getName] 1
    }
}

proc load_touched {} {
    set ::eco_touched {}
    set file $::eco_dir/eco_nets.txt
    if {[file exists $file]} {
        set channel [open $file]
        foreach name [split [string trim [read $channel]] \n] {
            if {$name ne ""} {
                dict set ::eco_touched $name 1
            }
        }
        close $channel
    }
}

proc save_touched {} {
    set channel [open $::eco_dir/eco_nets.txt w]
    foreach name [lsort [dict keys $::eco_touched]] {
        if {[$::block findNet $name] ne "NULL"} {
            puts $channel $name
        }
    }
    close $channel
}

# Cells that the ECO added, by the list that its first stage wrote
proc load_new_cells {} {
    set ::eco_new {}
    set channel [open $::eco_dir/eco_cells.txt]
    foreach name [split [string trim [read $channel]] \n] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the new cell $name is missing"
        }
        dict set ::eco_new $name $inst
    }
    close $channel
}

proc add_new_cell {inst} {
    dict set ::eco_new [$inst getName] $inst
    set channel [open $::eco_dir/eco_cells.txt a]
    puts $channel [$inst getName]
    close $channel
}

# Legalizes the new cells alone: every released cell is locked meanwhile
proc place_new_cells {} {
    set status {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::eco_new [$inst getName]] && ![[$inst getMaster] isBlock]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst old} $status {
        $inst setPlacementStatus $old
    }
    check_placement -verbose
}
