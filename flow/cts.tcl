# Clock trees, SRAM clock pins on the register tree, timing repair at both corners
source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source flow/clock_plan.tcl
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

# Balance and repair on global routes. The placement estimate reads the long clock
# branches up to 0.5 ns slower than their routes, and data nets through the row gaps faster.
apply_route_settings
global_route -congestion_iterations 100
set ::clock_parasitics -global_routing
estimate_parasitics -global_routing
report_clock_spread clk_core
report_clock_spread clk_mac
global_route -start_incremental

# Early branches take buffer stages where the whole branch is early.
foreach port {clk_core clk_mac} {
  balance_clock_tree $port $::env(CTS_BALANCE_PERCENTILE) $::env(CTS_BALANCE_STEP) $::env(CTS_BALANCE_BUFFER) \
    $::env(CTS_BALANCE_ROUNDS) 1
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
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
remove_buffer_strings
puts "after setup repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "after hold repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental
estimate_parasitics -global_routing

# Legalization moves the hold buffers off their spots, so hold is repaired once more. Hold repair
# never takes setup slack: a path that cannot meet both stays in the hold report.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

connect_supplies
check_supplies
check_constraints
estimate_parasitics -global_routing
report_clock_spread clk_core
report_backend_timing
report_sram_clocks $stage_dir/sram_clock.rpt

save_stage cts
