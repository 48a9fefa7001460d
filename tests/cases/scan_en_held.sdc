# ===========================================================================
# scan_en_held.sdc : bad input of make scan-en-timing
# ===========================================================================

# scan_en held as the capture mode of release 1.6 held it
set_case_analysis 0 [get_ports scan_en]
