# ===========================================================================
# macro_slack_bad.tcl : a slow wire into one macro enable
# ===========================================================================

# A detour of 600 ps on the net into the chip enable of way 3's context
# data macro (its TCP/MPA macro where a way has two), as a long route
# around the macro row would give.
set macro_pin [get_pins -quiet u_mem_array.u_ctx_data6.g_macro.u_sram.u_macro/ce_in]
if {[llength $macro_pin] == 0} {
    set macro_pin [get_pins u_mem_array.u_ctx_data3.g_macro.u_sram.u_macro/ce_in]
}
set driver [get_pins -of_objects [get_nets -of_objects $macro_pin] -filter "direction == output"]
foreach corner {SS FF} {
    set_assigned_delay -net -scene $corner -from $driver -to $macro_pin 600
}
