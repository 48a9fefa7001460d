# ===========================================================================
# scan_en_timing.tcl : scan_en paths of the capture mode at SS and FF
# ===========================================================================
# CHECK_DB names the routed database and CHECK_SPEF_DIR the folder of
# sign-off's parasitics of it (SS.spef, FF.spef). SCAN_EN_EXTRA_SDC, when
# set, is read into the capture mode after its constraints.

source flow/settings.tcl
set ::clock_tree_built 1
set ::scan_enable_free 0
set stage_modes {func capture}
set stage_input $::env(CHECK_DB)
if {![file exists $stage_input]} {
    puts "FAIL scan_en_timing no database $stage_input"
    exit 1
}
source flow/setup.tcl

foreach corner {SS FF} {
    set spef $::env(CHECK_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
        puts "FAIL scan_en_timing no sign-off parasitics $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}
read_constraints_again
if {[info exists ::env(SCAN_EN_EXTRA_SDC)] && $::env(SCAN_EN_EXTRA_SDC) ne ""} {
    set_mode capture
    read_sdc -mode capture $::env(SCAN_EN_EXTRA_SDC)
    set_mode func
}

# ---------------------------------------------------------------------------
# Paths from scan_en
# ---------------------------------------------------------------------------
# Every endpoint reached from scan_en, its worst path for setup at SS and
# for hold at FF, and the count of scan enable pins among them.
set status 0
foreach {scene delay check} {capture_SS max setup capture_FF min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set worst_end ""
    set se_pins 0
    set ends [dict create]
    foreach path $paths {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {[dict exists $ends $name]} continue
        dict set ends $name 1
        if {[string first / $name] >= 0 && [get_property $end lib_pin_name] eq "SE"} {
            incr se_pins
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end $name
        }
    }
    if {[dict size $ends] == 0} {
        puts "FAIL scan_en_timing $check at $scene: no path from scan_en is timed"
        set status 1
        continue
    }
    puts [format "scan_en_timing %-5s %-10s %6d endpoints, %6d SE pins, worst %+.1f ps at %s" \
              $check $scene [dict size $ends] $se_pins [expr {$worst * 1.0}] $worst_end]
    if {$worst < 0} {
        puts "FAIL scan_en_timing $check at $scene misses by [expr {-$worst}] ps"
        set status 1
    }
}
if {$status == 0} {
    puts "PASS scan_en_timing setup at SS and hold at FF in capture"
}
exit $status
