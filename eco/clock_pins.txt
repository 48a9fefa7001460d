# Released clock pins above 60 ps at TT on sign-off's parasitics (run r36)
ccc u_mem_array.u_stag_data1.u_macro_gate.u_icg/CLK
ccc u_mem_array.u_stag_data0.u_macro_gate.u_icg/CLK
