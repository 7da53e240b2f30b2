# Extractions in one session, two unless CHECK_CALLS says otherwise: CHECK_ODB, CHECK_BACKEND, STAGE_DIR

set ::clock_tree_built 1
source flow/common.tcl
source $::env(CHECK_BACKEND)
set flow_corners {slow typ fast}
read_timing_views
read_db $::env(CHECK_ODB)
read_constraints

set calls [expr {[info exists ::env(CHECK_CALLS)] ? $::env(CHECK_CALLS) : 2}]
for {set call 1} {$call <= $calls} {incr call} {
  extract_routed_parasitics
  foreach corner $flow_corners {
    file rename -force $stage_dir/extracted_$corner.spef $stage_dir/call${call}_$corner.spef
    puts [format "call %d %s: setup %s ns, hold %s ns" $call $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
}
