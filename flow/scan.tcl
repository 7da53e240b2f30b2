# Scan flop replacement, ahead of the power grid
source flow/common.tcl
load_stage floorplan

scan_replace

save_stage scan
