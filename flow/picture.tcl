# ===========================================================================
# picture.tcl : layout picture from a DEF
# ===========================================================================
# QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with
# PICTURE_DEF and PICTURE_PNG in the environment.

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires are left out, so that cells and macros show.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
