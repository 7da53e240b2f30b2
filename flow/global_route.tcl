# Global route with no overflow, then antenna repair and a second route around the diodes
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
load_stage cts
hold_spares
apply_route_settings

# The router stops with an error on overflow, so a route that passes here has none.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt \
  -verbose

# diodes, placed legally and routed again
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} { incr count }
  }
  return $count
}
set diodes [count_diodes]
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
set diodes [expr {[count_diodes] - $diodes}]
puts "diodes inserted: $diodes"
if {$diodes} {
  detailed_placement
  check_placement -verbose
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_iterations 100 \
    -congestion_report_file $stage_dir/congestion_diodes.rpt -verbose
}
check_antennas -report_file $stage_dir/antenna.rpt

connect_supplies
check_supplies
estimate_parasitics -global_routing
report_backend_timing

save_stage global_route
