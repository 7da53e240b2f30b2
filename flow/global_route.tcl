# Global route with no overflow, then antenna repair and a second route around the diodes
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
use_signoff_views
load_stage cts
hold_spares
apply_route_settings
remove_buffer_strings

# The router stops with an error on overflow, so a route that passes here has none.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt \
  -verbose

# setup and hold repair on the routes, before detailed routing
estimate_parasitics -global_routing
report_backend_timing
file rename -force $stage_dir/timing.rpt $stage_dir/timing_before_repair.rpt
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(GLOBAL_ROUTE_REPAIR_PASSES)
puts "after setup repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "after hold repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement -verbose

# Diodes, placed legally, with only the nets that they change routed again. Release 1.3 routed
# every net again after its diodes, and its stage ended with 153 nets over the ratio (run r36),
# for which the ECO put in 232 diodes after detailed routing (run record r37).
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} { incr count }
  }
  return $count
}
set diodes [count_diodes]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_diodes.rpt
  set violations [check_antennas -report_file $stage_dir/antenna.rpt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
}
puts "diodes inserted: [expr {[count_diodes] - $diodes}]"
check_placement -verbose

connect_supplies
check_supplies
estimate_parasitics -global_routing
report_backend_timing

save_stage global_route
