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

# A leaf of the free clock tree: buffers alone up to the clock port
proc free_leaf {net} {
    set inst [net_driver $net]
    for {set depth 0} {$depth < 32 && $inst ne "NULL"} {incr depth} {
        if {![is_buffer $inst]} {
            return 0
        }
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return [expr {$inst eq "NULL"}]
}

# Nets touched and cells added by the ECO. Each stage reads the lists
# that the stage before it wrote and writes its own, so that a stage can
# run again from its input database alone.
proc touched {args} {
    foreach net $args {
        dict set ::eco_touched [$net getName] 1
    }
}

proc add_new_cell {inst} {
    dict set ::eco_new [$inst getName] $inst
}

proc read_names {file} {
    set channel [open $file]
    set names [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] ""]
    close $channel
    return $names
}

proc load_lists {previous} {
    set ::eco_touched {}
    set ::eco_new {}
    if {$previous eq ""} return
    foreach name [read_names $::eco_dir/nets_$previous.txt] {
        dict set ::eco_touched $name 1
    }
    foreach name [read_names $::eco_dir/cells_$previous.txt] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the new cell $name is missing"
        }
        dict set ::eco_new $name $inst
    }
}

proc save_lists {stage} {
    set channel [open $::eco_dir/nets_$stage.txt w]
    foreach name [lsort [dict keys $::eco_touched]] {
        if {[$::block findNet $name] ne "NULL"} {
            puts $channel $name
        }
    }
    close $channel
    set channel [open $::eco_dir/cells_$stage.txt w]
    foreach name [lsort [dict keys $::eco_new]] {
        if {[$::block findInst $name] ne "NULL"} {
            puts $channel $name
        }
    }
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
