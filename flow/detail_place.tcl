# Port buffers, electrical repair and legal placement
source flow/common.tcl
load_stage global_place
set block [ord::get_db_block]

# Spare gates keep their size and place. The spare flops stay free for the clock tree.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *sdfrbpq* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

buffer_ports
source flow/fanout_tree.tcl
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
