# ===========================================================================
# clock_latency_bad.tcl : a delay cell as one macro pair's clock buffer
# ===========================================================================

# The clock buffer of one context data pair becomes a delay cell, as a
# hold repair that passed over its dont-touch would leave it.
set buffer [[ord::get_db_block] findInst clk_macro_buffer_u_ctx_data4]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
