# Detailed route on the global route's guides
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage global_route
apply_route_settings

detailed_route -output_drc $stage_dir/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

save_stage detail_route
set markers 0
set drc_report [open $stage_dir/route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc_report
puts "router markers $markers"

extract_routed_parasitics
report_backend_timing
