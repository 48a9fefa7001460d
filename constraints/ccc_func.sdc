# ===========================================================================
# ccc_func.sdc : functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  1000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode off: the clock mux gives the APB domain pclk, and both reset
# synchronizers are in circuit.
set_case_analysis 0 [get_ports test_mode]

# Scan shift off. The layout leaves scan_en free (scan_enable_free set)
# so that the shift paths and scan_en get their hold repair in the same runs.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Layout only: scan_en changes on the 10 ns test clock alone, and the
    # capture mode times its setup there. Held to the main clock here it
    # took setup repair.
    set_false_path -setup -from [get_ports scan_en]
}

# Collars in function: the BIST select flop of every collar is held off. The
# flops drive the select from QN, so QN 1 keeps the collar muxes on the
# function side, and only those paths into the macros are timed.
set collar_select [get_pins -of_objects [get_cells u_mem_array.u_*.active*] -filter "direction == output"]
set_case_analysis 1 $collar_select

source [file join [file dirname [info script]] ccc_electrical.sdc]
source [file join [file dirname [info script]] ccc_at_speed.sdc]
