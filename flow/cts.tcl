# Clock trees, SRAM clock pins on the register tree, timing repair at both corners
source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
read_timing_views
read_db $build_dir/place/placed.odb
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_dont_use $::env(DONT_USE)
hold_spares
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
remove_buffer_strings

# The tree builder would put the SRAMs on a macro tree of their own, clocked early. We take
# their clock pins off before the tree and hang each on a register leaf beside it afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "[llength $sram_pins] SRAM clock pins taken off the clock nets"

place_clock_gates

# trees: leaves of eight sinks at most, for the kit's fanout limit
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

# Each SRAM goes to the nearest register leaf of its clock that still has room under the fanout
# limit, or onto a leaf of its own where there is none within reach.
set domain [lindex $sram_pins 0 1]
set leaves {}
foreach net [clock_leaf_nets] {
  if {[clock_domain $net] eq $domain} { lappend leaves $net }
}
set branches [clock_branch_nets $domain $::env(CTS_CLUSTER_SIZE)]
foreach item $sram_pins {
  set pin [lindex $item 0]
  set distance [hang_on_leaf $pin $leaves $::env(CTS_CLUSTER_SIZE) $::env(CTS_MACRO_REACH)]
  if {$distance >= 0} {
    puts [format "%s on a leaf whose driver is %.1f um away" [[$pin getInst] getName] $distance]
    continue
  }
  set distance [hang_on_new_leaf $pin $branches $::env(CTS_MACRO_BUFFER)]
  if {$distance < 0} { error "no clock leaf or branch with room for [[$pin getInst] getName]" }
  puts [format "%s on a leaf of its own, on a branch whose driver is %.1f um away" [[$pin getInst] getName] $distance]
}
split_wide_clock_nets $::env(CTS_CLUSTER_SIZE)
size_clock_leaves $::env(CTS_LEAF_SLEW) $::env(CTS_LEAF_BUFFERS)
size_clock_branches $::env(CTS_BRANCH_SLEW) $::env(CTS_BRANCH_BUFFERS)

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_spread clk_core
report_clock_spread clk_mac

# Early gated subtrees, leaves and lone sinks get delay cells toward the mean arrival, twice,
# since the first round moves the mean.
set trim_cells {}
foreach item $::env(CTS_TRIM_CELLS) { lappend trim_cells [split $item :] }
foreach clock {clk_core clk_mac} {
  trim_early_branches $clock $::env(CTS_TRIM_WINDOW) $trim_cells
  trim_early_branches $clock $::env(CTS_TRIM_WINDOW) $trim_cells
  trim_lone_sinks $clock $::env(CTS_TRIM_WINDOW) $::env(CTS_SINK_SLEW) $trim_cells
  report_clock_spread $clock
}
report_lone_sinks
report_sram_clocks $stage_dir/sram_clock.rpt

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
remove_buffer_strings
puts "after setup repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "after hold repair: setup [corner_slack slow max] ns, hold [corner_slack fast min] ns"
detailed_placement

# Legalization moves the hold buffers off their spots, so hold is repaired once more. Hold repair
# never takes setup slack: a path that cannot meet both stays in the hold report.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
check_supplies
check_constraints
estimate_parasitics -placement
report_backend_timing
report_sram_clocks $stage_dir/sram_clock.rpt

save_stage cts
