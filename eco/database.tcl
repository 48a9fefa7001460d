# ===========================================================================
# database.tcl : the ECO database from the spliced DEF
# ===========================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $result_dir/6_final.def
check_placement -verbose
write_db $result_dir/6_final.odb
