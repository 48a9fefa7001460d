# ===========================================================================
# ccc_shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode on: the clock mux gives the APB domain clk, so pclk reaches no
# register, and the tester drives both resets through the bypass.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ccc_electrical.sdc]
source [file join [file dirname [info script]] ccc_tester.sdc]
