# Last fixes on the routed database, after the ECO's timing and antenna rounds
#
# The ECO's new wires move slack on the paths around them, so the last violations are mended
# here, on the ECO's own extraction of its final wires, by a round that routes again only the
# nets it changes, with the port and SRAM nets: leaves over the slew limit one size up, a strong
# buffer at each driver over an electrical limit, setup repair by sizing alone and hold repair at
# every corner. The round does not extract again: extraction drops the router's patches from the
# wires it keeps, and the router then finds thousands of kept nets open (DRT-0206, 7,517 nets,
# run r16). Antenna rounds that follow need no parasitics.
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
source flow/eco_lib.tcl
source flow/clock_tree.tcl
source flow/clock_fix.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage eco
hold_spares
apply_route_settings
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/eco/extracted_$corner.spef
}

set setup [corner_slack slow max]
set hold [tcl::mathfunc::min {*}[lmap corner $flow_corners {corner_slack $corner min}]]
puts "before the fix: setup $setup ns, hold $hold ns (worst corner)"
set before [net_pins]
set old_cells [cell_masters]
global_route -start_incremental
upsize_slow_leaves $::env(FIX_LEAF_SLEW) $::env(CTS_LEAF_BUFFERS)
speed_up_late_port_registers clk_core $::env(FIX_PORT_INTERFACES) $::env(FIX_PORT_SPREAD) $::env(CTS_LEAF_BUFFERS)
# Electrical misses get a strong buffer at their driver rather than repair_design's buffering:
# repair sizes the buffers it adds on nets that carry no parasitics yet, and in run r16 a buf_1
# that it added to drive two SRAM inputs 600 um apart left them at 1.88 ns of slew against 0.60.
set held [buffer_long_drivers fix_ 0]

# An SRAM input still over its slew limit gets a buffer beside it, since its driver can sit a
# millimetre away and already be strong (run r38: a buf_8 1.1 mm from two 256x64 data pins read
# 0.622 ns against 0.595 at sign-off). Repair sees no wire on the new net, so the buffer is held.
set macro_pins [dict create]
sta::with_output_to_variable text { report_check_types -max_slew -violators }
foreach line [split $text "\n"] {
  if {![string match "*(VIOLATED)" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { dict set macro_pins [get_full_name $pin] $pin }
}
dict for {name pin} $macro_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $::env(FIX_MACRO_BUFFER) -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name fix_macro_ -net_name fix_macro_net_
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fix_macro_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "buffers beside SRAM inputs over the slew limit: [dict size $macro_pins]"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_PASSES) -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
mend_hold_misses $::env(FIX_HOLD_CELLS) $::env(MEND_HOLD_MARGIN)
foreach inst $held { $inst setDoNotTouch 0 }
legalize_new_cells $old_cells
route_changed_nets $before changed

for {set round 1} {$round <= $::env(FIX_ANTENNA_ROUNDS)} {incr round} {
  set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
  puts "fix antenna round $round: $antennas nets over the ratio"
  if {$antennas == 0} break
  set before [net_pins]
  set old_cells [cell_masters]
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_new_cells $old_cells
  route_changed_nets $before changed
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "after the fix: $antennas antenna nets"

connect_supplies
check_supplies
save_stage fix
extract_routed_parasitics
report_backend_timing
