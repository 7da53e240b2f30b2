# Setup and hold after the SRAM antenna diodes, mended on that stage's extraction
#
# A diode beside an SRAM input slows the edge at the pin, and the SRAM's hold time grows with
# that slew: the antenna stage left four SRAM input pins between 0.016 and 0.033 ns of hold at
# the fast corner. This stage works as the mend stage does, on the antenna stage's SPEF files.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
source flow/eco_lib.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage sram_antenna
hold_spares
apply_route_settings
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/sram_antenna/extracted_$corner.spef
}

set setup [corner_slack slow max]
set misses [hold_miss_pins $::env(MEND_HOLD_MARGIN)]
puts "after the SRAM antenna stage: setup $setup ns, [llength $misses] pins under the hold margin"
set cells_at_start [llength [[ord::get_db_block] getInsts]]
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
    puts "antenna round $round: $antennas nets over the ratio"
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
puts "after the SRAM mend: $antennas antenna nets, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_at_start}] cells added"

connect_supplies
check_supplies
save_stage sram_mend
extract_routed_parasitics
report_backend_timing
stop_on_hold_misses $stage_dir/hold_misses.rpt $::env(HOLD_TARGET)
