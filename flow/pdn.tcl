# ===========================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M5 and M6 straps run over the macros too, where the macro grid below
# drops them onto the M4 supply pins. M8 and M9 carry nothing else, so
# they are wide, and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Cut pitches on V6 and V8 keep the via arrays to the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $row_keepout $row_keepout $row_keepout $row_keepout]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
