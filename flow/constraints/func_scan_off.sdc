# sanya_bfrx, functional mode, scan off
# Mission mode holds scan_en low, and so do the flow's repairs and sign-off's functional mode. The
# scan flop's setup and hold checks on its scan data pin carry no condition in the kit's Liberty,
# so every scan link's hold is still timed here. The step from shift to capture is timed by
# scan_capture.sdc at the shift rate.
set_case_analysis 0 [get_ports scan_en]
