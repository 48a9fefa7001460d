# ===========================================================================
# synth_eco.tcl : gatesyn synthesis of the ECO's new cells
# ===========================================================================
# gatesyn tools/synth_eco.tcl NETLIST REPORTS THREADS TOP RTL...

lassign $argv netlist reports threads top
set rtl_files [lrange $argv 4 end]

source flow/settings.tcl
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries at SS, as for the whole design
# ---------------------------------------------------------------------------
read_liberty {*}$corner_libs(SS)
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use -quiet $dont_use_cells
set_dont_use -unless_named {ICG* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $threads

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -language 1800-2017 {*}$rtl_files
link_design $top

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The inputs come from flops of the released layout and the outputs go to
# flops, so each side keeps 150 ps for its clock-to-output or setup. The
# result port's handshake arrives as late as its input budget allows.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 235 [get_clocks clk]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 500 -clock clk [get_ports {res_valid res_ready}]
set_output_delay 150 -clock clk [all_outputs]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The count's subtraction, floor, increment and saturation lie between two
# flops in one cycle. Built for balance they left 4 ps of setup at SS in
# place, and built for speed about 300 ps more, for 90 more cells.
synthesize -effort high -goal speed

report_results
report_results > $reports/eco_synth_results.txt
report_cell_usage -flat > $reports/eco_synth_cells.txt
report_checks -path_count 10 > $reports/eco_synth_paths.txt

write_netlist $netlist
