# Port buffers, electrical repair and legal placement
source flow/common.tcl
load_stage global_place
set block [ord::get_db_block]

buffer_ports
source flow/fanout_tree.tcl
hold_spares
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
check_constraints
report_stage_timing

save_stage detail_place
write_def $stage_dir/detail_place.def
