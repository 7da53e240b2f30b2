# ECO on the routed database: electrical and timing repair, then antenna diodes, each round
# legalizing only the new and resized cells and routing again only the nets that changed
set ::clock_tree_built 1
source flow/common.tcl
source flow/backend.tcl
set flow_corners {slow typ fast}
use_signoff_views
load_stage detail_route
hold_spares
apply_route_settings
source flow/eco_lib.tcl

# The timing round works on the detailed-route stage's own extraction. An extraction here would
# drop the router's patches from the wires that the round keeps, and the router then finds kept
# nets open (DRT-0206, run r16). Release 1.3 extracted anyway and routed every net again, which
# cost 0.84 ns of setup on the worst path and 245 diodes (run record r37). What the new wires
# leave goes to the fix stage, on this stage's extraction.
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/detail_route/extracted_$corner.spef
}
set setup [corner_slack slow max]
set hold [tcl::mathfunc::min {*}[lmap corner $flow_corners {corner_slack $corner min}]]
puts "before the ECO: setup $setup ns, hold $hold ns (worst corner)"
set before [net_pins]
set old_cells [cell_masters]
global_route -start_incremental
# The margins leave room for the new wires, which lengthen some nets.
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
set held [buffer_long_drivers wire_ $::env(ECO_STAGE_DELAY)]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst $held { $inst setDoNotTouch 0 }
legalize_new_cells $old_cells
route_changed_nets $before changed

# Antenna rounds on the final wires, until none is left. On detailed wires the repair takes one
# iteration a round: with five, later iterations on its own jumpers reported 208 nets and added
# 886 diodes for 13 nets. Electrical repair stays in the timing round: a wire buffer that it
# added in an antenna round had no pin access, and the router stopped (DRT-0073, run r12).
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set before [net_pins]
  set old_cells [cell_masters]
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_new_cells $old_cells
  route_changed_nets $before changed
  set violations [check_antennas -report_file $stage_dir/antenna.rpt]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
}

connect_supplies
check_supplies
save_stage eco
extract_routed_parasitics
report_backend_timing
