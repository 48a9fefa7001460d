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

# Supply wires are left out, so that cells and macros show. The overview
# picture (PICTURE_WIRES 0) leaves out the signal wires too.
set width 1600
set signal_wires 1
if {[info exists ::env(PICTURE_WIRES)]} {
    set signal_wires $::env(PICTURE_WIRES)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signal_wires] \
    -display_option [list Nets/Clock $signal_wires] \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
