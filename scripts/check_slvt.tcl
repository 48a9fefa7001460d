# ===========================================================================
# check_slvt.tcl : SLVT share of the standard cells
# ===========================================================================
# CHECK_DB names the database. CHECK_EDIT, if set, names a script that
# edits the design before the check.

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------------------
# Count by threshold voltage and role
# ---------------------------------------------------------------------------
# Logic cells are every standard cell that carries a function, ties
# included. Fill, decap and tap cells are counted apart. A master outside
# the kit's LVT and SLVT sets fails the check, as its flavour is unknown.
set roles {logic fill decap tap}
foreach role $roles {
    set total($role) 0
    set slvt($role) 0
}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    switch -glob -- $name {
        FILLER*   { set role fill }
        DECAP*    { set role decap }
        TAPCELL*  { set role tap }
        default   { set role logic }
    }
    incr total($role)
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt($role)
    } elseif {![string match *_ASAP7_75t_L $name]} {
        lappend unknown $name
    }
}

puts [format "%-8s %9s %9s %8s" role cells slvt share]
foreach role $roles {
    puts [format "%-8s %9d %9d %7.2f%%" $role $total($role) $slvt($role) \
        [expr {100.0 * $slvt($role) / max(1, $total($role))}]]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# The limit is read on the logic cells alone and on all standard cells,
# and the larger share is judged.
set all_cells 0
set all_slvt 0
foreach role $roles {
    incr all_cells $total($role)
    incr all_slvt $slvt($role)
}
set logic_share [expr {100.0 * $slvt(logic) / max(1, $total(logic))}]
set all_share   [expr {100.0 * $all_slvt / max(1, $all_cells)}]
puts [format "logic cells alone        %6.2f%%  (%d of %d)" $logic_share $slvt(logic) $total(logic)]
puts [format "with fill, decap and tap %6.2f%%  (%d of %d)" $all_share $all_slvt $all_cells]

if {[llength $unknown] > 0} {
    puts "FAIL slvt_share [llength $unknown] cells of unknown flavour: [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {$total(logic) == 0} {
    puts "FAIL slvt_share no logic cells in the database"
    exit 1
}
set limit 25.0
if {$logic_share >= $all_share} {
    set share $logic_share
    set reading "logic cells alone, the stricter reading"
} else {
    set share $all_share
    set reading "fill, decap and tap included, the stricter reading"
}
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.2f%% of cells are SLVT (limit %.0f%%, %s)" $verdict $share $limit $reading]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
