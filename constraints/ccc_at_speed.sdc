# ===========================================================================
# ccc_at_speed.sdc : port budgets and crossings at 1.0 GHz
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------
set clk_edge [at_mean_arrival clk]

# Descriptor, west edge
set_input_delay  {*}$clk_edge -max 530 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$clk_edge -min 0   [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$clk_edge -max 530 [get_ports desc_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports desc_ready]

# Result, east edge
set_input_delay  {*}$clk_edge -max 470 [get_ports res_ready]
set_input_delay  {*}$clk_edge -min 0   [get_ports res_ready]
set_output_delay {*}$clk_edge -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_edge -min 0   [get_ports {res_valid res_data[*]}]

# Context memory AXI4 master, south edge
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$clk_edge -max 640 $axi_inputs
set_input_delay  {*}$clk_edge -min 0   $axi_inputs
set_output_delay {*}$clk_edge -max 640 $axi_outputs
set_output_delay {*}$clk_edge -min 0   $axi_outputs

# Test and scan pins, north edge
set test_share  [expr {0.40 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in[*] test_bist_start}]
set test_outputs [get_ports {scan_out[*] test_bist_done test_bist_fail}]
set_input_delay  {*}$clk_edge -max $test_share $test_inputs
set_input_delay  {*}$clk_edge -min 0           $test_inputs
set_output_delay {*}$clk_edge -max $test_share $test_outputs
set_output_delay {*}$clk_edge -min 0           $test_outputs

# ---------------------------------------------------------------------------
# pclk interface
# ---------------------------------------------------------------------------
set pclk_edge [at_mean_arrival pclk]
set apb_share [expr {0.45 * $pclk_period}]

# APB slave, north edge
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$pclk_edge -max $apb_share $apb_inputs
set_input_delay  {*}$pclk_edge -min 0          $apb_inputs
set_output_delay {*}$pclk_edge -max $apb_share $apb_outputs
set_output_delay {*}$pclk_edge -min 0          $apb_outputs

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and presetn reach the asynchronous pins of their reset
# synchronizers, and through the clear of the port reset synchronizer the
# gates that force the seven handshake outputs low. Both are asynchronous
# to every clock, so they are bounded to one clk period and carry no hold
# check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The core reset synchronizer samples rst_n on its D input. A zero input
# delay gives that path a start, so that it is checked, and the bound above
# replaces the clock's setup check.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$pclk_edge 0 [get_ports presetn]
# The release is resynchronized, so hold against either clock has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# pclk and clk crossing
# ---------------------------------------------------------------------------
# The APB bridge hands each access to clk through a request and acknowledge
# pair of two-flop synchronizers, with address and data held while the
# request is up. Held data must settle within one clk period, ahead of the
# synchronized request, so the crossing is bounded to that period without
# clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between two asynchronous clocks has no fixed edge relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
