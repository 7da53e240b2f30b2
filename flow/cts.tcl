# Clock trees, SRAM clock pins on the register tree, timing repair at both corners
source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source flow/clock_plan.tcl
use_signoff_views
read_timing_views
read_db $build_dir/place/placed.odb
read_constraints
set_wire_parasitics
set_dont_use $::env(DONT_USE)
hold_spares
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_buffer_strings

place_clock_gates

# planned trees, with repeaters along the paths around the macro rows
set grid [route_grid [expr {$::env(CTS_PLAN_GRID) * 1000}]]
foreach port {clk_core clk_mac} {
  plan_clock_tree $port $::env(CTS_CLUSTER_SIZE) $::env(CTS_ROOT_BUFFER) $::env(CTS_PLAN_LEAF_BUFFER) \
    $::env(CTS_PLAN_UPPER_BUFFER) $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_PLAN_BAND_GAP)
  repeat_long_branches $port $::env(CTS_PLAN_SPACING) $::env(CTS_PLAN_REPEATER) $grid
}
detailed_placement
estimate_parasitics -placement
size_clock_leaves $::env(CTS_LEAF_SLEW) $::env(CTS_LEAF_BUFFERS)
size_clock_branches $::env(CTS_BRANCH_SLEW) $::env(CTS_BRANCH_BUFFERS)

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_spread clk_core
report_clock_spread clk_mac

# Balance and repair on global routes, whose estimate knows the layer of each long net and the
# detours through the row gaps, which the placement estimate cannot see.
apply_route_settings
global_route -congestion_iterations 100
set ::clock_parasitics -global_routing
estimate_parasitics -global_routing
report_clock_spread clk_core
report_clock_spread clk_mac

# The leaves take their final size here, so that the balance below includes it. The extraction
# reads leaf slews up to 12% over this estimate (90th percentile, run record r37), so the target
# sits that far under the fix stage's limit.
size_clock_leaves $::env(CTS_ROUTED_LEAF_SLEW) $::env(CTS_LEAF_BUFFERS)
report_clock_spread clk_core

# Late branches lose their depth stages, early branches take buffer stages where the whole
# branch is early, and late leaves a larger buffer.
trim_late_branches clk_core $::env(CTS_BALANCE_PERCENTILE) $::env(CTS_TRIM_THRESHOLD) $::env(CTS_TRIM_ROUNDS)
report_clock_spread clk_core
downsize_early_branches clk_core $::env(CTS_BALANCE_PERCENTILE) $::env(CTS_DOWNSIZE_MARGIN) \
  $::env(CTS_DOWNSIZE_BUFFER) $::env(CTS_DOWNSIZE_REACH)
report_clock_spread clk_core
foreach port {clk_core clk_mac} {
  balance_clock_tree $port $::env(CTS_BALANCE_PERCENTILE) $::env(CTS_BALANCE_STEP) $::env(CTS_BALANCE_BUFFER) \
    $::env(CTS_BALANCE_ROUNDS) $::env(CTS_LEAF_BUFFERS) 1
}
report_clock_spread clk_core
report_clock_spread clk_mac
report_sram_clocks $stage_dir/sram_clock.rpt

# Repair on the global routes. The repairs estimate the nets that they change, and the routes of
# the nets that legalization moves are renewed after each.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
puts "after setup repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"

# Hold repair on the global routes' parasitics, written out once and read back. On global-route
# parasitics the repair routes every net that it changes before the next endpoint, which took
# over an hour for one pass. Here the nets that it changes are estimated from placement, which
# reads a delay cell on a long net as too fast, so the first pass keeps a setup margin and a
# hold margin for them.
proc repair_hold_on_fixed_parasitics {hold_margin setup_margin} {
  estimate_parasitics -global_routing -spef_file $::stage_dir/global_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/global_route_$corner.spef
  }
  est::set_parasitics_src placement
  global_route -start_incremental
  set start [clock seconds]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  puts [format "hold repair on fixed parasitics: %d s, setup %s ns, hold %s ns" [expr {[clock seconds] - $start}] \
    [corner_slack slow max] [corner_slack fast min]]
  detailed_placement
  optimize_mirroring
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "after hold repair on renewed routes: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
}
repair_hold_on_fixed_parasitics [expr {$::env(HOLD_MARGIN) + $::env(CTS_HOLD_NEW_NET_MARGIN)}] $::env(CTS_HOLD_SETUP_MARGIN)

# Setup that the hold buffers took on renewed routes is repaired on them, and a short second
# hold pass follows. Hold repair never takes setup slack: a path that cannot meet both stays in
# the hold report.
set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
puts [format "setup repair on renewed routes: %d s, setup %s ns, hold %s ns" [expr {[clock seconds] - $start}] \
  [corner_slack slow max] [corner_slack fast min]]
repair_hold_on_fixed_parasitics $::env(HOLD_MARGIN) $::env(SETUP_MARGIN)
check_placement -verbose

connect_supplies
check_supplies
check_constraints
estimate_parasitics -global_routing
report_clock_spread clk_core
report_backend_timing
report_sram_clocks $stage_dir/sram_clock.rpt

save_stage cts
