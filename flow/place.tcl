# Setup repair on the legal placement
source flow/common.tcl
load_stage detail_place
hold_spares

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(REPAIR_PASSES)
remove_buffer_chains
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(REPAIR_PASSES) -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
check_constraints
report_stage_timing

save_stage placed
write_def $stage_dir/placed.def
