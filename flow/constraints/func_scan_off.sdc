# sanya_bfrx, functional mode in sign-off
# The flow times scan_en as a live input, so that shift paths get hold repair. In mission mode it
# is held low, so sign-off's functional mode holds it low too and the scan_shift mode judges the
# shift paths. The step from shift to capture is not a mode of its own here.
set_case_analysis 0 [get_ports scan_en]
