# ===========================================================================
# slvt_bad.tcl : SLVT twins for a third of the logic cells
# ===========================================================================

# Every third LVT logic cell takes its SLVT twin, as a timing repair that
# may use SLVT freely would leave it.
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    incr count
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$count % 3 == 0 && $twin ne "NULL" && ![$inst isDoNotTouch]} {
        $inst swapMaster $twin
    }
}
