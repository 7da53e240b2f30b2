# Port buffers, electrical repair, detailed placement and setup repair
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
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement

connect_supplies
check_supplies
check_constraints

# timing at the slow corner for setup and the fast corner for hold
estimate_parasitics -placement
set report [open $stage_dir/timing.rpt w]
puts $report "setup_wns_ns [sta::format_time [sta::worst_slack_corner [sta::find_corner slow] max] 3]"
puts $report "setup_tns_ns [sta::format_time [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max] 3]"
puts $report "hold_wns_ns [sta::format_time [sta::worst_slack_corner [sta::find_corner fast] min] 3]"
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/setup_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_design_area

save_stage placed
write_def $stage_dir/placed.def
