# ===========================================================================
# router_hooks.tcl : options of laypnr's own for the layout scripts
# ===========================================================================
# flow/setup.tcl sources this file when ROUTER_HOOKS names it. Without it
# the layout scripts run with OpenROAD's options alone.

# Hold repair keeps nothing in hand at ends that already meet its margin:
# laypnr's repair_timing otherwise pads ends that meet hold narrowly.
proc hold_repair_options {} {
    return {-hold_missed_only}
}
