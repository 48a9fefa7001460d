# ===========================================================================
# scan_links_bad.tcl : one scan link shorted past its hold cells
# ===========================================================================

# The SI pin of the first link repaired with delay cells is moved onto the
# net ahead of them, as if the repair had been left out.
proc delay_stage {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {[string match HB* [[$inst getMaster] getName]]} {
        return $inst
    }
    return NULL
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL" || [delay_stage $net] eq "NULL"} continue
    while {[set stage [delay_stage $net]] ne "NULL"} {
        set net [[$stage findITerm A] getNet]
    }
    $si disconnect
    $si connect $net
    puts "scan_links_bad: [$inst getName]/SI moved onto [$net getName]"
    break
}
