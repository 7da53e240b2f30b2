# Global placement, then scan chains stitched by the placed positions
source flow/common.tcl
load_stage spares

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

estimate_parasitics -placement
check_constraints
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage global_place
