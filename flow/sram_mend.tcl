# Setup and hold after the SRAM antenna diodes and their electrical repair, mended on the
# electrical stage's extraction
#
# A diode beside an SRAM input slows the edge at the pin, and the SRAM's hold time grows with
# that slew; a buffer that the electrical stage put on a slow net speeds its loads up. This
# stage works as the mend stage does, on the electrical stage's SPEF files, and stops on hold
# under the target and on any slew or capacitance violation, at any corner.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
source flow/eco_lib.tcl
source flow/electrical_check.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage sram_electrical
hold_spares
apply_route_settings
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/sram_electrical/extracted_$corner.spef
}

set setup [corner_slack slow max]
set misses [hold_miss_pins $::env(MEND_HOLD_MARGIN)]
puts "after the SRAM electrical stage: setup $setup ns, [llength $misses] pins under the hold margin"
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
stop_on_electrical_violations $stage_dir/electrical_violations.rpt
