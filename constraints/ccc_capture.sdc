# ===========================================================================
# ccc_capture.sdc : scan capture mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# One tester clock pulse clocks the core and, through the clock mux, the
# APB domain, so the paths between the two domains are timed here as
# paths of one clock.
set clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode on: the clock mux gives the APB domain clk and the tester
# drives both resets through the bypass.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: the tester changes it between shift and capture
# on the test clock, so its paths to every SE pin are timed here with the
# 40% port budget, and the flops' functional and scan inputs both stay timed.

source [file join [file dirname [info script]] ccc_electrical.sdc]
source [file join [file dirname [info script]] ccc_tester.sdc]
