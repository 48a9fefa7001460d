# ===========================================================================
# ccc_tester.sdc : port budgets on the 100 MHz test clock
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------
# In test mode the APB domain also runs on clk through the clock mux, so
# every port, APB included, is timed against clk.
set clk_edge    [at_mean_arrival clk]
set port_share  [expr {0.40 * $clk_period}]
set apb_share   [expr {0.45 * $clk_period}]

set tester_ports {desc_* res_* m_axi_* rst_n presetn test_* scan_*}
set other_inputs  [get_ports -filter "direction == input"  $tester_ports]
set other_outputs [get_ports -filter "direction == output" $tester_ports]
set apb_inputs    [get_ports -filter "direction == input"  apb_*]
set apb_outputs   [get_ports -filter "direction == output" apb_*]

# Descriptor, result, AXI4, resets, test and scan pins
set_input_delay  {*}$clk_edge -max $port_share $other_inputs
set_input_delay  {*}$clk_edge -min 0           $other_inputs
set_output_delay {*}$clk_edge -max $port_share $other_outputs
set_output_delay {*}$clk_edge -min 0           $other_outputs

# APB slave
set_input_delay  {*}$clk_edge -max $apb_share $apb_inputs
set_input_delay  {*}$clk_edge -min 0          $apb_inputs
set_output_delay {*}$clk_edge -max $apb_share $apb_outputs
set_output_delay {*}$clk_edge -min 0          $apb_outputs
