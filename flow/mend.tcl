# Setup and hold that the fix stage's own routing left, mended on its extraction
#
# The fix stage repairs before it routes its changes, and the new wires can still take a little
# from a path (run r35: one SRAM data pin at -0.017 ns of hold at the fast corner; run r38: setup
# from +0.159 to +0.101 ns on a combiner multiplier path). This stage reads the fix stage's SPEF
# files rather than extracting first, since an extraction drops the router's patches from the
# wires it keeps (flow/fix.tcl), sizes cells on paths under the setup margin, puts delay cells
# before pins under the hold margin, and routes only the nets it changes.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
source flow/eco_lib.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage fix
hold_spares
apply_route_settings
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/fix/extracted_$corner.spef
}

set setup [corner_slack slow max]
set misses [hold_miss_pins $::env(MEND_HOLD_MARGIN)]
puts "after the fix stage: setup $setup ns, [llength $misses] pins under the hold margin"
if {$setup < $::env(ECO_SETUP_MARGIN) || [llength $misses]} {
  set before [net_pins]
  set old_cells [cell_masters]
  global_route -start_incremental
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_PASSES) -skip_buffering
  }
  mend_hold_misses $::env(FIX_HOLD_CELLS) $::env(MEND_HOLD_MARGIN)
  legalize_new_cells $old_cells
  route_changed_nets $before changed

  for {set round 1} {$round <= $::env(FIX_ANTENNA_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "mend antenna round $round: $antennas nets over the ratio"
    if {$antennas == 0} break
    set before [net_pins]
    set old_cells [cell_masters]
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    legalize_new_cells $old_cells
    route_changed_nets $before changed
  }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "after the mend: $antennas antenna nets"

connect_supplies
check_supplies
save_stage mend
extract_routed_parasitics
report_backend_timing
stop_on_hold_misses $stage_dir/hold_misses.rpt $::env(HOLD_TARGET)
