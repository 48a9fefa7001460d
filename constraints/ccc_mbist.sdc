# ===========================================================================
# ccc_mbist.sdc : memory BIST mode constraints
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
# BIST runs with test mode and scan shift off, as in function.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Collars in BIST: the BIST select flop of every collar is held on. The
# flops drive the select from QN, so QN 0 keeps the collar muxes on the
# BIST side, and only those paths into the macros are timed.
set collar_select [get_pins -of_objects [get_cells u_mem_array.u_*.active*] -filter "direction == output"]
set_case_analysis 0 $collar_select

source [file join [file dirname [info script]] ccc_electrical.sdc]
source [file join [file dirname [info script]] ccc_at_speed.sdc]
