# ===========================================================================
# clock_latency_bad.tcl : a delay cell on one macro's clock
# ===========================================================================

# A delay cell between way 2's context data macro (its TCP/MPA macro
# where a way has two) and its clock gate, as a hold repair that passed
# over the clock net would leave it. The macro clock then lags its
# registers.
set macro_pin [get_pins -quiet u_mem_array.u_ctx_data4.g_macro.u_sram.u_macro/clk]
if {[llength $macro_pin] == 0} {
    set macro_pin [get_pins u_mem_array.u_ctx_data2.g_macro.u_sram.u_macro/clk]
}
set net [get_full_name [get_nets -of_objects $macro_pin]]
insert_buffer -net $net -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name clock_latency_bad_delay \
    -net_name clock_latency_bad_net
